Release 1.1
===========

Release 1.1 is commit ``ff1f14e``, whose program is placed by critical path
(1,890 slots, 1,916 cycles an update). ``make signoff`` ran once from a clean
clone of that commit, with an empty build folder (48 min 31 s, sign-off on four
cores), and exited 0. It rebuilt synthesis, the unit and top-level
testbenches, the model tests, the layout to the ECO stage, the GDS and the
hand-off views, ran the project's checks of the routed block (four-state
reset run, floorplan check, scan flush and equivalence of the routed
netlist, all passed), the sign-off command, the hand-off checks and the
register paths. The layout is the one of commit ``daf932a`` (layout record
of release 1.1): the ECO stage ended on the same slacks, and the record check
compared every figure with ``runs/signoff.csv``, which a ``--record`` run on
the build of ``daf932a`` wrote.

The sign-off command printed::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        45 of 45 items passed
    PASS  bench        16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        5 of 6 items passed
                fail bench_scan_cycles: 61377 (at most 28225) [open: ...]
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN dulcimer_imm (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The checks after it::

    HANDOFF-SDC func  ss_100C_1v60 setup    0.174 ns, sign-off    0.393, difference 0.220 (at most 0.250) PASS
    HANDOFF-SDC func  ss_100C_1v60 hold     0.538 ns, sign-off    0.532, difference 0.006 (at most 0.250) PASS
    HANDOFF-SDC PASS func ss_100C_1v60
    HANDOFF-SDC func  ff_n40C_1v95 setup    4.348 ns, sign-off    4.327, difference 0.021 (at most 0.250) PASS
    HANDOFF-SDC func  ff_n40C_1v95 hold     0.119 ns, sign-off    0.118, difference 0.001 (at most 0.250) PASS
    HANDOFF-SDC PASS func ff_n40C_1v95
    HANDOFF-SDC PASS shift ss_100C_1v60
    HANDOFF-SDC PASS shift ff_n40C_1v95
    HANDOFF-MODEL PASS slow: 668 figures of 334 ports within 5.0% or 0.05 ns, 2 reset ports as clocked recovery/removal
    HANDOFF-MODEL PASS fast: 668 figures of 334 ports within 5.0% or 0.05 ns, 2 reset ports as clocked recovery/removal
    ABSTRACT 1125 items, 0 failed, abstract 94246 bytes
    REGISTER setup ss_100C_1v60: g_lane[0].u_pe.u_fma.magnitude_q[15]$_DFF_P_/Q -> g_lane[0].u_pe.u_fma.exponent_5_q[9]$_DFF_P_/D slack +0.174 ns (16759 flops)
    REGISTER hold ff_n40C_1v95: u_sequencer.issue_delay_q[2][19]$_DFF_PP0_/Q -> u_sequencer.issue_delay_q[3][19]$_DFF_PP0_/D slack +0.119 ns (16759 flops)

The only open item is the release's goal of 880 cycles an update, listed in
``signoff/pending`` with its figure. Release 1.1 is therefore not signed off,
and ``signoff run --release`` was not run, since a release run admits
nothing open.

Figures
-------

====================================  ============  ============  ============
Figure                                Release 1.0   1.1, first    Release 1.1
                                                    program
====================================  ============  ============  ============
update cycles                         2,184         2,043         1,916
scan cycles (goal 28,225)             69,953        65,441        61,377
setup, func, ss (ns)                  +0.997        +0.736        +0.393
setup, func, tt / ff (ns)             +3.512 /      +3.389 /      +3.169 /
                                      +4.558        +4.499        +4.327
hold, func, ff / ss (ns)              +0.127 /      +0.117 /      +0.118 /
                                      +0.502        +0.445        +0.532
setup, shift, ss (ns)                 +15.834       +15.216       +13.678
cells, synthesized                    63,843        64,073        63,908
cell area, routed (um2)               991,946       983,545       988,891
clk latency at ss, mean (ns)          4.88          4.33          4.61
power, workload at tt (mW)            186.8         184.5         187.3
IR drop VDD / VSS                     0.384% /      0.380% /      0.391% /
                                      0.381%        0.375%        0.386%
DRC, LVS, antennas                    clean         clean         clean
====================================  ============  ============  ============

Power and IR drop rest on the assumed SRAM power, and the timing on the
macros on the estimated slow and fast views, so those figures are estimates.

CI
--

``bash .ci/run`` in a fresh clone of ``ff1f14e`` with an empty ``HOME``:
11 passed, 0 failed, in 9 min 20 s.

First program
-------------

The first program of release 1.1 placed the same operations in a searched
order of the windows' steps (2,017 slots, 2,043 cycles). ``make signoff``
from clean clones of its commit ``0c6140b`` and of ``aeed5ca`` (54 min 44 s
and 55 min 53 s) gave SIGNOFF OPEN with 29 checks passed and the goal open
at 65,441 scan cycles, the hand-off checks passed, and the register paths
were +0.542 ns setup (``u_mixing_unit.slope_4_q[4]`` to ``slope_5_q[22]``)
and +0.128 ns hold (``u_rsqrt_seed.x_q[5]`` to the scan input of
``u_mixing_unit.b_q[13]``). The test command passed at ``b764c96``,
``f989427``, ``5d32e24`` and ``1b9f14c`` (11 passed, 0 failed, 7 min 44 s to
9 min 42 s).
