Release 1.0
===========

Release 1.0 is commit ``b8bf981``. ``make signoff`` ran once from a clean
clone of that commit, with an empty build folder (41 min 54 s, sign-off on
eight cores), and exited 0. It rebuilt synthesis, the unit and top-level
testbenches, the layout to the ECO stage, the GDS and the hand-off views,
ran the project's checks of the routed block (four-state reset run,
floorplan check, scan flush and equivalence of the routed netlist, all
passed), the sign-off command, the hand-off checks and the register paths.
The layout equals the one of commit ``9c0a3de``: the ECO stage ended on the
same slacks and the record check compared every figure with
``runs/signoff.csv``.

The sign-off command printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        45 of 45 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 1693 s
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS dulcimer_imm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checks after it::

    HANDOFF-SDC PASS func ss_100C_1v60
    HANDOFF-SDC PASS func ff_n40C_1v95
    HANDOFF-SDC PASS shift ss_100C_1v60
    HANDOFF-SDC PASS shift ff_n40C_1v95
    HANDOFF-MODEL PASS slow: 668 figures of 334 ports within 5.0% or 0.05 ns, 2 reset ports as clocked recovery/removal
    HANDOFF-MODEL PASS fast: 668 figures of 334 ports within 5.0% or 0.05 ns, 2 reset ports as clocked recovery/removal
    ABSTRACT 1125 items, 0 failed, abstract 94071 bytes
    REGISTER setup ss_100C_1v60: g_lane[1].u_pe.u_fma.carry_q[0]$_DFF_P_/Q -> g_lane[1].u_pe.u_fma.magnitude_q[73]$_DFF_P_/D slack +0.974 ns
    REGISTER hold ff_n40C_1v95: g_lane[3].u_bank.wb1_data_q[4]$_DFF_P_/Q -> g_lane[3].u_pe.registers_q[28][2]$_DFFE_PP_/SCD slack +0.126 ns

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - Outline
     - 2,620 x 1,310 um, 3,432,200 um2
   * - Setup, func, ss / tt / ff (ns)
     - +0.997 / +3.512 / +4.558
   * - Setup, shift, ss (ns)
     - +15.834
   * - Hold, ff / ss (ns)
     - +0.127 / +0.502
   * - Cells, synthesized
     - 63,843
   * - Cell area, routed (um2)
     - 991,946
   * - DRC, LVS, antenna
     - 0, clean, 0
   * - IR drop, VDD
     - 0.384%
   * - Power, workload at tt (mW)
     - 186.8
   * - Scan of 32 tracks (cycles)
     - 69,953

.. list-table:: Hand-off views (build/handoff)
   :header-rows: 1

   * - View
     - Size (bytes)
   * - ``dulcimer_imm.gds``
     - 162,585,526
   * - ``dulcimer_imm.lef``
     - 94,071
   * - ``dulcimer_imm.v``
     - 17,103,798
   * - ``dulcimer_imm_slow.lib``, ``dulcimer_imm_fast.lib``
     - 806,627 and 951,635
   * - ``dulcimer_imm_slow.spef``, ``dulcimer_imm_fast.spef``
     - 197,040,352 and 184,888,555
   * - ``func.sdc``, ``shift.sdc``
     - 6,950 and 6,455
   * - ``dulcimer_imm_pins.csv``
     - 24,839
   * - ``dulcimer_imm_scan_chains.txt``
     - 759,491

With nothing pending, ``signoff run --release`` then ran on the same build
(release bars, eight cores) and printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1595 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dulcimer_imm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report marks the run as a release, with no check left out. The figures
equal those of the README. Nothing generated is committed.
