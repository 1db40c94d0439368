Release 1.5.2
=============

Release 1.5.2 lays the block of release 1.5.1 out again to recover, at
``ss_n40C_1v60`` under the 100 MHz configuration, the setup and core reset
recovery that release 1.5.1 lost against release 1.5. RTL, program,
testbench, cycle counts, outline, pins, memories and interfaces are those of
release 1.5.1; only the flow changed.

The miss
--------

Sign-off of run 16e (release 1.5.1, clean-checkout ``make signoff``) at
``ss_n40C_1v60``, 100 MHz configuration::

    fail recovery/func/ss_n40C_1v60: -1.1076 ns, u_core_reset.stage2_q to g_lane[3].u_pe.op_q[10]/RESET_B;
         217 of 4925 endpoints
    fail setup/func/ss_n40C_1v60: -1.101 ns, u_mixing_unit.offset_b_4_q[3] to u_mixing_unit.slope_5_q[20];
         511 of 34419 endpoints, TNS -186.2 ns

Release 1.5 had -0.995 ns (763 endpoints) and -0.669 ns (128 clears) on its
own layout.

Causes, read on run 16e
-----------------------

Both were read on the routed block of run 16e with sign-off's cold
parasitics (``report_failing_paths`` of the place-and-route tool, and the
reset path stage by stage).

- Recovery. The routed path from ``u_core_reset.stage2_q`` to the farthest
  clear ran through 28 buffers, most of them slew buffers and tree buffers
  sized down to ``buf_4``, ``buf_6`` and ``clkbuf_2``, for 9.0 ns of the
  path's 10.3 ns at ``ss_n40C_1v60``. The tree as the placement stage built
  it already took 7.5 ns at ``ss_100C_1v60`` on placement estimates with
  ideal clocks (8.9 ns cold): 8 levels of four-way median splits, whose
  groups mixed the band with the street, so that the farthest path ran
  from the pin down to y = 775 um, up to the band, down to the street at y
  = 481 um and back up, through 16 ``buf_16`` stages of 0.35 to 0.60 ns
  cold. The launch clock of the synchronizer came 0.76 ns after the capture
  clock of the farthest PE (clock skew -0.760 ns).
- Setup. The mixing unit's worst path is logic: 8.51 ns of gates, 0.22 ns
  of buffers and 0.47 ns of wire out of 10.0 ns cold, with 21 gates, three
  of them full adders at 0.93 to 1.46 ns each, and 0.59 ns of scan-flop
  setup. The cordic (8.09 ns of gates on its worst path), the sequencer and
  the multiply-add are built the same way. Their placement costs little;
  the gates were mapped at ``ss_100C_1v60`` and are about 17% slower cold
  (specification, Trial at seven corners).

Runs
----

Each run was built by the stage scripts in a build folder of its own and
timed by the flow on its own estimates or extraction, unless a sign-off run
is named. "Slow" is ``ss_100C_1v60``, "cold" ``ss_n40C_1v60``, at 10.0 ns.
Runs 17a and 17b start from run 16e's scan database (the release 1.5.1
netlist).

=====  ======================================  ===================================  ==============================
Run    What changed                            Placement and tree stage             Routed and ECO
=====  ======================================  ===================================  ==============================
17a    reset trees built in fixed levels by    placed: farthest clear 4.80 ns       not routed
       floorplan part on a spine of            slow, 5.67 ns cold (16e: 7.50,
       repeaters; tree stage's repair free     8.92); tree stage: 12.648 ns from
       on them, as before                      the clock edge, slack +0.373 slow,
                                               the path through 28 buffers
17b    as 17a, reset trees kept from every     tree stage: recovery +4.778 slow;    routed slow -0.702; ECO
       repair before the ECO stage             setup +0.378 slow; cold on           stopped after its first
                                               estimates -1.094 (mixing unit),      round for memory
                                               458 endpoints, TNS -184.4
17c    as 17b, synthesis with the cold slow    67,660 cells (65,104); tree stage:   global route 0 congested
       cells and SRAM views                    recovery +4.165 slow, setup +0.568   gcells; routed slow -0.088;
                                               slow; cold on estimates -0.538       before the ECO: worst -0.994
                                               (cordic), 191 endpoints, TNS -30.8   (all corners), reset +2.784
                                                                                    cold. ECO with the reset trees
                                                                                    open to slew repair: recovery
                                                                                    -1.877 cold after round 1
17d    as 17c, the ECO stage keeps the reset   as 17c                               ECO round 1 route left 8
       trees whole                                                                  shorts among the mixing unit's
                                                                                    nets after 64 iterations
17e    as 17d, the ECO's route runs a second   as 17c                               ECO round 1: 8 markers, none
       pass and then routes the nets of the                                         after the second pass; setup
       markers left anew                                                            -1.375, hold +0.096, 110 limit
                                                                                    violations. Round 2: 15
                                                                                    markers after one pass, 8
                                                                                    after the second, 15 to 25
                                                                                    through the third; stopped
17f    as 17e, the cells around markers that   as 17c                               ECO round 2: 15 markers after
       outlast two passes are spread by                                             one pass, 8 after the second,
       padding and their nets routed anew                                           none after padding 72 cells
                                                                                    within 3 um (148 moved, 331
                                                                                    nets rerouted). Rounds: setup
                                                                                    -1.375, -1.691, -1.029, -0.938,
                                                                                    -0.961; after: setup -0.961
                                                                                    (TNS -114.0, cold), hold
                                                                                    +0.096, 0 limit violations, 0
                                                                                    antenna nets: the release
                                                                                    layout
17g    as 17f, the ECO stage sizes the routed  as 17f (a clean build's stages up    clk sizing before the rounds:
       clk tree against the clock report's     to the finish, the same DEF as       registers 0.714 / 0.725 /
       spread and SRAM offsets at the three    17f's)                               0.590 ns slow / cold / rcmin;
       slow corners (commit ``ecd81de``),                                           rounds: setup -2.015, -1.083,
       not toward a median leaf                                                     -1.243, -1.200, -1.221 cold;
                                                                                    after: hold +0.092, 0 limit
                                                                                    violations, 0 antenna nets.
                                                                                    Signed off (below); not taken
=====  ======================================  ===================================  ==============================

Two trials on run 16e's routed block were stopped and are not part of the
release: the ECO stage with setup repair free to rebuild logic (no
``-skip_pin_swap``) left 8 markers after its third round's route, and the
ECO stage with ``set_opt_config -area_per_period 10`` was killed for memory
while four runs shared the machine, before its first round ended.

In run 17f the ECO stage's sizing of the routed clk tree left every group
0.29 to 0.49 ns from its targets (556 cells resized), and its first
round's setup repair, at -1.211 ns on the track port's output flops from
``track_ready``, changed no cell; later rounds reached the cordic and the
mixing unit. The flow's own extraction read -0.961 ns at ``ss_n40C_1v60``
at the end, sign-off -0.718 ns.

Run 17g: the clock tree sized against its spread
------------------------------------------------

Run 17g tried to bring the routed clock spread back to release 1.5.1's. On
run 17f's routed block (``6_final``) the clock report reads 0.808 / 1.028
/ 0.639 ns at ``ss_100C_1v60`` / ``ss_n40C_1v60`` /
``ss_100C_1v60_rcmin``, one SRAM clock 0.516 ns from the register mean;
placed, the tree had 0.493 / 0.697 / 0.392 ns. Against the placement
estimates the routed tree moved mostly at its taps (a tap's stage -0.08 to
+0.15 ns at ``ss_100C_1v60``) and hubs (+0.01 to +0.12 ns), and hardly
below its gates (about 0.02 ns a stage); the street's leaves came out
about 0.35 ns before the band's. The ECO stage's sizing toward each slow
corner's median leaf then widened the spread to 1.022 ns: it sized each
cell by the mean of its leaves, so a cell whose leaves lay apart moved its
early ones with its late ones; column hub 1 went from ``clkinv_4`` to
``clkinv_8``, which its edge at the cold corner needs, and lane 1's
multiply-add result registers came 0.6 ns earlier.

Commit ``5ed8e1d`` replaced that sizing by a step that prices the whole
tree at the three slow corners: a leaf costs the square of the time by
which its registers lie outside a 0.4 ns window about the scene's median
leaf, an SRAM clock pin a hundred times the square of its distance beyond
0.4 ns from the register mean; level by level from the hubs to the leaves'
drivers, then along the chains of the costliest late and early leaves, a
cell takes the size that lowers the cost most, while no scene's spread or
SRAM offset grows past the worst and the edges stay within 0.9 ns (0.22 ns
at the leaves' registers). Commit ``ecd81de`` holds it as built. The
clean build of a fresh clone (stages up to the finish the same as run
17f's, DEF SHA-256 equal) ran it; two variants were stopped in the first
round of the ECO stage (a 0.3 ns window: 0.760 / 0.787 / 0.668 ns before
the rounds, the chains stopped gaining after 11 sizes against 46; and level
passes that size the leaves too with the chains of eight late and eight
early leaves: 0.738 / 0.743 / 0.616 ns).

The clock report on run 17g's routed block::

    CLOCK clk slow register spread     FAIL  0.739 ns against 0.600
    CLOCK clk slow macro offset        PASS  16 macro pins, worst g_lane[2].u_bank.u_sram_north.u_macro/clk0
                                             at -0.407 ns from the register mean, limit 0.500
    CLOCK clk cold register spread     FAIL  0.723 ns against 0.600
    CLOCK clk slow_rcmin register spread FAIL  0.609 ns against 0.600

and 0.305 to 0.391 ns at the fast corners. The latest registers are still
the track buffer's entries at the north-east edge (3.94 ns at
``ss_100C_1v60``), whose chain is at its fastest sizes: each entry's 128
registers span about 740 um of the ring strip, and its branch stands by
its gate near one end, up to 700 um from its far leaves.

Signed off with ``--record`` on the clean build (timing, size, placement,
routing and power groups; the figures were not committed), the 100 MHz
grade failed::

    OPEN  slack        104 of 105 items passed
      fail setup/func/ss_n40C_1v60: -1.0717 ns (at least 0), u_sequencer.beat_q[0]$_DFFE_PP0P_/Q to
           u_track_buffer.track_data_o[47]$_DFFE_PP0P_/D; 391 of 34421 endpoints miss, by 110.8 ns in all

Setup at 100 MHz (80 MHz): +0.235 (+2.573), -1.072 (+1.428), +0.619
(+3.119), tt +2.141 (+4.641), +2.837 (+5.195), +2.840 (+5.216), +2.680
(+5.136) ns in the order of the table below; hold +0.349, +0.155, +0.332,
+0.170, +0.091, +0.083, +0.076 ns; recovery at 100 MHz +2.155, +1.750,
+2.582 ns at the three slow corners; power 119.88 / 108.79 mW; electrical
limits met. Against run 17f, on the flow's extraction at ``ss_n40C_1v60``,
the 400 worst paths lost most in the detection buffer (median -0.164 ns,
its capture clocks 0.14 ns earlier), the track port's flops (-0.159) and
the mixing unit (-0.127 with the same clock skew: the ECO rounds repaired
another placement); the PEs gained 0.117 ns. The setup miss would grow from
-0.718 ns past release 1.5's -0.995 ns, which a listed miss may not do, and
hold fell from +0.085 to +0.076 ns, so run 17g is not the release layout:
commit ``01e39dc`` puts the flow back to that of run 17f.

Two trials of the tree stage followed on a copy of the same placed block.
Their flow changes were not committed; 17h stopped after the tree stage,
17i went on through the ECO stage and sign-off without ``--record``:

- 17h: the branch of a gate whose leaves span more than 400 um stands at
  its leaves' centre, not by its gate, and the hubs west of the spine
  split hang on a buffer of their own, so that every hub is as deep as
  those behind the spine. Placed, the registers spread over 1.116 / 1.444 /
  0.852 ns (run 17f: 0.493 / 0.697 / 0.392): a gate then drives a long
  wire to its branch, and the latest gate's leaves reached 4.31 ns at the
  tree stage's balance at ``ss_100C_1v60`` (run 17f: 3.55). Stopped after
  the tree stage.
- 17i: the hubs' buffer alone. Placed 0.614 / 0.831 / 0.458 ns, one SRAM
  clock 0.647 ns from the register mean cold; routed (``6_final``)
  0.556 / 0.738 / 0.539 ns, every SRAM clock within 0.270 ns (run 17f:
  0.808 / 1.028 / 0.639, 0.516), with setup at ``ss_100C_1v60`` on the
  routing stage's extraction -0.353 ns (17f: -0.088). Through the ECO
  stage of run 17f's flow: 0.696 / 0.755 / 0.619 ns, every SRAM clock
  within 0.282 ns; the stage's own cold setup -0.326 ns (TNS -15.9; 17f
  -0.961), hold +0.105 ns, but 6 limit violations left after its eight
  rounds. Sign-off (``--only timing,size,placement,routing,power`` at
  100 MHz and ``--only timing`` at 80 MHz, not recorded): setup at
  ``ss_n40C_1v60`` -0.171 ns over 41 endpoints (TNS -2.751 ns,
  ``u_cordic.op_q[1]`` to ``u_cordic.x_reg[19]``), every other slack met at
  both grades, and slew over 1.0 ns on 35 pins at ``ss_100C_1v60`` (1.157
  ns) and 269 cold (1.488 ns), the worst the D pins of lane 2's
  ``u_fma.rows_q[1]`` registers. Its layout was neither repaired further
  nor built from a clean checkout in this release.

Sign-off of run 17f
-------------------

``--record`` runs of the timing, size, placement, routing and power groups
on run 17f's build folder (flow of commit ``c82357b``), one for each
configuration, side by side in two clones sharing the build folder; 100 MHz
then 80 MHz where they differ. The 100 MHz run failed its slack group on
the pending row of recovery, which nothing failed any more, and that row was
removed::

    FAIL  slack        104 of 106 items passed
      fail pending/recovery/func/ss_n40C_1v60: nothing fails under the pending row
           dulcimer_imm_100:slack:recovery/func/ss_n40C_1v60: remove the row
      fail setup/func/ss_n40C_1v60: -0.71802 ns (at least 0), u_sequencer.beat_q[0]$_DFFE_PP0P_/Q to
           u_track_buffer.track_data_o[47]$_DFFE_PP0P_/D; 284 of 34421 endpoints miss, by 65.98 ns in all
    PASS  slack        105 of 105 items passed                    (80 MHz)

==========================  ===========================  ===========================
Figure                      Run 16e (release 1.5.1)      Run 17f (release 1.5.2)
==========================  ===========================  ===========================
Setup, 100 MHz, cold        -1.101 ns, 511 endpoints,    -0.718 ns, 284 endpoints,
                            TNS -186.2                   TNS -66.0
Recovery, 100 MHz, cold     -1.108 ns, 217 clears        +1.814 ns
Recovery, 100 MHz, hot      +0.404                       +2.209
Setup, 100 MHz, hot         +0.155                       +0.353
Setup, 80 MHz, cold         +1.399                       +1.159
Recovery, 80 MHz, cold      +1.392                       +3.314
Hold, worst                 +0.088 (ff_n40C_1v95_rcmax)  +0.085 (ff_n40C_1v95_rcmax)
Shift setup, worst          +18.344                      +17.655
Power at tt, 100 / 80 MHz   118.58 / 107.76 mW           119.73 / 108.68 mW
Cell area                   994,807 um2                  1,012,396 um2
Cells after synthesis       65,104                       67,652
Wire                        5.565 m                      5.826 m
Clock pin slew at tt        131.0 ps                     130.8 ps
Port registers from mean    0.309 ns (cold)              0.403 ns (cold, limit 0.5)
Worst slew                  0.948 ns (cold)              0.945 ns (cold)
==========================  ===========================  ===========================

Setup WNS, func, 100 MHz (80 MHz): ``ss_100C_1v60`` +0.353 (+2.264),
``ss_n40C_1v60`` -0.718 (+1.159), ``ss_100C_1v60_rcmin`` +0.725 (+2.971),
tt +2.228 (+4.590), ``ff_n40C_1v95`` +2.886 (+5.196), ``ff_100C_1v95``
+2.886 (+5.197), ``ff_n40C_1v95_rcmax`` +2.732 (+5.143). Hold WNS in the
same order: +0.359, +0.282, +0.405, +0.188, +0.090, +0.101, +0.085 ns
(``g_lane[1].u_bank.wb1_data_q[28]`` to ``wb2_data_q[28]`` at
``ff_n40C_1v95_rcmax``). Recovery at 100 MHz: +2.209, +1.814, +2.635,
+3.890, +4.604, +4.581, +4.405 ns; removal +0.572 ns or more.

The misses at 100 MHz at ``ss_n40C_1v60``, by the unit of the endpoint:
track port output flops 19 (worst -0.718, from ``u_sequencer.beat_q[0]``),
cordic 107 (-0.701), sequencer 15 (-0.619), mixing unit 4 (-0.583),
detection buffer 120 (-0.515), PE register files from ``scan_in`` 19
(-0.341). On run 16e the mixing unit held the worst path (-1.101 ns).

Clock report
------------

``make clock-report`` on run 17f's build folder (the project's report, not
a sign-off check): the placed tree passes everywhere but its register
spread at ``ss_n40C_1v60`` (0.697 ns; run 16e 0.803); the routed block
fails four checks::

    CLOCK clk slow register spread     FAIL  1.022 ns against 0.600
    CLOCK clk slow macro offset        FAIL  16 macro pins, worst g_lane[0].u_bank.u_sram_south.u_macro/clk1
                                             at -0.529 ns from the register mean, limit 0.500
    CLOCK clk cold register spread     FAIL  1.050 ns against 0.600
    CLOCK clk slow_rcmin register spread FAIL  0.882 ns against 0.600

against 0.723, 0.817 and 0.578 ns (pass) on run 16e; the fast corners read
0.382 to 0.479 ns. The placed tree had 0.493 ns at ``ss_100C_1v60``.
Timed with the routed tree's extraction at ``ss_100C_1v60``, the last
registers are the track buffer's entries 1 and 2 at the north-east edge
(3.83 to 3.93 ns; leaves ``clk_leaf_3_*`` and ``clk_leaf_4_*``, up to
500 um east of their branch, behind their entry gates, a band tap, column
hub 2 and the spine), and the first are lane 1's gated multiply-add result
registers (2.91 ns, behind column hub 1, which the root drives straight).
The ECO stage's sizing stays 0.484 ns from its targets there. This is wider
than release 1.5.1 and is listed as open; run 17g (above) narrowed it to
0.739 / 0.723 / 0.609 ns at the cost of 0.35 ns of setup cold and was not
taken.

Clean-checkout run
------------------

``make signoff SIGNOFF_CORES=12`` in a fresh clone with an empty build
folder, made at commit ``c82357b`` and fast-forwarded to ``a2856d4``
(records, open items and picture only) before its sign-off stage, rebuilt
run 17f: its DEF and netlist have the same SHA-256 as those of the build
folder that the records came from. Its ECO stage was killed for memory once,
while the two record runs (six workers each) shared the machine;
``make signoff`` was started again in the same clone and build folder, and
the ECO stage ran again from the routed database of the first start, whose
earlier stages it kept. The project's checks passed: the four-state reset
check of the routed netlist (400 ms), the floorplan check of the routed
database, the clock gating check and its held-open run on the RTL (which
fails on the stage 3 gates as it must), the scan flush of the routed
netlist (eight chains, 0 bits wrong) and the routed equivalence
(EQUIVALENT). Sign-off gave::

    SIGNOFF OPEN dulcimer_imm (not signed off): 29 passed; open: goals;
        not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN dulcimer_imm_100 (not signed off): 28 passed; open: slack, goals;
        not applicable: frozen, rebuilt, levels, faults
    OPEN  slack        104 of 105 items passed
      fail setup/func/ss_n40C_1v60: -0.71802 ns (at least 0), u_sequencer.beat_q[0]$_DFFE_PP0P_/Q to
           u_track_buffer.track_data_o[47]$_DFFE_PP0P_/D; 284 of 34421 endpoints miss, by 65.98 ns in all

Record 19 of 19 in both; coverage 97.88% of lines and 95.88% of branches,
mutants 27 of 30 and 19 of 20, gate-level runs 24 of 24; DRC 0 markers,
LVS clean, 0 antenna nets, IR 0.233% (80 MHz) and 0.245% (100 MHz).
The hand-off checks then passed at every corner: the plain SDCs of func at
12.5 ns, func at 10.0 ns and shift at each of the seven corners (21 checks,
each SPEF's wire capacitance equal to sign-off's), the seven timing models
(652 figures of 326 ports each), the abstract (1,125 items) and the
register paths (80 MHz setup +2.853 ns at ``ss_100C_1v60`` and +1.782 ns
at ``ss_n40C_1v60``, hold +0.090, +0.101 and +0.085 ns at the three fast
corners). The setup and hold figures of the plain SDCs lie within 0.017 ns of
sign-off's (limit 0.2). The run ends with the clock report: the same four
failures of the routed block as on the build of the records (Clock report
above), and the placed tree's spread at ``ss_n40C_1v60``; it exits 0. The first
start ran from 19:46 until its ECO stage was killed; the second ran 169
minutes.

What was not checked
--------------------

- Runs 17a to 17e were not signed off; their figures are the flow's own.
- Run 17g's sizing was judged at the three slow corners and by sign-off's
  timing; its variants were not tried against setup, and no sizing that
  holds the setup paths' clock skew was written. Of the tree's structure,
  only runs 17h and 17i were tried, up to the tree stage and the finish.
- The fast corners' setup and the 80 MHz grade's slack fell (by up to
  0.24 ns at 80 MHz cold) and stay met; their paths were not read.
