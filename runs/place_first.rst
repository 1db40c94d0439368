First placement of the full block
=================================

We placed the netlist of the first synthesis (53,774 cells, 15,024
registers, 641,900 um2 of standard cells) with ``make place gpl
check-floorplan picture``. The four layout stages, the CI stop after global
placement and the floorplan check took 56 s of wall time on 8 threads. The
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

Results at 2,580 x 1,290 um
---------------------------

==================================  ====================================
Figure                              Value
==================================  ====================================
Worst setup slack                   +0.899 ns (target at placement: -0.625 ns or better)
Total negative slack                0
Worst setup slack, CI stop (gpl)    +0.370 ns
Worst hold slack, ideal clocks      0.00 ns (no violation)
Starting utilization                41.8% (736,000 um2 over 1,760,400 um2)
Cells after placement               60,250 plus 23,033 taps, 768,300 um2
Band density                        50.1%, worst bin 56.5%, 1 of 415 bins above 56%
West region density                 50.9%, worst bin 55.1%, none above 56%
Scan chains                         7 of 1,851 or 1,852 flops on clk, 2,066 on pclk
Repair after global placement       362 buffers, 145 cells resized (199 slew, 149 load faults)
==================================  ====================================

The density map is ``build/flow/4_place_density.txt``. The column channels
and the east channel stay empty under their soft blockages, and the street
and south channel hold the bank datapath and some spill from the band. The
picture, without the supply straps, is ``runs/place_first.png`` (taken from
``build/flow/4_place.png`` at 1,000 pixels in eight colours).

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

Worst paths
-----------

The worst 20 setup paths all lie in the FMA of the PEs, the CORDIC, the
mixing unit and the track buffer, between +0.899 and +1.215 ns:

=========================================================  ===============================================  =========
Start                                                      End                                              Slack (ns)
=========================================================  ===============================================  =========
``g_lane[2].u_pe.u_fma.a_q[23]``                           ``rows_q[2][46]``                                +0.899
``track_ready``                                            ``u_track_buffer.track_data_o[90]``              +0.908
``g_lane[2].u_pe.u_fma.magnitude_q[10]``                   ``exponent_5_q[8]``                              +0.924
``u_cordic.count_q[0]``                                    ``u_cordic.y_reg[30]``                           +1.041
``u_mixing_unit.fraction_3_q[12]``                         ``u_mixing_unit.square_4_q[9]``                  +1.058
``g_lane[0].u_pe.u_fma.magnitude_q[42]``                   ``exponent_5_q[10]``                             +1.106
=========================================================  ===============================================  =========

The worst path is the FMA's partial-product stage: a chain of eight full
adders (0.71 to 1.16 ns each at the slow corner) into the row select, which
a 26-load buffer tree spreads over the next rows::

    0.636   0.636 v  g_lane[2].u_pe.u_fma.a_q[23]$_DFF_P_/Q (sdfxtp_2)
    1.161   5.716 ^  g_lane[2].u_pe.u_fma._06402_/SUM (fa_2)
    0.498   9.368 v  load_slew7768/X (buf_6), 26 loads
            10.731   arrival at rows_q[2][46]/D
            11.630   required (0.4 ns uncertainty, 0.470 ns setup)
             0.899   slack

The ``track_ready`` path starts 5.6 ns into the cycle by its port budget and
fans out to the 128 data registers of the output stage. The SRAM read into
the capture flops in the street has 3.34 ns of slack (estimated, since the
slow SRAM view is the typical one scaled).

Checks
------

The floorplan check passed all eight items on the CI stop and on the placed
database. The equivalence checker proved the netlist of the CI stop
(``build/flow/4_gpl.v``, scan stitched) equal to the RTL with ``scan_en``
held at 0 and the scan outputs left out, in 37 s. The early sign-off on
``build/flow/4_gpl.def`` passed lock, placement (taps), constrained,
exceptions and sdc.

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
