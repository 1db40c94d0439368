Release 1.3 sign-off
====================

Release 1.3 is the folded 1.2.1 function with the APB reset fix and clock
gating by use. Its figures come from the sign-off run ``so_13`` of the
layout of commit ``a5bf8d1``, whose ECO stage evens out the routed clock
trees (``signoff run -j 4 signoff/dulcimer_imm.toml --record`` on main's
build folder), which wrote runs/signoff.csv::

    SIGNOFF OPEN dulcimer_imm (not signed off): 28 passed; open: goals;
    not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_scan_cycles=61377 synth_cells=63318 cell_area_um2=9.7716e+05
             wire_length_um=5.1239e+06 power_mw=108.95 setup_slack_ns=0.64392
             hold_slack_ns=0.091205

The only open item is the update goal (signoff/pending); the power goal
(160 mW) is met. Before it, the run ``so_x3`` of the layout of ``92f3a74``
gave SIGNOFF OPEN with 27 passed (its lock check N/A in a folder away from
the locked files), 110.82 mW, setup +0.726 ns and hold +0.106 ns.

Figures of ``so_13`` by check:

- Setup WNS, func: ss +0.644 ns (``track_ready`` to
  ``u_track_buffer.track_data_o[64]``), tt +3.353, ff +4.481; shift: ss
  +13.656 (recovery from ``rst_n``; setup +20.450), tt +21.089, ff +23.975.
  TNS 0 in every mode and corner.
- Hold WNS, func and shift: ss +0.334 ns (``g_lane[1].u_bank.north_pad_data_q[2]``
  into its SRAM's din0), tt +0.182, ff +0.091 (scan path from lane 3's
  multiply-add ``rows_q[2][38]`` to a lane register's SCD). TNS 0.
- Recovery and removal: ss +1.207 / +0.611 ns, ff removal +0.221 ns.
- Clock: port register skew 0.152 ns on clk (limit 0.5), 0.184 ns on pclk
  (limit 1.2); clock slew at tt 126.6 ps (limit 150); mean clk arrival at
  ss 5.218 ns.
- Electrical: no pin over a slew, capacitance or fanout limit (worst slew at
  ss 0.918 ns against 1).
- Power at tt on the workload window: 108.95 mW (clock 15.82, sequential
  17.74, combinational 10.43, macro 64.97 with the limits' 8 mW a SRAM).
- IR drop 0.234% on VDD, 0.233% on VSS (estimate; limit 3%).
- DRC 0 (236 rules), LVS clean (252,201 instances, 88,927 nets), antenna 0
  nets, router 0 violations, 0 opens and 0 shorts; wire 5.124 m.
- Coverage 97.1% of lines and 94.9% of branches; mutants 28 of 30 and 19 of
  20 (one set aside).

Read from the same run's files outside the command: the clock gates' enable
checks (the GATE pins of the 259 gates, func mode, sign-off's parasitics and
constraints, one corner a session) are worst +3.528 ns for setup at ss
(``u_track_buffer.u_output_gate``) and +0.244 ns for hold at ff (lane 1's
south SRAM write port gate). ``make register-paths`` on the hand-off views
gives the worst register-to-register setup at ss +0.951 ns
(``g_lane[2].u_pe.u_fma.magnitude_q[13]`` to ``exponent_5_q[10]``) and hold
at ff +0.084 ns (the scan path above). The hand-off checks passed: the
plain SDCs within 0.047 ns of sign-off (limit 0.25), both timing models
(668 figures each within 5% or 50 ps), the abstract (1,125 items).

Clean-checkout runs
-------------------

- Commit ``00dbf84``: ``make signoff`` from a fresh clone with an empty
  build built the block, the unit benches, testbench, model tests, flow,
  equivalence and early sign-off, the hand-off views, the four-state reset
  check, the routed floorplan check (pass, 44.0% starting utilization, 78
  spare clusters, farthest register 143 um) and the gating check (GATING
  PASS, and HELD-OPEN PASS on stage 3 held open), then stopped at the scan
  chain check::

      FAIL chain 0: first stage u_core_reset.stage1_q$_DFF_PN0_ is followed by
           u_core_reset.stage2_q$_DFF_PN0_, not its second stage
      SCAN CHAINS FAIL (1 faults)

  Hold repair had put a buffer (``hold18972``) between the two stages, which
  sit side by side but on different clock leaves. A repair buffer also sat
  between the stages of ``u_idle_sync``, which the crossing note did not yet
  list as a first stage. Its flow was identical to that of ``92f3a74`` stage
  for stage (same slacks at every stage).
- Commit ``7290f19`` marks each synchronizer's inner net dont_touch after
  stitching. Its layout (built in a trial folder) passes the chain check
  with 8 first stages, with a tree of 11 to 15 levels (4.44 to 4.77 ns at
  the tree stage) and the flow's ECO at +0.729 ns setup and +0.073 ns hold.
  Its clean-checkout ``make signoff`` (fresh clone, empty build) rebuilt
  the same layout and stopped at the clock report of the ECO database::

      CLOCK clk slow register spread     FAIL  0.754 ns against 0.600
      clk slow registers 14804 latency min 4.379 mean 4.878 max 5.133 spread 0.754
      clk fast registers 14804 latency min 1.599 mean 1.743 max 1.806 spread 0.207

  The tree of ``92f3a74`` spread the same registers over 0.566 ns. The
  tree builder's spread moves with the placement, which the dont_touch nets
  changed; the cause of the wider spread was not looked into. That layout
  has no sign-off run on record.

- Commit ``fabd1ae`` (the layout of ``a5bf8d1`` with its records):
  ``make signoff`` from a fresh clone with an empty build folder took 49
  minutes and rebuilt the same layout (flow ECO +0.563 ns setup, +0.084 ns
  hold; clock report of the ECO database 0.463 ns spread at ss). It passed
  the four-state reset check, the routed floorplan check (44.0%, 78 spare
  clusters, farthest register 143 um), the gating check and its held-open
  run, the scan chain check and the flush of the routed netlist (8 chains, 0
  bits wrong), the equivalence of the routed netlist (EQUIVALENT), then the
  whole sign-off::

      PASS  record       19 of 19 items passed
      SIGNOFF OPEN dulcimer_imm (not signed off): 29 passed; open: goals;
      not applicable: frozen, rebuilt, levels, faults

  with every figure as recorded from ``so_13`` (setup +0.64392 ns, hold
  +0.091205 ns, 108.95 mW), then the hand-off checks (plain SDCs in both
  modes at both corners, both timing models with 668 figures each, the
  abstract with 1,125 items, all PASS) and the register paths (setup +0.951
  ns at ss, hold +0.084 ns at ff). This is release 1.3's clean-checkout
  sign-off record.

CI (``bash .ci/run`` with an empty HOME and a bare environment) passed 12 of
12 on ``00dbf84`` (15 minutes), on ``7290f19`` and on ``fabd1ae`` (9
minutes).
