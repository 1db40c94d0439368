Release 1.4 layout
==================

Release 1.4 lays out the release 1.3 netlist, with the track port and return
path changes, at the same outline (2,620 x 1,310 um) and closes it at a clk
period of 10.0 ns. Every run below was built by ``make`` up to the ECO stage
in the project's build folder, with synthesis and the SDCs at
``CLK_PERIOD=10.0``, and timed by the flow at the slow corner (func) unless a
sign-off run is named. Failing endpoints are grouped by
``scripts/endpoint_table.tcl`` and ``scripts/endpoint_table.py``.

========  ===========================================  ==================  ====================  ==========================
Run       What changed                                 After the tree      Routed (6_route)      After the ECO stage
========  ===========================================  ==================  ====================  ==========================
trial     unchanged RTL at 10.0 ns                     -1.459 ns, 487      -1.878 ns, 647        not run
2         track region (ready registers only), copy    (placed -0.151 ns,  global route: 2,924   stopped
          of the return path, reset trees              10 endpoints)       congested gcells
4         whole track buffer under the pins            -2.285 ns (rst_n)   -2.536 ns, 145        not run
5         rst_n cone beside the pin                    -0.317 ns           not run               not run
7         wires calibrated, estimates on a route       -0.040 ns           +0.035 ns             +0.062 ns; sign-off
          without capacity limits                                                                +0.027 ns, fails
                                                                                                 port_buffers (rst_n)
8, 9      rst_n net kept buffered; levelled clk tree   +0.139 ns           -0.290 ns             +0.184 ns; sign-off
                                                                                                 +0.151 ns, fails slew
                                                                                                 on the spine and at
                                                                                                 116 clock pins
10        spine buffer, leaf slew 0.16 ns, hold        -0.021 ns           -0.116 ns             +0.006 ns; clock
          margin 0.3 ns                                                                          report spread 0.949 ns
A, A2     tree builder for clk (a worktree of          -1.877 ns (A2)      -2.005 ns (A2)        -0.060 ns (A);
          ``6e975f2``, then with the kept net)                                                   clk mean 7.35 ns (A2)
11, 12    next beat kept as a net; hold margin 0.15    +0.339 ns           -0.738 ns             +0.055 ns, hold
          ns; ECO sizing of the levelled tree on                                                 +0.070 ns, spread
          extracted wires                                                                        0.530 ns
13        ECO stage: faster leaves and drivers where   +0.339 ns           -0.738 ns             +0.063 ns, hold
          a leaf's edge is over 0.20 ns at ss                                                    +0.021 ns, spread
                                                                                                 0.515 ns
========  ===========================================  ==================  ====================  ==========================

Run 13 is the release layout (flow of commit ``d9363aa``). It is run 12 (commit
``b4720c3``) with one more step in the ECO stage; every stage before it gave
the same database and the same figures as run 12.

Track port
----------

In the trial the track port failed by 0.44 ns after the tree and by 1.93 ns
on the 1.3 block: ready reached the load enables of the 512 store entries and
the head select before the output flops, which stood along the ring strip
away from the pins. With every push writing the tail entry, ready reaches 139
registers. A region holding only those registers and their logic, 150 um
wide, drew the store's 512 outputs into it, and the first global route found
2,924 congested gcells up to 228% near (2,139, 1,214) um. The region now
holds the whole track buffer and reaches 500 um west of the pins, and no
gcell is congested. Synthesis still folded the ready-derived load select into
the first level of the head select (a2bb2o, a221o, a221o before each flop),
and the port read -0.040 ns routed on layout A. With ``next_beat`` kept as a
net, ready meets one a22o before each output flop.

Reset trees
-----------

The 1.3 core reset tree, after repair, ran 35 buffers in series from
``u_core_reset.stage2_q`` to lane 2's south channel enable (about 10.5 ns at
ss). The rebuilt tree of run 12 has 8 levels below a trunk of one repeater,
537 buffers for 3,876 clears (the APB tree 5 levels and 85 buffers for
1,076), and its farthest clear is 6.830 ns from the synchronizer's clock
edge on placement estimates (``FLOW-RESET``). Repair after the tree had hung
the test-mode multiplexer on the ``rst_n`` port net (sign-off
``port_buffers`` failed on run 7), so the port net is kept buffered from
placement on.

Clock tree
----------

The tree builder's clk tree was 15 to 19 levels deep on the trial, with a
register mean of 6.4 ns placed and 6.6 ns routed, and on layout A2 it came
out at 7.35 ns with 0.813 ns of spread, after a change of one attribute in
the RTL. The levelled tree (floorplan note, Clock tree) gives 6 or 7 levels
and a mean of 3.4 to 3.6 ns on every run. Its routed spread was the problem:

=======================================  =========  =======  =======  ==============
Run 12, clk at ss (clock report)         Levels     Mean     Spread   Macro offset
=======================================  =========  =======  =======  ==============
placed (5_cts)                           6 to 7     3.424    0.380    -0.182
routed (6_route)                         6 to 7     3.640    0.842    -0.529
after the ECO stage's sizing (8_eco)     6 to 7     3.619    0.530    -0.395
run 13, after sizing and leaf edges      6 to 7     3.613    0.515    -0.386
=======================================  =========  =======  =======  ==============

By hub on run 9, routed: the street hub's registers averaged 3.259 ns
against 3.46 to 3.63 ns for the other hubs, and single lane register gates
ended at 3.85 to 3.93 ns. The router's tree repair (the ECO hook's step)
took its round back on runs 8 to 10 (``Mode func met hold and misses it by
0.116 now; the step is taken back``). The ECO stage now sizes the tree's
cells on extracted wires toward the median leaf (3.644 ns on run 12; 183
cells resized), then routes them again in its rounds. At the fast corner the
registers spread over 0.219 ns. ``pclk`` keeps the tree builder's 7 to 9
levels, 2.419 to 2.591 ns at ss.

Missed targets of the plan: the routed spread before the ECO stage (0.842
ns against 0.4) and the register mean (3.619 ns against 3.5).

Wire estimates on the 1.4 layout
--------------------------------

Calibrated on the 1.3 block (calibration record), the estimates tracked the
routed result on run 7 (tree builder): the global route read +0.072 ns after
repair and the routed block +0.035 ns on the flow's timer. With the levelled
tree they did not: run 12's global route read +0.392 ns and the routed block
-0.738 ns, on one ``mixing_unit`` path (``fraction_3_q`` into ``base_4_q``)
whose routed delay exceeded its estimate by about 1.1 ns, and which the ECO
rounds repaired. The per-register correlation on run 12 is below.
``scripts/wire_correlation.tcl`` on run 12 (``5_cts.odb`` against
``6_route.odb`` and its slow extraction, clk at 10.0 ns):

====================================  ==================  ===================  ==============
Figure                                Placement estimate  Global route (no     Target
                                                          capacity limit)
====================================  ==================  ===================  ==============
func setup WNS at ss (routed -0.738)  +0.415              +0.391               within 0.3 ns
clk register latency, routed minus    +0.226 (-0.275 to   -0.010 (-0.513 to    0.15 ns mean
estimate: mean (range)                +0.482)             +0.202)
std, correlation                      0.107, 0.61         0.109, 0.62
macro clock pins, mean                -0.106              -0.308
====================================  ==================  ===================  ==============

On the 1.3 block, where the values were fitted, the same figures were
+0.721 against +0.765 ns and a latency mean of +0.083 ns. On the levelled
tree of 1.4 the placement estimate of clock latency is 0.23 ns low on
average and the setup estimate misses one routed path by 1.1 ns, so both
targets of the plan are missed on the release layout (design review R68).

Clock pin slew
--------------

The sign-off runs of run 12 (``dulcimer_imm_100`` and ``dulcimer_imm``, both
``--record``) failed only the clock slew at tt beside the update goal:
176.3 ps against 150 on 204 of 16,918 clock pins (worst
``g_lane[0].u_pe.u_fma.carry_q[70]``). The worst pin at ss read 0.306 ns:
its leaf is a ``clkinv_8`` fed by a branch that the balance had slowed to
``clkinv_4`` (0.559 ns at the leaf's input), under a hub slowed to
``clkinv_4`` (0.681 ns), both within the balance's 0.75 ns bound. An ECO
step that sized branches up to 0.30 ns at the leaves' inputs and leaves up
to 0.20 ns at the pins was tried on run 12's routed database: 147 and 68
steps up, branches still at 0.425 ns and pins at 0.253 ns behind gates at
their slowest size, and the rounds ended with 27 slew and load misses and
hold +0.143 ns. It was not kept, and the miss was listed in signoff/pending
for both configurations.

Run 13 reads the failing pins through their drivers. Timed with the
sign-off run's typical parasitics, all 204 pins sat behind 16 leaves, 15 of
them ``clkinv_8`` with 9 to 17 pins, whose inputs came at 0.31 to 0.49 ns at
tt from branches at ``clkinv_4`` or ``clkinv_2`` and sub-branches at
``clkbuf_8``. On the flow's own slow extraction those leaves' edges read
0.232 to 0.306 ns, and leaves at 0.224 ns and under read 141 ps at tt at
most. The flow's extraction also reads the clock nets lighter than sign-off
does (up to 16% less capacitance on the branch nets), so the bound is set
below the crossing: after the ECO stage's sizing, each leaf whose edge at
its registers is over 0.20 ns at ss takes a faster size, then its driver,
then that driver's driver (at most four steps a leaf). On run 13 this took
136 leaves, with none left over; the first ECO round routed 749 nets again
and left 14 limit misses, the second 4 and the third none. The ECO stage
ended at setup +0.063 ns and hold +0.021 ns on its own extraction, the
clock report at a 0.515 ns spread, and sign-off at 144.7 ps at tt
(``g_lane[1].u_pe.u_fma.exponent_4_q[6]``), with no pin over the limit.
The rows of signoff/pending were removed. Hold at ff fell from +0.077 ns to
+0.023 ns on a lane 1 multiply-add pair (``special_value_3_q[15]`` to
``special_value_4_q[15]``): at ff its launch clock arrives 0.024 ns earlier
and its capture clock 0.085 ns later than on run 12 (1.210 and 1.445 ns,
against 1.234 and 1.360), and the ECO stage repairs hold only below zero.
