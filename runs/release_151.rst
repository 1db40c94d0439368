Release 1.5.1
=============

Release 1.5.1 corrects the constant-turn prediction for turns of 256 rad or
more, lays the block out again and signs it off at 80 MHz and 100 MHz at the
seven corners of release 1.5. Ports, registers, cycle counts, outline, pins
and memories are those of release 1.5, and ``scan_out`` now reads 0 while
``test_mode`` is low.

The fault
---------

With a scan interval of 20 s, two detections that give CT a turn rate of
about -1.0 rad/s and a coast word 15 scans later (``dt`` = 300 s), the
program sent ``theta = w dt`` of -302.5 rad (0xC3973BA8) to the cordic's
rotation, which returns NaN for an angle of 256 rad or more (arithmetic
note, CORDIC). CT's S then failed its pivots, the next mixing carried the
NaN into CV and CA, and the track stayed lost until it was initialised
again (third record 0x7FC00000 in every word of beats 0 and 2, status
0x0A03104A; fourth record status 0x0B03384A).

Commit ``536618a`` takes ``n twopi_hi`` and ``n twopi_lo`` off ``theta`` on
the PEs, with ``n`` the nearest integer to ``w (dt / 2 pi)``, before the
rotation, and uses ``c = 1`` and ``s = 0`` from 2^24 rad, where FP32 steps of
``theta`` are 2 rad (algorithm note, Prediction). ``check_arith`` holds the
reduction and rotation to 4e-7 of the cosine and sine of the FP32 ``theta``
(2.1e-7 over 20,000 turns up to 2^24 rad). The list placement of the new
program takes 1,881 slots. Nine idle slots at its end pad it to 1,890, so
that the update keeps its 1,916 cycles, as the specification holds the
cycle counts of a release; without them an update would take 1,907 cycles.

The testbench run ``ct_turns`` (commit ``71877de``) plays the zero-turn
case of release 1.5 on track 3, then the sequence above on track 10 and a
settled 0.5 rad/s turn with a 600 s coast (300 rad) and a 4e7 s scan
(beyond 2^24 rad) on track 12. The wide turns first went in as a run of
their own (``697273e``), which the sign-off command refused as a thirteenth
run. On the program of release 1.5 the run fails::

    ERROR: tb/dulcimer_imm_tb.sv:120: ct_turns: record 10 beat 0 (step 85):
           expected c2af9a14c294f85ac5881160446e5ef6 seen 7fc000007fc000007fc000007fc00000
    BENCH FAIL (20 errors, stopped)

and the model tests fail four checks (records 2, 3 and 28 to 32 of the wide
turns' 33 are not finite). On the new program both pass. The two-detection track differs
from the float model by 27 m on its third record, because FP32 cancellation
in its first update (a word 200 s after the initialisation) leaves CT's
turn rate at -1.00822 against -1.00924 rad/s, which 300 s turns into 27 m.
Restarted from the program's banks before each record, the float model
agrees within the scenario tolerances.

Layout
------

The new program changes only the sequencer's program constants, but the
netlist changed enough for placement to differ, and the layout was built
again from synthesis at the outline, floorplan and clock period of release
1.5. Each run below was built by ``make`` or by the stage scripts in a build
folder of its own and timed by the flow on its own extraction, unless a
sign-off run is named. "Slow" is ``ss_100C_1v60``, "cold" ``ss_n40C_1v60``,
at 10.0 ns.

=====  ====================================  ==============================  ==============================
Run    What changed                          Up to routing                   After the ECO stage
=====  ====================================  ==============================  ==============================
16a    the new program (``536618a``), flow   tree stage: recovery +0.464     flow: slow -0.733, cold -2.090,
       of release 1.5                        slow; routed: recovery -0.665   4 limit violations after 5
                                             slow                            rounds; sign-off below
16b    repeaters on reset tree branches      tree stage +0.486; routed       not run
       over 400 um (trial from 16a's scan    recovery +0.192 slow
       database)
16c    as 16b, tree held from timing         tree stage +0.238; routed       not run
       repair (trial)                        recovery -0.656 slow
16d    ``scan_out`` through an AND with      tree stage +0.218; routed       flow: slow +0.064, cold -1.238,
       ``test_mode``, branch repeaters,      recovery -0.296 slow, worst     hold +0.004 (fast_rcmax), 0
       eight ECO rounds (``95f9095``)        -0.616 (mixing unit)            limit violations from round 5
16e    ECO: hold repaired up to 0.03 ns,     as 16d                          flow: slow +0.004, cold -1.212, hold +0.094, 0 limit violations after 5 rounds
       rounds end once setup gains nothing
       (``eb08c1c``)
=====  ====================================  ==============================  ==============================

Run 16e is the release layout.

Run 16a, timed by sign-off (timing group only) at both grades::

    fail recovery/func/ss_100C_1v60: -0.69851 ns, u_core_reset.stage2_q to g_lane[0].u_pe.op_q[57]/RESET_B
    fail recovery/func/ss_100C_1v60_rcmin: -0.12362 ns
    fail recovery/func/ss_n40C_1v60: -2.0393 ns, 152 of 4925 endpoints
    fail setup/func/ss_n40C_1v60: -1.3941 ns, 440 of 34419 endpoints
    fail slew/func/ss_n40C_1v60: 2 pins over; worst load_slew40088/A 1.155 ns (at most 1)

The 80 MHz grade passed every slack item and failed the same slew item. The
four-state reset check of its routed netlist failed on every sample with
``scan_out xxxx0xx0``, because six of the eight chains end on flops without
reset.

Core reset tree. At the tree stage of run 16a the tree as built missed
recovery by 2.48 ns at slow, and the stage's timing repair took 193 of its
511 buffers out and left chains in which the tree's top buffer came last
(levels 3, 5, 7, 7, 5, 5, 1 along the worst path), which routing slowed by
another 1.1 ns. With repeaters on every branch longer than 400 um, the tree
as built no longer leads the repair's list (worst endpoint a data path at
-1.568 ns), and the same scan database routed with recovery +0.192 ns at
slow (16b). Held from timing repair the tree routed at -0.656 ns (16c), so
the repair stays. On the release netlist the repair still rebuilds part of
the tree, but the ECO stage closes recovery at slow.

Hold. Run 16d's ECO stage ended at hold +0.004 ns at
``ff_n40C_1v95_rcmax`` on its own extraction, and its recorded sign-off run
read -0.013 ns there (4 endpoints, ``g_lane[1].u_pe.u_fma.rows_q[1][13]`` to
``g_lane[2].u_pe.g_register[19].value_q[20]/SCD``, both modes), which fails
both grades. The stage repaired hold only below 0; run 16e repairs it up to
0.03 ns. Rounds 5 to 8 of 16d moved cold setup from -1.235 to -1.238 ns with
nothing else to repair, so a failing setup alone no longer starts a round
once the last one gained under 0.01 ns.

Clean-checkout run
------------------

``make signoff SIGNOFF_CORES=12`` in a fresh clone with an empty build
folder (122 minutes, exit 0), made at commit ``eb08c1c`` and fast-forwarded
to ``e5e14fc`` (records, open items and picture only) before its sign-off
stage, rebuilt run 16e: its DEF and netlist have the same SHA-256 as those
of the build folder that the records came from. The project's checks
passed: the four-state reset check of the routed netlist (257 ms), the
floorplan check of the routed database, the clock gating check and its
held-open run on the RTL (which fails on the stage 3 gates as it must), the
scan flush of the routed netlist (eight chains, 0 bits wrong) and the
routed equivalence (EQUIVALENT). Sign-off gave::

    SIGNOFF OPEN dulcimer_imm (not signed off): 29 passed; open: goals;
        not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN dulcimer_imm_100 (not signed off): 28 passed; open: slack, goals;
        not applicable: frozen, rebuilt, levels, faults
    OPEN  slack        103 of 105 items passed
      fail recovery/func/ss_n40C_1v60: -1.1076 ns (at least 0), u_core_reset.stage2_q$_DFF_PN0_/Q to
           g_lane[3].u_pe.op_q[10]$_DFF_PP0_/RESET_B; 217 of 4925 endpoints miss, by 86.63 ns in all
      fail setup/func/ss_n40C_1v60: -1.101 ns (at least 0), u_mixing_unit.offset_b_4_q[3]$_DFF_P_/Q to
           u_mixing_unit.slope_5_q[20]$_DFF_P_/D; 511 of 34419 endpoints miss, by 186.2 ns in all

Record 19 of 19 in both; coverage 97.88% of lines and 95.88% of branches,
mutants 27 of 30 and 19 of 20, gate-level runs 24 of 24; DRC 0 markers,
LVS clean, 0 antenna nets, IR 0.232% (80 MHz) and 0.244% (100 MHz). The
hand-off checks then passed at every corner: the plain SDCs of func at 12.5
ns, func at 10.0 ns and shift at each of the seven corners (21 checks,
within 0.005 ns of sign-off, each SPEF's wire capacitance equal to
sign-off's), the seven timing models (652 figures of 326 ports each; the
scan outputs are constant in functional mode now), the abstract (1,125
items) and the register paths (80 MHz setup +2.731 ns at ``ss_100C_1v60``
and +1.392 ns at ``ss_n40C_1v60``, hold +0.089, +0.108 and +0.088 ns at the
three fast corners). The run ends with the clock report::

    CLOCK clk cold register spread     FAIL  0.803 ns against 0.600      (placed tree)
    CLOCK clk slow register spread     FAIL  0.723 ns against 0.600      (routed block)
    CLOCK clk cold register spread     FAIL  0.817 ns against 0.600      (routed block)

``ss_100C_1v60_rcmin`` reads 0.578 ns and the fast corners 0.283 to 0.354
ns on the routed block; macros lie within 0.445 ns of the register mean.

Two earlier clean-checkout runs were stopped: one of ``95f9095`` after its
flow (its bench had thirteen runs, which sign-off refuses), and one of
``71877de`` in its ECO stage, once run 16d's recorded hold miss was known.

Figures by check
----------------

From the ``--record`` runs of the timing, size, placement, routing and power
groups on run 16e in a build folder of its own (commit ``eb08c1c``), 100 MHz
then 80 MHz where they differ; the clean-checkout run gave the same
figures.

- Setup WNS, func: ``ss_100C_1v60`` +0.155 (+2.525), ``ss_n40C_1v60``
  -1.101 (+1.399), ``ss_100C_1v60_rcmin`` +0.482 (+2.982), tt +2.280
  (+4.748), ``ff_n40C_1v95`` +2.943 (+5.443), ``ff_100C_1v95`` +2.943
  (+5.443), ``ff_n40C_1v95_rcmax`` +2.898 (+5.379). TNS -186.2 ns at 100 MHz
  at ``ss_n40C_1v60`` (511 endpoints), 0 everywhere else. Shift +18.344 ns
  or more.
- Hold WNS, both modes and grades: +0.402, +0.350, +0.408, +0.196, +0.089,
  +0.108 and +0.088 ns in the same order (``u_sequencer.ring_q[14][12]`` to
  ``ring_q[15][12]`` at ``ff_n40C_1v95_rcmax``).
- Recovery: +0.404 ns at ``ss_100C_1v60``, -1.108 ns at ``ss_n40C_1v60``
  (217 clears), +1.144 ns at ``ss_100C_1v60_rcmin`` (+2.904, +1.392 and
  +3.644 ns at 80 MHz); removal +0.698 ns or more.
- Clocks: register pin slew at tt 131.0 ps; port registers within 0.309 ns
  of the mean at ``ss_n40C_1v60`` (limit 0.5).
- Electrical: no pin over a limit at any corner (worst slew 0.948 ns at
  ``ss_n40C_1v60``).
- Power at tt on the workload window: 118.58 mW at 10.0 ns, 107.76 mW at
  12.5 ns.
- Cell area 994,807 um2 (release 1.5: 1,016,743), wire 5.565 m, 65,104
  cells after synthesis.

What was not checked
--------------------

- Runs 16b and 16c stopped at the finish stage, and sign-off timed run 16a
  with its timing group only.
- The records of run 16e come from a build folder in which the ECO stage was
  run again by its stage script on run 16d's finished block after the ECO
  change; the clean-checkout run built the same DEF and netlist (the same
  SHA-256) from scratch.
