.. ===========================================================================
.. index.rst : table of implementation runs
.. ===========================================================================

===========
Run records
===========

Each run that decided something has a record beside this table. Slacks are
at the slow corner with ideal clocks until the clock tree is built, and are
worst negative slack (WNS) and total negative slack (TNS) of ``core_clk``.
Hold, overflow and DRC counts appear once routing is part of the flow.

.. table:: Runs

   ====  ===========  ====================  =======  ========  ========  ======  ========  ====  ===========
   Run   Commit       Stage reached         Level    WNS (ns)  TNS (ns)  Hold    Overflow  DRC   Area (mm2)
   ====  ===========  ====================  =======  ========  ========  ======  ========  ====  ===========
   R1    ``bc96189``  placement, no repair  channel  -5.32     n/a       n/a     n/a       n/a   0.796 cells
   R1    working      placement, no repair  top      -4.36     n/a       n/a     n/a       n/a   0.559 cells
   R2    ``813543c``  placement, repaired   channel  0.000     0.000     n/a     n/a       n/a   0.637 cells
   R2    ``813543c``  placement, repaired   top      -0.017    -0.066    n/a     n/a       n/a   0.568 cells
   R3    ``c34f24b``  GDS, views            channel  0.000     0.000     0.104   0         0     0.654 cells
   R4    ``357ffeb``  GDS                   top      0.000     0.000     0.078   15        0     0.597 cells
   R5    ``295617b``  whole sign-off        channel  0.000     0.000     0.096   0         0     0.654 cells
   R6    ``357ffeb``  whole sign-off        top      0.000     0.000     0.078   15        1     0.597 cells
   R7    ``f0ef263``  GDS                   top      0.000     0.000     n/a     27        0     0.598 cells
   R8    ``af5a383``  whole sign-off        channel  0.000     0.000     0.084   0         0     0.651 cells
   R8    ``af5a383``  whole sign-off        top      0.000     0.000     0.091   n/a       open  0.598 cells
   R9    ``d3d9fdd``  whole sign-off        channel  0.000     0.000     0.084   0         0     0.651 cells
   R9    ``d3d9fdd``  whole sign-off        top      0.000     0.000     0.049   1         0     0.600 cells
   R10   ``ee60a59``  whole sign-off        channel  0.000     0.000     0.084   0         0     0.651 cells
   R10   ``ee60a59``  whole sign-off        top      0.000     0.000     0.067   1         0     0.602 cells
   R11   ``5c1ff1b``  release bars          channel  0.000     0.000     0.084   0         0     0.651 cells
   R11   ``5c1ff1b``  release bars          top      0.000     0.000     0.067   1         0     0.602 cells
   R12   ``0eeb06b``  clean rebuild,        channel  0.000     0.000     0.084   0         0     0.651 cells
                      release bars
   R12   ``0eeb06b``  clean rebuild,        top      0.000     0.000     0.067   1         0     0.602 cells
                      release bars
   R13   ``888103a``  GDS, area recovery    channel  0.000     0.000     n/a     0         0     0.600 cells
   R13   ``888103a``  GDS, area recovery    top      0.000     0.000     n/a     2         0     0.542 cells
   R14   ``6963d9b``  whole sign-off,       channel  0.000     0.000     0.091   0         0     0.600 cells
                      release 1.1
   R14   ``6963d9b``  whole sign-off,       top      0.000     0.000     0.066   2         0     0.536 cells
                      release 1.1
   R15   ``6963d9b``  release bars          channel  0.000     0.000     0.091   0         0     0.600 cells
   R15   ``6963d9b``  release bars          top      0.000     0.000     0.066   2         0     0.536 cells
   R16   ``ce9ba88``  GDS, channel mouth    top      0.000     0.000     n/a     0         0     0.537 cells
   R17   ``a37f4de``  whole sign-off,       channel  0.000     0.000     n/a     0         0     0.599 cells
                      stopped
   R17   ``a37f4de``  whole sign-off,       top      -0.061    n/a       n/a     0         0     0.543 cells
                      stopped
   R18   ``ea27d0f``  whole sign-off,       channel  0.000     0.000     0.093   0         0     0.600 cells
                      1.2 candidate
   R18   ``ea27d0f``  whole sign-off,       top      0.000     0.000     0.044   0         0     0.543 cells
                      1.2 candidate
   R19   ``42ef9e9``  whole sign-off,       channel  0.000     0.000     0.093   0         0     0.600 cells
                      release bars,
                      release 1.2
   R19   ``42ef9e9``  whole sign-off,       top      0.000     0.000     0.044   0         0     0.543 cells
                      release bars,
                      release 1.2
   R20   ``42ef9e9``  ECO rehearsal         channel  0.000     0.000     0.093   n/a       0     0.600 cells
   R20   ``42ef9e9``  ECO rehearsal         top      0.000     0.000     0.044   n/a       0     0.543 cells
   R21   working      fill and abstract     channel  0.000     0.000     n/a     0         0     0.606 cells
                      trials
   R21   working      fill and abstract     top      0.000     0.000     n/a     0         n/a   0.551 cells
                      trials
   R22   ``df7b604``  whole sign-off,       channel  0.000     0.000     0.093   0         0     0.606 cells
                      release bars,
                      release 1.3
   R22   ``df7b604``  whole sign-off,       top      0.000     0.000     0.036   0         0     0.551 cells
                      release bars,
                      release 1.3
   R23   ``20d9bf7``  ECO rehearsal,        channel  0.000     0.000     0.093   n/a       0     0.606 cells
                      filled
   R23   ``20d9bf7``  ECO rehearsal,        top      0.000     0.000     0.036   n/a       0     0.551 cells
                      filled
   R24   ``d4d2554``  R22 re-measured at    flat     -0.095    n/a       -0.002  n/a       n/a   n/a
                      each corner's RC
   R25   ``70650ee``  hold classes of R22,  top      0.000     0.000     0.036   n/a       n/a   0.551 cells
                      no change
   R26   working      hold room trials,     flat     -0.095    n/a       0.065   0         n/a   0.543 cells
                      release 1.4 setting
   R27   ``0590ca2``  whole sign-off,       channel  0.000     0.000     0.093   0         0     0.606 cells
                      passed
   R27   ``0590ca2``  whole sign-off,       top      -0.078    n/a       0.076   0         0     0.543 cells
                      failed, stopped
   R28   ``ab1903e``  ECO rehearsal         channel  0.000     0.000     0.093   n/a       0     0.606 cells
   R28   ``ab1903e``  ECO rehearsal         top      0.000     0.000     0.076   n/a       0     0.543 cells
   R29   ``0e3a4ae``  whole sign-off,       channel  0.000     0.000     0.093   0         0     0.606 cells
                      release bars,
                      release 1.4
   R29   ``0e3a4ae``  whole sign-off,       top      0.000     0.000     0.076    0         0     0.543 cells
                      release bars,
                      release 1.4
   R30   ``ab40e81``  GDS, sign-off slack,  channel  0.000     0.000     0.093   n/a       0     0.606 cells
                      frozen outline
   R30   ``ab40e81``  GDS, sign-off slack,  top      0.000     0.000     0.076   n/a       0     0.543 cells
                      routed ACC offsets
   R31   ``80c11d2``  partition GDS, the    channel  0.000     0.000     n/a     0         0     0.689 cells
                      top's route stopped
   R31   ``80c11d2``  global route,         top      n/a       n/a       n/a     20        n/a   n/a
                      congestion at
                      scan_out[5]
   R32   ``c7f34d9``  whole sign-off,       channel  0.000     0.000     0.104   0         0     0.689 cells
                      release bar,
                      release 1.5
   R32   ``c7f34d9``  whole sign-off,       top      0.000     0.000     n/a     0         1     0.541 cells
                      Metal2 density,
                      stopped
   R33   ``ee1513e``  top refilled,         top      0.000     0.000     0.022   0         n/a   0.541 cells
                      sign-off stopped
                      unfinished
   R34   ``362f70b``  clean rebuild,        channel  0.000     0.000     0.104   0         0     0.689 cells
                      whole sign-off,
                      release bars,
                      release 1.5
   R34   ``362f70b``  clean rebuild,        top      0.000     0.000     0.022   0         0     0.541 cells
                      whole sign-off,
                      release bars,
                      release 1.5
   R35   ``f0ffdf1``  clean rebuild,        channel  0.000     0.000     0.101   0         0     0.829 cells
                      whole sign-off,
                      release bar,
                      candidate 1.6
   R35   ``27678f7``  top rebuilt, release  top      0.000     0.000     0.062   0         2     0.541 cells
                      bar fails global
                      M2 and M3 density
   R36   ``14ff1fa``  release fill, both    channel  0.000     0.000     0.101   0         0     0.829 cells
                      release bars,
                      release 1.6
   R36   ``14ff1fa``  release fill, both    top      0.000     0.000     0.062   0         0     0.541 cells
                      release bars,
                      release 1.6
   ====  ===========  ====================  =======  ========  ========  ======  ========  ====  ===========
