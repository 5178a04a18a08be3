# =============================================================================
# pca_channel_eco.toml : sign-off of a metal-only partition ECO
# =============================================================================

include = "signoff/pca_channel.settings.toml"
design  = "designs/pca_channel_eco.json"

# The released partition is the start, and the ECO's own layout is written
# under build/eco by flow/eco.mk. A rehearsal on another routed partition
# names both folders with -D base=FOLDER -D eco=FOLDER.
[vars]
base = "build/pca_channel"
eco  = "build/eco"

[files]
synth = "$eco/pca_channel/synth.v"
def   = "$eco/pca_channel/final.def"
gds   = "$eco/pca_channel/final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
# The change takes spare cells and moves pins, so the connections are left
# to the equivalence check against the patched synthesis.
[frozen]
start  = "$base/final.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "outline"]
reason = "a metal-only change reconnects spare cells and reroutes the touched nets"

# -----------------------------------------------------------------------------
# ECO targets
# -----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
# The partition draws no TopMetal2, which the top owns and fills over every
# partition copy, so the density rules are judged on the top's merged GDS.
[decks]
density = false
