# ============================================================================
# layer_rc.tcl : wire estimates of the top
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's resistances are fitted to small blocks and run 1.4 to 5.8
# times above the extraction rules' 0.44 ohm/um on Metal2 to Metal5. On the
# top's long clock wires that made the estimated trees up to 0.45 ns late
# at the fast corner, so hold repair padded paths into top registers that
# met hold routed, and setup repair counted on late capture clocks that the
# routed tree does not give. The capacitances stay the platform's.
set wire_res $::env(WIRE_RES)
foreach {layer cap} {Metal2 1.69121E-04 Metal3 1.82832E-04 Metal4 1.66454E-04 Metal5 8.57431E-05} {
  set_layer_rc -layer $layer -resistance $wire_res -capacitance $cap
}
set_wire_rc -signal -resistance $wire_res -capacitance 1.73072E-04
set_wire_rc -clock  -resistance $wire_res -capacitance 1.44812E-04
