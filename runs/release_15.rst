Release 1.5 sign-off
====================

Release 1.5 is the function of release 1.4, laid out once with ``clk`` at
10.0 ns (run 15d of the layout record, flow of commit ``a513596``) and
signed off at 80 MHz and 100 MHz at seven corners. The figures of
runs/signoff.csv come from ``--record`` runs of the timing, size,
placement, routing and power groups on run 15d in the project's build
folder (commit ``ff3146f``).

Clean-checkout run
------------------

``make signoff SIGNOFF_CORES=12`` in a fresh clone of commit ``5a99795``
with an empty build folder (129 minutes, exit 0) rebuilt run 15d: the routed DEF is the same file
as the build folder's, byte for byte. The project's checks of the routed
block passed (four-state reset, floorplan check, gating check and its
held-open run, which fails on the stage 3 gates as it must, scan flush,
routed equivalence), and sign-off gave::

    SIGNOFF OPEN dulcimer_imm (not signed off): 29 passed; open: goals;
        not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN dulcimer_imm_100 (not signed off): 28 passed; open: slack, goals;
        not applicable: frozen, rebuilt, levels, faults
    OPEN  slack  103 of 105 items passed
      fail recovery/func/ss_n40C_1v60: -0.66872 ns (at least 0), u_core_reset.stage2_q$_DFF_PN0_/Q to
           g_lane[0].u_pe.op_q[22]$_DFF_PP0_/RESET_B; 128 of 4925 endpoints miss, by 27.09 ns in all
      fail setup/func/ss_n40C_1v60: -0.99516 ns (at least 0), u_mixing_unit.a_q[27]$_DFF_P_/Q to
           u_mixing_unit.scaled_2_q[16]$_DFF_P_/D; 763 of 34422 endpoints miss, by 180.9 ns in all

Record 19 of 19 in both. The open items are the update goal (both) and the
two slack items of the 100 MHz grade at ``ss_n40C_1v60``, listed in
signoff/pending. The hand-off checks then passed at every corner:
the plain SDCs of func at 12.5 ns, func at 10.0 ns and shift at each of the
seven corners (21 checks, setup and hold within 0.019 ns of sign-off, each
SPEF's wire capacitance within 0.001 pF of sign-off's), the seven timing
models (668 figures of 334 ports each, within 5% or 0.05 ns), the abstract
(1,125 items) and the register paths (setup at ``ss_100C_1v60`` +2.791 and
``ss_n40C_1v60`` +1.505 ns at 80 MHz, hold +0.051, +0.068 and +0.028 ns at
the three fast corners).

An earlier clean-checkout run of commit ``6abfb75`` rebuilt the same layout
and stopped after 44 minutes at the rule of the placed tree's clock report,
which under the build's shell flags (``-e``) ended at the report's failing
exit before writing its log. Commit ``5a99795`` keeps the status in the
log.

Figures by check
----------------

(100 MHz, then 80 MHz where they differ.)

- Setup WNS, func: ``ss_100C_1v60`` +0.291 (+2.768), ``ss_n40C_1v60``
  -0.995 (+1.505), ``ss_100C_1v60_rcmin`` +0.453 (+2.953), tt +2.164
  (+4.664), ``ff_n40C_1v95`` +2.886 (+5.386), ``ff_100C_1v95`` +2.864
  (+5.364), ``ff_n40C_1v95_rcmax`` +2.817 (+5.317). TNS -180.9 ns at 100 MHz
  at ``ss_n40C_1v60``, 0 everywhere else. Shift +16.177 ns or more.
- Hold WNS, both modes and grades: +0.320, +0.246, +0.389, +0.125, +0.051,
  +0.068 and +0.028 ns in the same order (lane 0 multiply-add ``sum_q[0]``
  to ``magnitude_q[11]``); removal +0.680 ns or more.
- Recovery: +0.876 ns at ``ss_100C_1v60``, -0.669 ns at ``ss_n40C_1v60``
  (+3.376 and +1.831 ns at 80 MHz).
- Clocks: register pin slew at tt 131.9 ps; port registers within 0.370 ns
  of the mean at ``ss_n40C_1v60`` (limit 0.5).
- Electrical: no pin over a limit at any corner.
- Power at tt on the workload window: 119.82 mW at 10.0 ns (clock 18.44,
  sequential 22.41, combinational 13.79, macro 65.19), 108.75 mW at 12.5 ns
  (14.81, 17.94, 11.03, 64.97). IR drop 0.244% and 0.232%.
- DRC 0 markers, LVS clean, 0 antenna nets, 0 routing violations; wire
  5.629 m; cell area 1,016,743 um2.
- Coverage 97.15% of lines and 95.02% of branches, mutants 27 of 30 and 19
  of 20, gate-level simulation 24 of 24 (the RTL of release 1.4).

Clock report
------------

The run ends with the clock report of the placed tree and of the routed
block, which fail their register spread of 0.6 ns (layout record, Clock tree
by corner)::

    CLOCK clk slow register spread     FAIL  0.983 ns against 0.600
    CLOCK clk cold register spread     FAIL  1.153 ns against 0.600
    CLOCK clk slow_rcmin register spread FAIL  0.827 ns against 0.600
    CLOCK report: 3 checks failed
