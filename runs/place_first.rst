First placement of the full block
=================================

We placed the netlist of the first synthesis (53,774 cells, 15,024
registers, 641,900 um2 of standard cells) with ``make place gpl
check-floorplan picture`` to fix the outline, and then a newer netlist to
fix where the units go. The four layout stages, the CI stop after global
placement and the floorplan check take about 50 s of wall time on 8
threads. The
timer read the slow corner (ss_100C_1v60) with the slow estimates of the SRAM
views, ideal clocks, the functional SDC's 5% derate on cells and wires, 10%
on the SRAM and 0.4 ns of setup uncertainty. Every flop is a scan flop and
the clock gates are in. Wires are estimated from placement on met2 for data
and met3 for clocks.

Outline
-------

The plan's trial outline of 2,320 x 1,160 um was sized for 440,000 um2 of
cells. The netlist brings 736,000 um2 once the scan flops replace the plain
ones, so we placed it at three heights before fixing the outline:

================  ==========  ===========  ===========  ==========  =========  ========
Outline (um)      Start util  Band         West region  Worst bin   WNS (ns)   TNS (ns)
================  ==========  ===========  ===========  ==========  =========  ========
2,320 x 1,160     65.4%       82.7%        84.8%        99.5%       +0.613     0
2,540 x 1,270     44.5%       56.1%        55.4%        65.1%       +0.699     0
2,580 x 1,290     41.8%       50.1%        50.9%        56.5%       +0.899     0
================  ==========  ===========  ===========  ==========  =========  ========

At the trial outline the placer could not reach its target of 50% anywhere
and packed band and strip to 83 to 85%, far above the 56% that leaves room
for taps, repair and the clock tree. At 1,270 um the band still ends at
56.1%, and 251 of its 357 bins of 50 um lie above 56%. At 1,290 um both
regions sit at the placement target. The floorplan note derives 1,290 um from
the cell area, and the settings now hold it. The macro field keeps its
channels, so the extra width went to the west region (501.4 um).

Channel blockages
-----------------

Without the soft blockages the placer spreads logic into the column channels
and the east channel, which must carry the bank traffic on met2 and met4. We
placed once without them to see it:

=========================  ========================  ========================
Figure                     Without blockages         With soft blockages
=========================  ========================  ========================
Cells in the channels      3,763 (31 to 37% dense)   320 (0.8 to 2.5% dense)
Band, west region          47.6%, 47.8%              50.1%, 50.9%
Bins above 56%             18                        1
Worst setup slack          +0.457 ns                 +0.899 ns
=========================  ========================  ========================

The cells that stay in the channels are repair buffers and bank stages. The
blockages stay in the placement stage.

Unit regions
------------

At 1,290 um the placer met timing but ignored the data flow: PE 0 and PE 1
went to the west region (PE 1 into its south-west corner, about 800 um from
its bank), PE 2 spread across the street and the south channel, and PE 3
took the band above column 1. We then gave each PE the band above its own
column, and the sequencer and shared units and the APB side their parts of
the west region, as the floorplan note describes. A region for the track
buffer in the north-east corner packed PE 2 and PE 3 below it to 100% in
one row of bins, so it was dropped again, and the track buffer sits in the
street and the south channel.

These runs took the netlist that synthesis rebuilt when the RTL moved on
(55,086 cells, 15,026 registers), which make synthesized from the checkout
at commit ``25db164`` with the schedule package as it stood, not yet
committed, in the work tree.

=====================  ============================  ================================
Figure                 Without regions               With regions
=====================  ============================  ================================
PE 1 cells (10-90%)    x 77 to 453, y 27 to 381      x 1,079 to 1,454, y 949 to 1,243
PE 2 cells (10-90%)    x 803 to 2,290, y 16 to 982   x 1,597 to 1,972, y 949 to 1,240
cordic (10-90%)        x 357 to 482, y 35 to 332     x 264 to 451, y 903 to 1,110
Band, west region      47.6%, 52.6%                  48.0%, 50.9%
Worst bin              58.3%                         64.2% (west region)
Worst setup slack      +0.898 ns                     +0.930 ns
=====================  ============================  ================================

Results with regions
--------------------

==================================  ====================================================
Figure                              Value
==================================  ====================================================
Worst setup slack                   +0.930 ns (target at placement: -0.625 ns or better)
Total negative slack                0
Worst setup slack, CI stop (gpl)    +0.931 ns
Worst hold slack, ideal clocks      0.00 ns (no violation)
Starting utilization                42.3% (scan flops in, taps out)
Cells after placement               60,774 plus 23,033 taps, 773,300 um2
Band density                        48.0%, worst bin 56.6%, 1 of 415 bins above 56%
West region density                 50.9%, worst bin 64.2%, 7 of 180 bins above 56%
Scan chains                         7 of 1,851 or 1,852 flops on clk, 2,066 on pclk
Repair after global placement       194 buffers, 115 cells resized (114 slew, 66 load)
==================================  ====================================================

The density map is ``build/flow/4_place_density.txt``. The column channels
and the east channel stay nearly empty under their soft blockages (0.9 to
3.0% of their area), and the street and south channel hold the bank datapath,
the track buffer and the return path. The picture, without the supply
straps, is ``runs/place_first.png`` (taken from ``build/flow/4_place.png`` at
1,000 pixels in eight colours).

Worst paths
-----------

The worst 20 setup paths lie in the FMA of the PEs, the CORDIC, the mixing
unit, the return path and the track buffer's input, between +0.930 and
+1.086 ns:

=================================================  ===========================================  ==========
Start                                              End                                          Slack (ns)
=================================================  ===========================================  ==========
``g_lane[1].u_pe.u_fma.magnitude_q[49]``           ``exponent_5_q[9]``                          +0.930
``u_mixing_unit.offset_5_q[0]``                    ``u_mixing_unit.total_6_q[36]``              +0.950
``u_cordic.count_q[2]``                            ``u_cordic.y_reg[35]``                       +0.957
``u_return_path.stage_q[3][28]``                   ``u_sequencer.above_q``                      +0.966
``g_lane[1].u_pe.u_fma.carry_q[0]``                ``magnitude_q[74]``                          +1.008
``track_ready``                                    ``u_track_buffer.track_data_o[45]``          +1.086
=================================================  ===========================================  ==========

The FMA paths are its normalisation and exponent stages, and the mixing and
CORDIC paths their adders and the CORDIC's step decode. The ``track_ready``
path starts 5.6 ns into the cycle by its port budget and fans out to the 128
data registers of the output stage. The SRAM read into the capture flops in
the street has 3.57 ns of slack and the macros' writeback inputs 9.47 ns
(estimates, since the slow SRAM view is the typical one scaled).

Checks
------

The floorplan check passed all eight items on the CI stop and on the placed
database, without and with the regions. For both layouts the equivalence
checker proved the netlist of the CI stop (``build/flow/4_gpl.v``, scan
stitched) equal to the RTL with ``scan_en`` held at 0 and the scan outputs
left out, in under 40 s, and the early sign-off on ``build/flow/4_gpl.def``
passed lock, placement (taps), constrained, exceptions and sdc.

What was not checked
--------------------

- Timing is on estimated wires and ideal clocks. The clock tree, routing and
  extraction are later stages, so hold, clock skew and the port budgets
  against the mean clock arrival are not judged yet.
- Only the functional mode was timed here. The shift SDC is not read by the
  flow yet.
- Routability of the column channels is judged by count in the floorplan
  note, not by a global route.
- All SRAM figures rest on the estimated slow view.
