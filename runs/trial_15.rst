Trial at seven corners
======================

Before any change for release 1.5 we timed the release 1.4 routed block (the
layout of the clean-checkout run of 70f6896) at the seven corners of the
locked limits, with sign-off's timing group under both configurations
(``--only timing``, its own output folder each, 12.6 minutes each with six
cores, run side by side). SRAM paths are timed on the estimated views of
every corner. ``scripts/endpoint_table.tcl`` then listed the failing
endpoints of func at ``ss_n40C_1v60`` at 10.0 ns on the same database with
sign-off's cold parasitics, and ``scripts/endpoint_table.py`` grouped them.

The 80 MHz configuration meets every slack at every corner and fails only
the slew limit at the cold slow corner. The 100 MHz configuration also fails
setup and the core reset's recovery there. Hold is met everywhere.

Sign-off figures (slack in ns):

=======================  =========  =========  =========  ==========  =========
Corner                   func 10.0  func 12.5  shift      hold        recovery
                                                                      (10.0)
=======================  =========  =========  =========  ==========  =========
ss_100C_1v60             +0.314     +2.814     +17.683    +0.312      +0.847
ss_n40C_1v60             -1.260     +1.240     +15.883    +0.101      -0.632
ss_100C_1v60_rcmin       +0.520     +3.020     +18.744    +0.299      +1.514
tt_025C_1v80             +2.198     +4.698     +23.301    +0.099
ff_n40C_1v95             +2.871     +5.371     +24.304    +0.023
ff_100C_1v95             +2.875     +5.375     +24.273    +0.035
ff_n40C_1v95_rcmax       +2.840     +5.340     +24.296    +0.022
=======================  =========  =========  =========  ==========  =========

Hold is the same in both modes and both grades, since every minimum delay is
0.0 ns. Both configurations report at ``ss_n40C_1v60``:

.. code-block:: text

   fail slew/func/ss_n40C_1v60: 561 pins over; worst load_slew24580/A 1.241 ns (at most 1), load_slew18671/X 1.241 ns (at most 1)
   fail recovery/func/ss_n40C_1v60: -0.63165 ns (at least 0), u_core_reset.stage2_q$_DFF_PN0_/Q to g_lane[1].u_bank.south_channel_en_q$_DFF_PP0_/RESET_B; 136 of 4925 endpoints miss, by 27.03 ns in all
   fail setup/func/ss_n40C_1v60: -1.2603 ns (at least 0), u_sequencer.kernel_q[232]$_DFFE_PP0P_/Q to u_sequencer.next_q[171]$_DFF_P_/D; 659 of 34423 endpoints miss, by 191 ns in all

(the last two under ``dulcimer_imm_100`` alone). Failing endpoints at
``ss_n40C_1v60``, 10.0 ns, setup and recovery together:

.. code-block:: text

   820 failing endpoints of build/flow14/8_eco.odb at func_cold, clock tree built: 1, parasitics: build/trial15/t100/parasitics/ss_n40C_1v60.spef
   endpoint unit                      from                                count    worst  worst path
   u_sequencer                        u_sequencer                            71   -1.262  u_sequencer.kernel_q[232]$_DFFE_PP0P_/Q -> u_sequencer.next_q[171]$_DFF_P_/D
   u_mixing_unit                      u_mixing_unit                         108   -1.002  u_mixing_unit.slope_5_q[5]$_DFF_P_/Q -> u_mixing_unit.total_6_q[37]$_DFF_P_/D
   u_cordic                           u_cordic                              153   -0.806  u_cordic.x_q[30]$_DFFE_PP_/Q -> u_cordic.align_y_q[0]$_DFFE_PP_/D
   u_track_buffer                     u_sequencer                             8   -0.787  u_sequencer.beat_q[0]$_DFFE_PP0P_/Q -> u_track_buffer.track_data_o[77]$_DFFE_PP0P_/D
   g_lane[*].u_pe.u_fma               g_lane[*].u_pe.u_fma                  283   -0.728  g_lane[1].u_pe.u_fma.shift_q[4]$_DFF_P_/Q -> g_lane[1].u_pe.u_fma.carry_q[0]$_DFF_P_/D
   g_lane[*].u_bank                   u_core_reset                           10   -0.633  u_core_reset.stage2_q$_DFF_PN0_/Q -> g_lane[1].u_bank.south_channel_en_q$_DFF_PP0_/RESET_B
   u_track_buffer                     u_track_buffer                          5   -0.619  u_track_buffer.stored_q[1]$_DFF_PP0_/Q -> u_track_buffer.track_data_o[13]$_DFFE_PP0P_/D
   u_track_buffer                     port track_ready                       27   -0.548  track_ready -> u_track_buffer.track_data_o[88]$_DFFE_PP0P_/D
   u_config_crossing                  u_core_reset                           10   -0.498  u_core_reset.stage2_q$_DFF_PN0_/Q -> u_config_crossing.cfg_o[814]$_DFF_PP1_/SET_B
   u_track_buffer                     u_core_reset                           92   -0.436  u_core_reset.stage2_q$_DFF_PN0_/Q -> u_track_buffer.track_data_o[93]$_DFFE_PP0P_/RESET_B
   u_sequencer                        u_return_path                           1   -0.383  u_return_path.ring_q[23]$_DFF_PP0_/Q -> u_sequencer.abs_below_q$_DFF_PP0_/D
   u_detection_buffer                 u_core_reset                            7   -0.325  u_core_reset.stage2_q$_DFF_PN0_/Q -> u_detection_buffer.spare_data_q[18]$_DFFE_PP0P_/RESET_B
   g_lane[*].u_pe.u_fma               g_lane[*].u_pe                          7   -0.233  g_lane[2].u_pe.op_q[62]$_DFF_PP0_/Q -> g_lane[2].u_pe.u_fma.c_q[15]$_DFF_P_/D
   u_sequencer                        u_core_reset                           11   -0.186  u_core_reset.stage2_q$_DFF_PN0_/Q -> u_sequencer.fields_q[6][29]$_DFFE_PP0P_/RESET_B
   u_detection_buffer                 port detection_data[*]                  3   -0.181  detection_data[27] -> u_detection_buffer.data_o[27]$_DFFE_PP0P_/D
   g_lane[*].u_pe                     u_core_reset                            6   -0.140  u_core_reset.stage2_q$_DFF_PN0_/Q -> g_lane[0].u_pe.east_o[12]$_DFF_PP0_/RESET_B
   u_sequencer                        u_track_buffer                         17   -0.110  u_track_buffer.free_o[0]$_DFF_PP1_/Q -> u_sequencer.det_q[4]$_DFFE_PP_/DE
   u_detection_buffer                 port detection_valid                    1   -0.007  detection_valid -> u_detection_buffer.data_o[15]$_DFFE_PP0P_/D
   total 820 endpoints in 18 groups

The worst recovery path shows why the reset tree fails. From the
synchronizer it runs through the test-mode multiplexer, three slew buffers,
and then 23 cells of ``buf_2`` to ``buf_16`` tree buffers and slew buffers,
level 5 buffers driving level 5 buffers. The tree had been built with 8
levels below one trunk repeater, and timing repair after the clock tree
stage had taken out its trunk and upper levels and restrung the rest. Its
clock pin sees the edge at 4.454 ns and the farthest clear at 14.440 ns.

.. code-block:: text

       1   40.4237    0.4469    1.0889    3.8538 ^ clk_group_34/X (sky130_fd_sc_hd__clkdlybuf4s25_2)
                    0.1310    0.0015    4.4539 ^ u_core_reset.stage2_q$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
       2    6.2159    0.1292    0.7260    5.1800 ^ u_core_reset.stage2_q$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
       1    9.4371    0.0956    0.3300    5.5099 ^ _3901_/X (sky130_fd_sc_hd__mux2_4)
       6   90.0270    0.2358    0.3404    6.5878 ^ reset_buffer_0_5_13/X (sky130_fd_sc_hd__buf_12)
      11  163.2133    0.3543    0.5152    7.5188 ^ reset_buffer_0_5_233/X (sky130_fd_sc_hd__buf_16)
       3   19.8635    0.2149    0.3565   10.2719 ^ reset_buffer_0_3_534/X (sky130_fd_sc_hd__buf_2)
                    0.1654    0.0026   14.4401 ^ g_lane[1].u_bank.south_channel_en_q$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                                       -0.6317   slack (VIOLATED)

The SRAM's estimated views at the two new corners take the typical tables
scaled by 1.9527 (``ss_n40C_1v60``) and 0.6622 (``ff_100C_1v95``). Wire
totals over the 89,243 extracted nets of this block give the ratios of the
RC corners to max RC that the flow's estimates now take (``scripts/rc_ratio.py``,
written to ``flow/wire_rc_corners.tcl``):

=======  ==============  ============
RC       Resistance      Capacitance
=======  ==============  ============
max      11.538 Mohm     1,232.5 pF
nominal  x0.8629         x0.9065
min      x0.7661         x0.7933
=======  ==============  ============

The script was seen to fail on a cut-off SPEF (29,234 nets against the
reference's 89,243) and on one without nets.
