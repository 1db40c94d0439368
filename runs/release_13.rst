Release 1.3 sign-off
====================

Release 1.3 is the folded 1.2.1 function with the APB reset fix and clock
gating by use. Its figures come from the sign-off run ``so_x3`` of the
layout of commit ``92f3a74`` (``signoff run -j 4 signoff/dulcimer_imm.toml
--record``, in a folder of its own), which wrote runs/signoff.csv::

    SIGNOFF OPEN dulcimer_imm (not signed off): 27 passed; open: goals;
    not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: bench_scan_cycles=61377 synth_cells=63318 cell_area_um2=9.8335e+05
             wire_length_um=5.1171e+06 power_mw=110.82 setup_slack_ns=0.72643
             hold_slack_ns=0.10589

The lock check reads N/A in that folder, which is not beside the locked
files; ``signoff lock`` on main passes. The only open item is the update
goal (signoff/pending); the power goal (160 mW) is met.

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

CI (``bash .ci/run`` with an empty HOME and a bare environment) passed 12 of
12 on ``00dbf84`` (15 minutes) and on ``7290f19``.
