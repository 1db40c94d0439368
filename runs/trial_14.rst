Trial at 10.0 ns
================

Before any change for the 100 MHz grade we timed the release 1.3 routed block
at 10.0 ns and ran the unchanged RTL through synthesis and the 1.3 flow with
every target at 10.0 ns. ``scripts/endpoint_table.tcl`` lists the failing
setup endpoints of one scene (func at ss) and ``scripts/endpoint_table.py``
groups them by the endpoint's unit and the unit or port the path starts from.
The specification's trial table is taken from these lists.

The 1.3 block fails in every arithmetic unit by about 1.5 ns, since its flow
stopped at 12.5 ns. Synthesized at 10.0 ns (synthesis reported its own
estimate met with 0.05 ns to spare, 64,919 cells) and repaired after the tree,
the units are within 0.4 ns, and the misses that remain are the ``rst_n``
bound, the track port and the return path into the sequencer. The placed
trial's clock tree was 16 to 17 levels deep with about 6 ns of insertion.
Routed without the ECO stage, ``mixing_unit`` and ``cordic`` fall further
behind their estimates (-1.055 and -0.580 ns).

Release 1.3 routed block (a5bf8d1), final database and slow extraction:

.. code-block:: text

   2117 failing endpoints of build/flow13/8_eco.odb at func_slow, clock tree built: 1, parasitics: build/flow13/8_eco_slow.spef
   endpoint unit                      from                                count    worst  worst path
   u_track_buffer                     port track_ready                      424   -1.929  track_ready -> u_track_buffer.track_data_o[64]$_DFFE_PP0P_/D
   g_lane[*].u_pe.u_fma               g_lane[*].u_pe.u_fma                 1043   -1.550  g_lane[2].u_pe.u_fma.magnitude_q[13]$_DFF_P_/Q -> g_lane[2].u_pe.u_fma.exponent_5_q[10]$_DFF_P_/D
   u_sequencer                        u_sequencer                            80   -1.545  u_sequencer.kernel_q[224]$_DFFE_PP0P_/Q -> u_sequencer.next_q[151]$_DFF_P_/D
   u_mixing_unit                      u_mixing_unit                         139   -1.486  u_mixing_unit.a_q[27]$_DFF_P_/Q -> u_mixing_unit.scaled_2_q[26]$_DFF_P_/D
   port track_data[*]                 u_track_buffer                          3   -1.472  u_track_buffer.track_data_o[90]$_DFFE_PP0P_/Q -> track_data[90]
   u_cordic                           u_cordic                              233   -1.439  u_cordic.count_q[0]$_DFFE_PP0P_/Q -> u_cordic.normal_q[38]$_DFFE_PP_/D
   g_lane[*].u_bank                   u_core_reset                           10   -1.433  u_core_reset.stage2_q$_DFF_PN0_/Q -> g_lane[2].u_bank.south_channel_en_q$_DFF_PP0_/RESET_B
   u_sequencer                        u_return_path                           3   -1.347  u_return_path.stage_q[3][23]$_DFF_PP0_/Q -> u_sequencer.below_q$_DFF_PP0_/D
   g_lane[*].u_pe                     u_core_reset                           85   -0.696  u_core_reset.stage2_q$_DFF_PN0_/Q -> g_lane[3].u_pe.op_q[57]$_DFF_PP0_/RESET_B
   u_track_buffer                     u_core_reset                           38   -0.678  u_core_reset.stage2_q$_DFF_PN0_/Q -> u_track_buffer.track_data_o[55]$_DFFE_PP0P_/RESET_B
   u_detection_buffer                 port detection_valid                   53   -0.412  detection_valid -> u_detection_buffer.data_o[54]$_DFFE_PP0P_/D
   top                                port rst_n                              1   -0.294  rst_n -> _3923_/A1
   u_config_crossing                  port rst_n                              1   -0.188  rst_n -> u_config_crossing.u_core_state_sync._02_/A1
   u_return_path                      u_core_reset                            2   -0.046  u_core_reset.stage2_q$_DFF_PN0_/Q -> u_return_path.stage_q[3][10]$_DFF_PP0_/RESET_B
   g_lane[*].u_pe.u_fma               g_lane[*].u_pe                          2   -0.020  g_lane[1].u_pe.op_q[62]$_DFF_PP0_/Q -> g_lane[1].u_pe.u_fma.c_q[18]$_DFF_P_/D
   total 2117 endpoints in 15 groups

Unchanged RTL, synthesized at 10.0 ns and placed, before the tree (ideal clocks):

.. code-block:: text

   138 failing endpoints of build/flow/4_place.odb at func_slow, clock tree built: 0, parasitics: placement estimate
   endpoint unit                      from                                count    worst  worst path
   u_sequencer                        u_return_path                           3   -1.254  u_return_path.stage_q[3][0]$_DFF_PP0_/Q -> u_sequencer.above_q$_DFF_PP0_/D
   u_track_buffer                     port track_ready                      120   -0.615  track_ready -> u_track_buffer.track_data_o[53]$_DFFE_PP0P_/D
   u_mixing_unit                      u_mixing_unit                          15   -0.216  u_mixing_unit.offset_b_4_q[2]$_DFF_P_/Q -> u_mixing_unit.slope_5_q[8]$_DFF_P_/D
   total 138 endpoints in 3 groups

The same after the tree and its repair, on placement estimates:

.. code-block:: text

   487 failing endpoints of build/flow/5_cts.odb at func_slow, clock tree built: 1, parasitics: placement estimate
   endpoint unit                      from                                count    worst  worst path
   u_config_crossing                  port rst_n                              1   -1.459  rst_n -> u_config_crossing.u_core_state_sync._02_/A1
   top                                port rst_n                              1   -1.209  rst_n -> _3964_/A1
   u_core_reset                       port rst_n                              2   -0.811  rst_n -> u_core_reset.stage1_q$_DFF_PN0_/RESET_B
   u_track_buffer                     port track_ready                      449   -0.444  track_ready -> u_track_buffer.track_data_o[93]$_DFFE_PP0P_/D
   u_mixing_unit                      u_mixing_unit                          18   -0.366  u_mixing_unit.a_q[27]$_DFF_P_/Q -> u_mixing_unit.scaled_2_q[18]$_DFF_P_/D
   u_sequencer                        u_return_path                           1   -0.152  u_return_path.stage_q[3][0]$_DFF_PP0_/Q -> u_sequencer.above_q$_DFF_PP0_/D
   u_cordic                           u_cordic                               13   -0.105  u_cordic.op_q[1]$_DFFE_PP_/Q -> u_cordic.y_reg[36]$_DFFE_PP_/D
   g_lane[*].u_pe.u_fma               g_lane[*].u_pe.u_fma                    2   -0.076  g_lane[3].u_pe.u_fma.magnitude_q[4]$_DFF_P_/Q -> g_lane[3].u_pe.u_fma.exponent_5_q[9]$_DFF_P_/D
   total 487 endpoints in 8 groups

The same routed and extracted, without the ECO stage (``6_route``; its global
route estimate read func setup -4.626 ns, routed -1.878 ns):

.. code-block:: text

   647 failing endpoints of build/flow/6_route.odb at func_slow, clock tree built: 1, parasitics: build/flow/6_route_slow.spef
   endpoint unit                      from                                count    worst  worst path
   u_config_crossing                  port rst_n                              1   -1.878  rst_n -> u_config_crossing.u_core_state_sync._02_/A1
   top                                port rst_n                              1   -1.601  rst_n -> _3964_/A1
   u_core_reset                       port rst_n                              2   -1.204  rst_n -> u_core_reset.stage1_q$_DFF_PN0_/RESET_B
   u_mixing_unit                      u_mixing_unit                          40   -1.055  u_mixing_unit.offset_b_4_q[3]$_DFF_P_/Q -> u_mixing_unit.slope_5_q[20]$_DFF_P_/D
   u_track_buffer                     port track_ready                      531   -0.827  track_ready -> u_track_buffer.track_data_o[100]$_DFFE_PP0P_/D
   u_cordic                           u_cordic                               41   -0.580  u_cordic.count_q[2]$_DFFE_PP0P_/Q -> u_cordic.y_reg[36]$_DFFE_PP_/D
   u_sequencer                        u_return_path                           3   -0.529  u_return_path.stage_q[3][27]$_DFF_PP0_/Q -> u_sequencer.above_q$_DFF_PP0_/D
   u_detection_buffer                 port detection_valid                   27   -0.254  detection_valid -> u_detection_buffer.data_o[12]$_DFFE_PP0P_/D
   u_detection_buffer                 port detection_data[*]                  1   -0.099  detection_data[2] -> u_detection_buffer.data_o[2]$_DFFE_PP0P_/D
   total 647 endpoints in 9 groups

The lists were made with the sign-off SDCs at ``CLK_PERIOD=10.0``. The
sign-off timing group on the 1.3 block under the 100 MHz configuration read
func setup -1.856 ns at ss (restatement record). The script was seen to fail
on a list line of two fields.
