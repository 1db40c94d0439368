Sign-off from make signoff
==========================

``make signoff`` at commit ``48b6b98`` rebuilt the block in build/flow from the
committed files, ran the project's own checks of the routed block (four-state
reset run, floorplan check on the routed database, scan flush and equivalence
of the routed netlist, all passed) and then the sign-off command. Its figures
equal those of the run recorded in ``signoff.csv`` (commit ``6996163``), which
the record check compared. The sign-off command printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  bench        16 of 16 items passed, 30 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 139 s
    PASS  crossings    7 of 7 items passed, 162 s
    PASS  macros       7 of 7 items passed, 165 s
    PASS  placement    4 of 4 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  parasitics   3 of 3 items passed, 267 s
    PASS  electrical   19 of 19 items passed, 270 s
    PASS  corners      12 of 12 items passed, 275 s
    PASS  slack        45 of 45 items passed, 276 s
    PASS  routing      6 of 6 items passed, 515 s
    PASS  constrained  19 of 19 items passed, 529 s
    PASS  clocks       16 of 16 items passed, 529 s
    PASS  exceptions   3 of 3 items passed, 529 s
    PASS  sdc          21 of 21 items passed, 530 s
    PASS  gatesim      24 of 24 items passed, 536 s
    PASS  power        4 of 4 items passed, 558 s
    PASS  ir           2 of 2 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 706 s
    PASS  lvs          10 of 10 items passed, 1009 s
    PASS  rtl          7 of 7 items passed, 1307 s
    PASS  drc          3 of 3 items passed, 1638 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dulcimer_imm: 30 passed; not applicable: frozen, rebuilt, levels, faults
