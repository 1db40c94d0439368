Release 1.4 sign-off
====================

Release 1.4 is the function of release 1.3 with the track port and return
path changes, laid out once with ``clk`` at 10.0 ns (run 13 of the layout
record, flow of commit ``d9363aa``) and signed off at 100 MHz and 80 MHz.
Both runs were made on the project's build folder with ``--record`` and
wrote runs/signoff.csv (commit ``70f6896``)::

    SIGNOFF OPEN dulcimer_imm_100 (not signed off): 28 passed; open: goals;
        not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_scan_cycles=61377 synth_cells=65031 cell_area_um2=9.7438e+05
             wire_length_um=5.5221e+06 power_mw=118.41 period_ns=10
             setup_slack_ns=0.3139 hold_slack_ns=0.022978
    SIGNOFF OPEN dulcimer_imm (not signed off): 28 passed; open: goals;
        not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=107.62 period_ns=12.5 setup_slack_ns=2.8139 hold_slack_ns=0.022978

The one open item in each is the update goal (61,377 cycles for a 32-track
scan against 28,225), listed in signoff/pending with its cause.

Figures by check (100 MHz, then 80 MHz where they differ):

- Setup WNS, func: ss +0.314 ns (+2.814), tt +2.198 (+4.698), ff +2.871
  (+5.371); shift: ss +17.683, tt +23.301, ff +24.304; no failing endpoint
  in either grade, so TNS is 0.
- Worst paths at ss, func: register to register ``u_sequencer.i_q[1]`` to
  ``u_sequencer.next_q[170]`` +0.314 ns (+2.814); input port
  ``track_ready`` to ``u_track_buffer.free_o[2]`` +0.453 ns (+2.953);
  output port ``scan_out[5]`` +1.469 ns (+2.968); core reset recovery,
  ``u_core_reset.stage2_q`` to ``g_lane[3].u_bank.transport_valid_q``,
  +0.847 ns (+3.347); removal +1.045 ns.
- Hold WNS, func and shift: ss +0.312 ns, tt +0.099, ff +0.023 (lane 1
  multiply-add ``special_value_3_q[15]`` to ``special_value_4_q[15]``); TNS
  0. Run 12 read +0.077 ns at ff.
- Clock: mean clk arrival 3.682 ns at ss, 2.017 at tt, 1.316 at ff; port
  register skew 0.152 ns; clock slew at register pins at tt 144.7 ps
  (limit 150; ``g_lane[1].u_pe.u_fma.exponent_4_q[6]``).
- Electrical: no pin over a slew, capacitance or fanout limit.
- Power at tt on the workload window: 118.41 mW at 10.0 ns (clock 17.85,
  sequential 22.30, combinational 13.07, macro 65.19), 107.62 mW at 12.5 ns
  (14.34, 17.86, 10.46, 64.97).
- Power by unit (``scripts/power_split.py`` on both runs' instance tables,
  without the SRAMs' fixed 64 mW), at 10.0 and 12.5 ns in mW: clock trees
  and top level 23.15 and 18.58, sequencer 6.99 and 5.59, four multiply-adds
  15.06 and 12.03, four PEs with their lane registers 5.04 and 4.03, four
  banks 1.90 and 1.53, return path 1.19 and 0.95, cordic 0.57 and 0.45,
  mixing unit 0.24 and 0.19, the APB side, crossing, stream buffers and seed
  unit 0.27 and 0.27; 54.41 and 43.62 in all.
- IR drop 0.242% at 10.0 ns and 0.231% at 12.5 ns (estimate; limit 3%).
- DRC 0, LVS clean, antenna 0 nets, router 0 violations; wire 5.522 m;
  cell area 974,377 um2.
- Coverage 97.15% of lines and 95.02% of branches; mutants 27 of 30 and 19
  of 20; gate-level simulation 24 of 24.

Clean-checkout runs
-------------------

- Commit ``a09bcdd`` (run 12's layout): ``make signoff`` in a fresh clone
  with an empty build folder (82 minutes) rebuilt run 12, passed the
  project's checks of the routed block and gave SIGNOFF OPEN for both
  configurations (28 passed each, record 19 of 19, open: the clock pin
  slew and the update goal). It then failed the hand-off SDC check of the
  80 MHz functional SDC at ss::

      HANDOFF-SDC func  ss_100C_1v60 setup    2.556 ns, sign-off    2.815, difference 0.260 (at most 0.250) FAIL

  The cause was the hand-off SPEF, not the SDC: timed with the sign-off
  run's own parasitics, the same netlist and plain SDC read 2.8155 ns. The
  layout tool's extraction, with the same rules file, gave signal nets a
  total capacitance about 12% above the sign-off extraction's (median over
  89,241 nets) and clock nets up to 16% below it. The hand-off SPEF is now
  extracted as sign-off extracts it (``flow/handoff_spef.tcl``, commit
  ``9a774fc``); on that build the check then read 2.815 against 2.815.

- Commit ``70f6896`` (run 13's layout with its records): ``make signoff``
  in a fresh clone with an empty build folder took 99 minutes and rebuilt
  the same layout (flow ECO +0.063 ns setup, +0.021 ns hold, 136 leaves
  given faster cells; clock report of the ECO database 3.613 ns mean and
  0.515 ns spread at ss). It passed the four-state reset check, the routed
  floorplan check (44.0% utilization at the floorplan, 45.9% at freeze; 76
  spare clusters with 760 gates and 84 flops, farthest register 129 um from
  a cluster, limit 150), the gating check and its held-open run (which
  fails on the held stage gate of all four lanes and nothing else, as it
  must), the scan chain check and the flush of the routed netlist (8
  chains, 0 bits wrong) and the equivalence of the routed netlist
  (EQUIVALENT), then both sign-offs::

      SIGNOFF OPEN dulcimer_imm (not signed off): 29 passed; open: goals;
          not applicable: frozen, rebuilt, levels, faults
      SIGNOFF OPEN dulcimer_imm_100 (not signed off): 29 passed; open: goals;
          not applicable: frozen, rebuilt, levels, faults

  with the record check 19 of 19 in each and the same figures as the
  recorded runs (setup +2.814 and +0.314 ns, hold +0.023 ns, 107.62 and
  118.41 mW, clock slew 144.7 ps). The hand-off checks then passed::

      HANDOFF-SDC func  ss_100C_1v60 setup    2.814 ns, sign-off    2.814, difference 0.000 (at most 0.250) PASS
      HANDOFF-SDC func  ss_100C_1v60 setup    0.314 ns, sign-off    0.314, difference 0.000 (at most 0.200) PASS
      HANDOFF-SDC shift ss_100C_1v60 setup   17.683 ns, sign-off   17.683, difference 0.000 (at most 0.250) PASS
      HANDOFF-MODEL PASS slow: 668 figures of 334 ports within 5.0% or 0.05 ns, 2 reset ports as clocked recovery/removal
      HANDOFF-MODEL PASS fast: 668 figures of 334 ports within 5.0% or 0.05 ns, 2 reset ports as clocked recovery/removal
      ABSTRACT 1125 items, 0 failed, abstract 93064 bytes

  (every SDC at both corners, setup and hold, differs by 0.000 ns), and the
  register paths, at 80 and then 100 MHz::

      REGISTER setup ss_100C_1v60: u_sequencer.i_q[1] -> u_sequencer.next_q[170] slack +2.814 ns (16918 flops)
      REGISTER setup ss_100C_1v60: u_sequencer.i_q[1] -> u_sequencer.next_q[170] slack +0.314 ns (16918 flops)
      REGISTER hold ff_n40C_1v95: g_lane[1].u_pe.u_fma.special_value_3_q[15] -> special_value_4_q[15] slack +0.023 ns (16918 flops)
