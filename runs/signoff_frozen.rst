Sign-off at the frozen outline
==============================

``make signoff`` at commit ``9c0a3de`` rebuilt the block at 2,620 x 1,310 um
in a clean build folder (37 min 57 s, sign-off on six cores). The flow gave
the same slacks as run C of the floorplan record. The project's own checks
of the routed block passed: the four-state reset run, the floorplan check on
the routed database, the scan flush of the routed netlist and its
equivalence with the RTL. The sign-off command then failed on two checks::

    FAIL  ir           power.sources: ['met5', 2758.0, 32.64] lies on no wire of VDD
    FAIL  record       15 of 19 items passed
            fail core_area_um2: 3.387e+06, recorded as 3.7635e+06 (within 7.53e+04)
            fail die_area_um2: 3.4322e+06, recorded as 3.8088e+06 (within 7.62e+04)
            fail setup_slack_ns: 0.99658, recorded as 0.29836 (within 0.25)
            fail wire_length_um: 5.054e+06, recorded as 5.2623e+06 (within 1.05e+05)

Both came from files written for the 2,760 um die. The drop analysis was
fed at the strap ends of that die, so ``scripts/power_sources.tcl`` listed
the points of the new one (94 on VDD, 96 on VSS) for the sign-off
configuration (commit ``074dae1``). The drop analysis alone then passed on
the same layout::

    PASS  ir           2 of 2 items passed, 351 s
            drop/VDD 0.38411 % (at most 3), 6.91 mV at clkbuf_leaf_78__3703_ (1348.26, 1215.84)
            drop/VSS 0.38056 % (at most 3), 6.85 mV at clkbuf_2_1_0_clk (1168.86, 903.04)

The recorded figures were renewed from the same layout by a run with
``--record`` of the checks that give them (runs/signoff.csv). Every other
check passed in the first run::

    PASS  design       14 of 14      PASS  slack        45 of 45
    PASS  size         2 of 2        PASS  routing      6 of 6
    PASS  bench        16 of 16      PASS  constrained  19 of 19
    PASS  structure    7 of 7        PASS  clocks       16 of 16
    PASS  grid         7 of 7        PASS  exceptions   3 of 3
    PASS  placement    4 of 4        PASS  sdc          21 of 21
    PASS  equiv        6 of 6        PASS  gatesim      24 of 24
    PASS  crossings    7 of 7        PASS  power        4 of 4
    PASS  antenna      1 of 1        PASS  mutants      2 of 2
    PASS  coverage     3 of 3        PASS  lvs          10 of 10
    PASS  macros       7 of 7        PASS  rtl          7 of 7
    PASS  parasitics   3 of 3        PASS  drc          3 of 3
    PASS  electrical   19 of 19      PASS  goals        5 of 5
    PASS  corners      12 of 12

The lock check read N/A in this run, because the build ran in a checkout
without the locked copy beside it. The release run compares it.

.. list-table:: Figures against the first sign-off (2,760 x 1,380 um)
   :header-rows: 1

   * - Figure
     - 2,760 x 1,380
     - 2,620 x 1,310
   * - Die area (um2)
     - 3,808,800
     - 3,432,200
   * - Setup, func, ss / tt / ff (ns)
     - +0.298 / +3.450 / +4.559
     - +0.997 / +3.512 / +4.558
   * - Setup, shift, ss (ns)
     - +20.276
     - +15.834
   * - Hold, ff / ss / tt (ns)
     - +0.125 / +0.480 / +0.230
     - +0.127 / +0.502 / +0.237
   * - Cell area (um2)
     - 987,277
     - 991,946
   * - Wire length (m)
     - 5.26
     - 5.05
   * - IR drop VDD / VSS
     - 0.363% / 0.354%
     - 0.384% / 0.381%
   * - Power (mW)
     - 184.9
     - 186.8
   * - DRC, LVS, antenna
     - 0, clean, 0
     - 0, clean, 0

The worst setup path at ss_100C_1v60 runs from ``track_ready`` to
``u_track_buffer.track_data_o[85]`` (+0.997 ns), and the worst hold path at
ff_n40C_1v95 from ``u_config_crossing.snapshot_q[262]`` to
``u_apb_registers.working_o[337]`` (+0.127 ns). On the hand-off views
(``make register-paths``) the worst register-to-register setup path at
ss_100C_1v60 runs from ``g_lane[1].u_pe.u_fma.carry_q[0]`` to
``g_lane[1].u_pe.u_fma.magnitude_q[73]`` (+0.974 ns) and the worst
register-to-register hold path at ff_n40C_1v95 from
``g_lane[3].u_bank.wb1_data_q[4]`` to the scan input of
``g_lane[3].u_pe.registers_q[28][2]`` (+0.126 ns).
