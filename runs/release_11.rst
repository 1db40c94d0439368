Release 1.1
===========

Release 1.1 is commit ``0c6140b``. ``make signoff`` ran once from a clean
clone of that commit, with an empty build folder (54 min 44 s, sign-off on
four cores), and exited 0. It rebuilt synthesis, the unit and top-level
testbenches, the model tests, the layout to the ECO stage, the GDS and the
hand-off views, ran the project's checks of the routed block (four-state
reset run, floorplan check, scan flush and equivalence of the routed
netlist, all passed), the sign-off command, the hand-off checks and the
register paths. The layout is the one of commit ``b764c96`` (layout record
of release 1.1): the ECO stage ended on the same slacks, and the record check
compared every figure with ``runs/signoff.csv``, which a ``--record`` run on
the build of ``b764c96`` wrote.

The sign-off command printed::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        45 of 45 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    OPEN  goals        5 of 6 items passed
            fail bench_scan_cycles: 65441 (at most 28225) [open: ...]
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN dulcimer_imm (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The checks after it::

    HANDOFF-SDC func  ss_100C_1v60 setup    0.542 ns, sign-off    0.736, difference 0.193 (at most 0.250) PASS
    HANDOFF-SDC func  ff_n40C_1v95 hold     0.120 ns, sign-off    0.117, difference 0.002 (at most 0.250) PASS
    HANDOFF-SDC PASS func ss_100C_1v60
    HANDOFF-SDC PASS func ff_n40C_1v95
    HANDOFF-SDC PASS shift ss_100C_1v60
    HANDOFF-SDC PASS shift ff_n40C_1v95
    HANDOFF-MODEL PASS slow: 668 figures of 334 ports within 5.0% or 0.05 ns, 2 reset ports as clocked recovery/removal
    HANDOFF-MODEL PASS fast: 668 figures of 334 ports within 5.0% or 0.05 ns, 2 reset ports as clocked recovery/removal
    ABSTRACT 1125 items, 0 failed, abstract 94282 bytes
    REGISTER setup ss_100C_1v60: u_mixing_unit.slope_4_q[4]$_DFF_P_/Q -> u_mixing_unit.slope_5_q[22]$_DFF_P_/D slack +0.542 ns (16759 flops)
    REGISTER hold ff_n40C_1v95: u_rsqrt_seed.x_q[5]$_DFF_P_/Q -> u_mixing_unit.b_q[13]$_DFF_P_/SCD slack +0.128 ns (16759 flops)

The only open item is the release's goal of 880 cycles an update, listed in
``signoff/pending`` with its figure. Release 1.1 is therefore not signed off,
and ``signoff run --release`` was not run, since a release run admits
nothing open. The register-to-register setup path is also the block's worst
setup path at sign-off, where the sign-off extraction gives it +0.736 ns;
the flow's extraction of the hand-off SPEF reads 0.19 ns less, within the
hand-off check's 2% of the period.

Second clean run
----------------

``make signoff`` ran again from a clean clone of commit ``aeed5ca`` (the
RTL, constraints and flow of ``0c6140b``; the commits between change the
program writer's bound options and documents only, and the program is
unchanged), with an empty build folder, in 55 min 53 s, and exited 0. The
ECO stage ended on setup +0.541 ns and hold +0.128 ns as before, and the
sign-off command printed the same lines as above, ending::

    OPEN  goals        5 of 6 items passed
            fail bench_scan_cycles: 65441 (at most 28225) [open: ...]
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN dulcimer_imm (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The hand-off checks (four SDC runs, both timing models, the abstract) and
the register paths passed with the figures above. The test command passed
in fresh clones of commits ``5d32e24`` and ``1b9f14c`` with an empty
``HOME``: 11 passed, 0 failed, in 7 min 44 s and 9 min 30 s.

Figures
-------

====================================  ============  ============
Figure                                Release 1.0   Release 1.1
====================================  ============  ============
update cycles                         2,184         2,043
scan cycles (goal 28,225)             69,953        65,441
setup, func, ss (ns)                  +0.997        +0.736
setup, func, tt / ff (ns)             +3.512 /      +3.389 /
                                      +4.558        +4.499
hold, func, ff / ss (ns)              +0.127 /      +0.117 /
                                      +0.502        +0.445
setup, shift, ss (ns)                 +15.834       +15.216
cells, synthesized                    63,843        64,073
cell area, routed (um2)               991,946       983,545
clk latency at ss, mean (ns)          4.88          4.33
power, workload at tt (mW)            186.8         184.5
IR drop VDD / VSS                     0.384% /      0.380% /
                                      0.381%        0.375%
DRC, LVS, antennas                    clean         clean
====================================  ============  ============

Power and IR drop rest on the assumed SRAM power, and the timing on the
macros on the estimated slow and fast views, so those figures are estimates.

CI
--

``bash .ci/run`` in a fresh clone with an empty ``HOME``: 11 passed, 0 failed
at commit ``b764c96`` (9 min 42 s) and again at commit ``f989427`` (8 min
3 s), which adds the record file, the documents and the model tests' helper.
