Release 1.5 layout
==================

Release 1.5 lays out the release 1.4 netlist again at the same outline
(2,620 x 1,310 um) and clk period of 10.0 ns, with scenes at every corner
but the typical one. Every run below was built by ``make`` up to the ECO
stage in the project's build folder (run 15d reran the ECO stage alone on
run 15c's finished block), and timed by the flow on its own extraction
unless a sign-off run is named. "Cold" is ``ss_n40C_1v60``, "slow"
``ss_100C_1v60``.

=====  ============================================  ==============================  ==============================
Run    What changed                                  Up to routing                   After the ECO stage
=====  ============================================  ==============================  ==============================
15a    synthesis at the cold corner (67,883 cells),  placed reset path 12.33 ns      stopped at the tree stage
       placement at both slow corners, 12 scenes     (-2.29 ns), 13 slew buffers
       from the tree on, reset trees held after      between the synchronizer and
       slew repair                                   the pin
15b    the synchronizer's output buffers placed      placed reset 8.16 ns; tree      stopped
       beside the pin                                stage: cells +181,000 um2,
                                                     band 74.8%, recovery -2.136 ns
                                                     cold; global route 6,599
                                                     congested gcells
15c    synthesis and placement at the slow corner,   tree stage: slow +0.089 ns;     flow: cold -1.132 ns, hold
       repair at five corners before routing and     routed: slow -0.334 ns; 0       +0.017 ns, 14 limit
       all six in the ECO stage, reset trees left    congested gcells                violations; sign-off: 14 clock
       to repair, clk sized at both slow corners                                     pins over the slew limit cold
15d    ECO stage: tree cells over 0.75 ns at any     as 15c                          flow: cold -1.163 ns, hold
       corner take a faster size                                                     +0.028 ns, 0 limit violations
=====  ============================================  ==============================  ==============================

Run 15d is the release layout (flow of commit ``a513596``).

Cold corner in synthesis and placement
--------------------------------------

Mapped with the cold slow Liberty first, synthesis gave 67,883 cells
(65,039 at the slow corner) and 2,288,870 um2 with the macros (58,000 um2
more) and reported its estimate met with 0.12 ns to spare. Placement with
repair at both slow corners and the tree stage with repair at all twelve
scenes then grew the block to 2,703,855 um2 (2,522,698 in 1.4 after the
tree), the band's density to 74.8% (65.4%), and the first global route left
6,599 congested gcells after repair. The repair at the tree stage resized
41,006 cells for +2.0% area and still ended at -2.135 ns cold, its worst
endpoints behind the held reset tree. Synthesis and placement went back to
the slow corner, and the cold corner joined the repair in the ECO stage.

Core reset tree
---------------

On run 15a the synchronizer's output went first to a buffer that also feeds
the APB side, which the placer had left near that side, and the slew repair
strung 13 buffers between the synchronizer and the test-mode multiplexer at
the pin (4.0 ns of the 10.3 ns placed path at slow). The placement stage
now moves the synchronizer's output buffers beside the pin with it, and the
placed path fell to 8.16 ns (15b, worst scene) and 7.09 ns (15c, slow).

Held from timing repair after its slew repair, the tree as built read 13.76
ns from the clock edge to the farthest clear at slow and 16.01 ns cold after
the tree stage (recovery -0.328 and -2.136 ns at 10.0 ns). Timing repair
shortened the 1.4 tree to +0.847 ns at slow, so it keeps doing so; on run
15c the tree stage read +0.801 ns at slow.

Clock tree by corner
--------------------

Register spread of clk in ns from the clock report (limit 0.6 ns), on the
placed tree (estimates), the routed block before the ECO stage and after
it:

====================  ===========  ========  ========  =========  ===========
Corner                1.4 after    15c tree  15c       15c after  15d after
                      ECO                    routed    ECO        ECO
====================  ===========  ========  ========  =========  ===========
ss_100C_1v60          0.515        0.464     0.815     0.782      0.983
ss_n40C_1v60          0.780        0.695     1.094     0.686      1.153
ss_100C_1v60_rcmin    0.483        0.382     0.684     0.663      0.827
ff_n40C_1v95          0.224        0.195     0.267     0.287      0.381
ff_100C_1v95          0.228        0.196     0.261     0.317      0.388
ff_n40C_1v95_rcmax    0.280        0.233     0.324     0.358      0.483
====================  ===========  ========  ========  =========  ===========

Macro pins stay within 0.5 ns of the register mean at every corner after
the ECO stage (worst -0.474 ns on 15c and -0.440 ns on 15d at slow); the
routed 15c block before the ECO stage had -0.532 ns at slow. The spread
fails the report's limit at the three slow corners on the release layout.

Sizing the routed tree at both slow corners at once took the cold spread of
run 15c from 1.094 to 0.686 ns, but the slow corner only from 0.815 to
0.782 ns, where the same sizing at one corner had reached 0.515 ns on
release 1.4. That left 14 leaf inputs behind slowed branches over the 1.0
ns slew limit cold. Run 15d gives every cell above the leaves that is over
the tree's 0.75 ns bound at any corner a faster size after the balance (75
cells), which clears the slew limit and widens the spread by 0.2 to 0.5 ns,
since those cells stand in early branches that the balance had slowed. The
edge step before the balance, so that the balance can slow other cells
within the same bound, is not tried yet. The delay cells that slow the
ungated groups (51 of them) gain more delay cold than the wire-long
branches, which is the cause at the root.

Wire estimates by RC corner
---------------------------

Worst func setup (slow corners) and hold (fast corners) slack on the flow's
own timing, after the global route's repair and after detailed routing, in
ns:

======================  =============  =================  ===============
Scene                   Global route   Routed             1.4 (global,
                        after repair   (flow extraction)  routed)
======================  =============  =================  ===============
slow, setup             -0.069         -0.334             +0.392, -0.738
slow_rcmin, setup       +0.191         +0.467
fast, hold              +0.150         +0.121             +0.138, +0.098
hot, hold               +0.151         +0.136
fast_rcmax, hold        +0.150         +0.091
======================  =============  =================  ===============

After the ECO stage the flow's own extraction against sign-off's, on run
15d (100 MHz), in ns:

======================  ===============  ========
Scene                   Flow             Sign-off
======================  ===============  ========
slow, setup             +0.156           +0.291
cold, setup             -1.163           -0.995
slow_rcmin, setup       +0.387           +0.453
fast, hold              +0.053           +0.051
hot, hold               +0.069           +0.068
fast_rcmax, hold        +0.028           +0.028
======================  ===============  ========

The flow reads setup 0.07 to 0.17 ns low at every slow corner, as release 1.4
found at ss, and hold within 2 ps at the three fast corners.

At max RC the routed setup is within 0.27 ns of its estimate (1.13 ns on
1.4, one ``mixing_unit`` path). At min RC the estimate is 0.28 ns low on
setup, and hold moves by 0.015 to 0.059 ns.

Failing endpoints at ss_n40C_1v60
---------------------------------

The release layout at 10.0 ns, func, on sign-off's cold parasitics
(``scripts/endpoint_table.tcl``, setup and recovery together; sign-off counts
763 setup and 128 recovery endpoints):

.. code-block:: text

   889 failing endpoints of build/flow15d/8_eco.odb at func_cold, clock tree built: 1, parasitics: build/rec15/s100/parasitics/ss_n40C_1v60.spef
   endpoint unit                      from                                count    worst  worst path
   u_mixing_unit                      u_mixing_unit                          97   -0.996  u_mixing_unit.a_q[27]$_DFF_P_/Q -> u_mixing_unit.scaled_2_q[16]$_DFF_P_/D
   u_sequencer                        u_return_path                           3   -0.851  u_return_path.ring_q[24]$_DFF_PP0_/Q -> u_sequencer.above_q$_DFF_PP0_/D
   u_cordic                           u_cordic                              127   -0.838  u_cordic.x_q[24]$_DFFE_PP_/Q -> u_cordic.align_y_q[0]$_DFFE_PP_/D
   u_sequencer                        u_sequencer                            43   -0.774  u_sequencer.kernel_q[228]$_DFFE_PP0P_/Q -> u_sequencer.next_q[179]$_DFF_P_/D
   g_lane[*].u_pe                     u_core_reset                           39   -0.673  u_core_reset.stage2_q$_DFF_PN0_/Q -> g_lane[0].u_pe.op_q[22]$_DFF_PP0_/RESET_B
   g_lane[*].u_pe.u_fma               g_lane[*].u_pe.u_fma                  386   -0.619  g_lane[0].u_pe.u_fma.b_q[7]$_DFF_P_/Q -> g_lane[0].u_pe.u_fma.rows_q[2][29]$_DFF_P_/D
   u_track_buffer                     u_core_reset                           84   -0.507  u_core_reset.stage2_q$_DFF_PN0_/Q -> u_track_buffer.track_data_o[15]$_DFFE_PP0P_/RESET_B
   g_lane[*].u_bank                   u_core_reset                            3   -0.468  u_core_reset.stage2_q$_DFF_PN0_/Q -> g_lane[2].u_bank.south_channel_en_q$_DFF_PP0_/RESET_B
   u_detection_buffer                 u_track_buffer                         98   -0.403  u_track_buffer.free_o[1]$_DFF_PP0_/Q -> u_detection_buffer.data_o[4]$_DFFE_PP0P_/D
   u_track_buffer                     u_track_buffer                          1   -0.346  u_track_buffer.stored_q[1]$_DFF_PP0_/Q -> u_track_buffer.track_data_o[13]$_DFFE_PP0P_/D
   u_sequencer                        u_track_buffer                          3   -0.339  u_track_buffer.free_o[1]$_DFF_PP0_/Q -> u_sequencer.track_q[1]$_DFFE_PP0P_/D
   u_track_buffer                     port track_ready                        1   -0.186  track_ready -> u_track_buffer.track_data_o[58]$_DFFE_PP0P_/D
   u_track_buffer                     u_config_crossing                       1   -0.066  u_config_crossing.cfg_o[1]$_DFF_PP0_/Q -> u_track_buffer.track_data_o[113]$_DFFE_PP0P_/D
   g_lane[*].u_pe.u_fma               u_core_reset                            3   -0.027  u_core_reset.stage2_q$_DFF_PN0_/Q -> g_lane[0].u_pe.u_fma.valid_q[3]$_DFFE_PP0P_/RESET_B
   total 889 endpoints in 14 groups

Against the 1.4 block (runs/trial_15.rst) the sequencer gained 0.49 ns and
``track_ready`` 0.36 ns (27 endpoints to 1), the multiply-add 0.11 ns, and
``mixing_unit`` and ``cordic`` stayed within 0.03 ns. The return path into
the sequencer and the track buffer's free count into the detection buffer
got worse (-0.383 to -0.851 ns, and 98 new endpoints at -0.403 ns). At
80 MHz every one of these paths has 1.5 ns or more.
