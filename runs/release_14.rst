Release 1.4 sign-off
====================

Release 1.4 is the function of release 1.3 with the track port and return
path changes, laid out once with ``clk`` at 10.0 ns (run 12 of the layout
record, flow of commit ``b4720c3``) and signed off at 100 MHz and 80 MHz.
Both runs were made on the project's build folder with ``--record`` and
wrote runs/signoff.csv::

    SIGNOFF FAIL dulcimer_imm_100 (not signed off): 27 passed; failed: clocks, goals
    figures: bench_scan_cycles=61377 synth_cells=65031 cell_area_um2=9.7231e+05
             wire_length_um=5.5173e+06 power_mw=118.14 period_ns=10
             setup_slack_ns=0.31548 hold_slack_ns=0.077126
    SIGNOFF FAIL dulcimer_imm (not signed off): 27 passed; failed: clocks; open: goals
    figures: ... power_mw=107.4 period_ns=12.5 setup_slack_ns=2.8148 hold_slack_ns=0.077126

The 100 MHz run started before its update-goal row was added to
signoff/pending, so it reads the goal as failed. The clock failure in both
is the slew at register clock pins at tt::

    fail slew/func/tt_025C_1v80: 176.31 ps (at most 150),
         g_lane[0].u_pe.u_fma.carry_q[70]$_DFF_P_/CLK; 204 of 16918 pins over

Both misses are listed in signoff/pending for both configurations (commit
``a09bcdd``), so the committed files read SIGNOFF OPEN.

Figures by check (100 MHz, then 80 MHz where they differ):

- Setup WNS, func: ss +0.315 ns (+2.815), tt +2.194 (+4.694), ff +2.869
  (+5.369); shift: ss +17.692, TNS 0. The worst 100 MHz paths before the ECO
  stage were the ``track_ready`` port, the core reset recovery and the
  ``rst_n`` bound.
- Hold WNS, func and shift: ss +0.371 ns, tt +0.180, ff +0.077; TNS 0.
- Clock: mean clk arrival 3.688 ns at ss, 1.316 ns at ff; port register skew
  0.160 ns; clock slew at tt 176.3 ps (limit 150, open).
- Electrical: no pin over a slew, capacitance or fanout limit.
- Power at tt on the workload window: 118.14 mW at 10.0 ns (clock 17.58,
  sequential 22.30, combinational 13.07, macro 65.19), 107.40 mW at 12.5 ns
  (14.12, 17.86, 10.46, 64.97).

- Power by unit (``scripts/power_split.py`` on both runs' instance tables, without
  the SRAMs' fixed 64 mW), at 10.0 and 12.5 ns in mW: clock trees and top
  level 22.88 and 18.36, sequencer 6.99 and 5.59, four multiply-adds 15.05 and
  12.03, four PEs with their lane registers 5.04 and 4.03, four banks 1.90 and
  1.53, return path 1.19 and 0.95, cordic 0.57 and 0.45, mixing unit 0.24 and
  0.19, the APB side, crossing, stream buffers and seed unit 0.27 and 0.24;
  54.14 and 43.40 in all.
- IR drop 0.242% at 10.0 ns and 0.230% at 12.5 ns (estimate; limit 3%).
- DRC 0, LVS clean, antenna 0 nets, router 0 violations; wire 5.517 m;
  cell area 972,310 um2.
- Coverage 97.15% of lines and 95.02% of branches; mutants 27 of 30 and 19
  of 20; gate-level simulation 24 of 24.

Clean-checkout run
------------------

``make signoff`` of commit ``a09bcdd`` in a fresh clone with an empty build
folder (82 minutes) rebuilt the layout with the same figures as run 12
(ECO setup +0.055 ns, hold +0.070 ns; clock report 3.619 ns mean, 0.530 ns
spread), passed the project's checks of the routed block and gave::

    SIGNOFF OPEN dulcimer_imm (not signed off): 28 passed; open: clocks, goals
    SIGNOFF OPEN dulcimer_imm_100 (not signed off): 28 passed; open: clocks, goals

with the record check 19 of 19 in each. It then failed the hand-off SDC
check of the 80 MHz functional SDC at ss::

    HANDOFF-SDC func  ss_100C_1v60 setup    2.556 ns, sign-off    2.815, difference 0.260 (at most 0.250) FAIL

A change of the reference pin's choice was tried on the same build and
chose the same pin (``g_lane[2].u_pe.u_fma.sum_q[57]``, within 0.001 ns of
the mean at both corners), so the pin is not the cause. It was reverted.
The cause was not found, the hand-off checks, abstract check and register
paths of release 1.4 were not completed, and they stay open.
