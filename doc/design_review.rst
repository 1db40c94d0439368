Design review
=============

The block plan was reviewed before design work by reading it against the
requirements, along three lines: ordinary operation, limits with errors and
mode changes, and the budgets. A second reading of the plan added cases S1 to
S5, and a reading of the first signed-off layout added R12 to R17. The plan
of release 1.1 was read once before its change, with the released program
counted by its own generator (R18 to R22), and once more with its bound and
levers worked out (R23 to R28). Reading the bound against the block plan's
rule for the levers added R29. The plan of release 1.2 and its metal-only
change added R33 to R38, its own reading before design work the rows
R39 to R44, and the change's sign-off runs R45. The plan of release 1.3
(clock gating by use, with the 1.2.1 change folded into the RTL) was read
against the requirements and the released sources, working budget, reset,
scan and area cases through it (R46 to R50), and once more by a reader given
only the requirements and the committed plan, who worked budget, hazard,
timing, scan and verification cases through it (R51 to R56). The plan of the 100 MHz grade was
read against the requirements and the released records (R57 to R61), and once more, as the
specification states it after the trial at 10.0 ns, by a reader given only the requirements and
that plan, who worked budget, reset, track port, clock tree, sign-off and testbench cases
through it (R62 to R71). The plan of release 1.5 (seven corners) was read against the
requirements and the 1.4 records (R72 to R75), and once more, as the specification states it
after the trial at seven corners, by a reader given only the requirements and that plan, who
worked corner, reset, slew, track port, clock tree, SRAM, power and sign-off cases through it
(R76 to R86). A fault of the constant-turn prediction found on the RTL after
release 1.5 added R87, the case written for it R88, and a reading of the
README against the build's rules R89. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. The status of each test is
kept in the verification plan and in the README, not here.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A CT update needs the turn rate, the S pivots, d2 and log det S at the
       shared units at the west end, and results finishing at PE 3 must reach
       banks 0 to 2. The plan had no path back from the east end of the array.
     - serious
     - A registered return path from the east end to the shared units, to the
       entry of PE 0 and to every bank's writeback. The array and the shared
       units form a ring, and the schedule counts its latency.
     - Testbench run ``workload`` (every beat of a 32-track scan against the
       reference model).
   * - R2
     - csb1 and addr1[1:3] sit on the east face of every macro and addr1[4:7]
       on its outer face. With column 3 flush with the east core edge, eight
       nets of that column have no access.
     - serious
     - A channel on both sides of every column, at least 20 um east of column
       3. Read-address traffic uses the channel east of its column and
       writeback the channel west of it.
     - Floorplan check (channel widths) on the placed and routed runs, and
       the sign-off of the routed block (no open, every macro pin connected,
       LVS clean; record of the first complete sign-off).
   * - R3
     - Writeback to the south row travels about 900 um and to the north row a
       few microns, so a layout-driven schedule gives different cycle counts
       for tracks 0 to 15 and 16 to 31.
     - serious
     - One writeback latency (3 cycles) for both rows, the north row padded.
       The schedule does not depend on the row of a track.
     - Testbench run ``cycles`` (every record's update cycles against the
       reference model, tracks in both rows) and the bank testbench (read
       and writeback latency of both rows).
   * - R4
     - With ``track_ready`` low after beat 2 of a record and no stall path in
       the array, the remaining beats were lost.
     - serious
     - A record starts only when the track buffer has room for all three
       beats.
     - Testbench run ``backpressure`` (1, B-1, B, B+1 and 10,000 cycles at
       every beat position, B = 3).
   * - R5
     - A transition matrix written over several APB cycles could be applied
       half new, a write during a pending request could change the word being
       sampled, and ``presetn`` alone could clear it mid-transfer.
     - serious
     - Working registers, a commit into a held snapshot without reset that is
       stable from request to acknowledge, applied between tracks; a commit
       while pending is refused with ``apb_pslverr``; a generation count in
       every record.
     - Testbench runs ``commit``, ``reset_core`` and ``reset_apb``; the
       crossing testbench (every applied configuration equals one committed
       snapshot).
   * - R6
     - At zero turn rate sin(wT)/w and (1 - cos wT)/w are 0/0, and a pivot
       test ``p <= 0`` does not catch NaN, so the track is lost through mixing.
     - serious
     - Series terms below a fixed abs(wT), pivots tested as ``p > p_min``,
       range clamped before 1/r.
     - Testbench run ``ct_turns`` (w = 0, +-1e-7 rad/s and the switch point
       +-1 ulp); reference model tests of the same cases.
   * - R7
     - A target entering a 0.3 g turn leaves the CV gate first. Coasting the
       whole track keeps probability from moving to CT, and updating CV with
       an 11-sigma innovation corrupts it.
     - serious
     - Each model is gated on its own. An out-of-gate model only predicts and
       takes the likelihood floor, and the track coasts only when all three
       are outside.
     - Testbench run ``turn_gate`` (a turn crossing the CV gate only, and a
       detection outside all gates).
   * - R8
     - The limits hold neither the read latency nor the cell estimate tightly.
     - minor
     - Not adopted as a limit. The cell ceiling stays at 80,000 because
       synthesis settings alone move a count by half. The read latency is
       held by an RTL assertion and the bank testbench, and per-track cycle
       identity by the top-level testbench.
     - Bank testbench; RTL assertion in the operand bank; testbench run
       ``cycles``.
   * - R9
     - At about 10.5 um2 a cell, the 46% rule gives a die of about 2,228 x
       1,114 um, which squeezes the west region to 91% density.
     - serious
     - The outline is derived from the first synthesis, with the shared units
       at the west end of a full-width band and only the APB, crossing,
       reset and detection buffer logic in a narrow west strip.
     - Floorplan note (outline derivation) and the placed runs (table of
       runs): west region at 49.5% in the layout that passed sign-off.
   * - R10
     - Street and channels hold few cells, so band and west region end at 62%
       before and 70 to 76% after the tree, where 74% did not route.
     - serious
     - Street and south channel used for the bank datapath. The bound of 56%
       before the tree set first was amended by R12: the floorplan is judged
       by global-route overflow and sign-off, and the check holds the band
       and the west region at or below 68% after placement.
     - Density map of the placed run, held by the floorplan check in CI. At
       the frozen outline the band placed at 65.0% and the west region at
       60.4%, and global routing left no congested gcell (table of runs).
   * - R11
     - With a 7,000-cell PE, "nearest 40,000 cells" picks N_PE = 3, which
       gives nine macros and breaks the floorplan and the 800-cycle update.
     - serious
     - The size is eight macros and about 40,000 cells together. N_PE stays 4
       unless its count falls outside 30,000 to 50,000 cells.
     - First synthesis, cell count by unit (synthesis record in runs/). It
       gave 53,766 cells, and the signed-off netlist has 63,843; N_PE stays
       4 because 3 and 5 need nine and ten macros (specification, Units).
   * - R12
     - The outline grew after RTL freeze. The freeze gave 2,620 x 1,310 um,
       but the die was grown to 2,760 x 1,380 um (38.1%) to keep the PE
       regions under R10's 56%, a guide and not a requirement.
     - serious
     - The die goes back to 2,620 x 1,310 um, a goal on die_area_um2 in the
       limits, and the floorplan is fitted inside it: the west region's
       width and the column channels from measured region areas and net
       counts (floorplan note, Outline).
     - Floorplan check (outline rule), which fails on the 2,760 x 1,380 um
       layout; sign-off at the frozen outline (README).
   * - R13
     - Both hand-off SDCs source a procedure of the sign-off installation for
       the mean clock arrival, so a parent's timer without it cannot read
       them.
     - serious
     - The hand-off SDCs are written with the arrival resolved into plain
       SDC.
     - Hand-off SDC check: each SDC read in a fresh timer session with only
       the hand-off views, and seen to fail on an SDC that names a missing
       procedure (integration notes).
   * - R14
     - The hand-off LEF is the full layout, 23 MB.
     - moderate
     - An abstract with the signal pins, the met5 supply pins at the strap
       ends and obstructions on li1 to met4 that leave pin access.
     - Abstract check: the LEF read back against the pin file and the routed
       DEF, seen to fail on a moved pin (integration notes).
   * - R15
     - The floorplan check accepted any utilization at or below 46%, and
       passed the 38.1% die.
     - moderate
     - The check holds the die to the frozen outline and the starting
       utilization to 46% within half a point.
     - Floorplan check, which fails on the 2,760 x 1,380 um layout on both
       items (outline and 38.1% utilization).
   * - R16
     - The records named no register-to-register path: the worst setup path
       was a reset maximum delay.
     - moderate
     - The README and each sign-off record name the worst register-to-
       register setup path at ss_100C_1v60 and hold path at ff_n40C_1v95.
     - ``scripts/register_paths.py`` on the sign-off run's timing reports;
       README targets table.
   * - R17
     - A track update takes 2,184 cycles against the architecture's figure of
       about 800, and the 512-word reference shares the program, so it shows
       identity and not the planned rate.
     - deferred
     - Taken after release 1.0 as its own change, since it touches the
       program and possibly the lane registers, inside the frozen outline.
     - Testbench run ``cycles`` gives the figure; listed as open in the
       README. Release 1.1 takes it up (R18 to R28): 2,043 cycles, with the
       target of 880 open.
   * - R18
     - The plan bounded the update by operations / 4, but every lane
       executes the instruction of its slot. Of the 2,158 slots of release
       1.0, 1,365 issue an instruction, 476 of them copies and ring moves,
       and even 4,036 lane operations / 4 = 1,009 exceed the 854 slots that
       880 cycles leave.
     - serious
     - The bound is the largest of issue slots, lane operations / 4 and
       the critical path, by phase, for the released program and for each
       lever. The levers include taking copies off the issue path.
     - ``model/bound.py`` (``make bound``); specification, Update bound.
   * - R19
     - A rounded FP32 accumulate loop of one or two cycles does not fit
       12.5 ns at ss: the multiply-add's add, normalisation and rounding
       already fill four stages, and its worst register path has +0.974 ns.
     - serious
     - No rounded short loop. An unrounded wide accumulator would be
       modelled bit for bit and timed by trial synthesis first. Release 1.1
       builds no new loop, because the bound shows the update waiting on
       issue slots and not on accumulate latency.
     - Specification, Update bound (the latency levers place no shorter
       program); the release 1.1 layout's multiply-add paths.
   * - R20
     - The chains through the shared units, the ring and the flag tests
       take most of the budget: about 350 slots of record start and finish,
       and per model the vectoring, the seeds and their Newton steps, the
       logarithm, the tests and the ring loops. CT alone takes 855 slots at
       these latencies, and with two windows CA and CV run one after the
       other.
     - serious
     - The levers include selects for test-then-condition, refined seeds
       and a shorter loop to lane 0. The target stands, and three attempts
       that miss it release the best figure with the target open.
     - Specification, Update bound (critical path by phase, attempts);
       testbench run ``cycles``.
   * - R21
     - The area band was worked from the rounded 45.8%. At 854,800 /
       1,861,267 = 45.93% the band is 846,900 to 865,500 um2 of cells
       (-7,900 to +10,700 um2), the configuration snapshot frees at least
       26,600 um2 and a third register window costs at least 53,800 um2.
     - serious
     - The plan states the corrected band and keeps two windows.
     - Floorplan check on the release 1.1 netlist (46% within half a
       point).
   * - R22
     - A two-cycle loop takes one term every two slots, and the scan target
       had no derivation.
     - minor
     - The scan takes 32 (U + 2) + 1 cycles, so 880 cycles give 28,225.
     - Sign-off goal ``bench_scan_cycles`` at most 28,225.
   * - R23
     - The new program is synthesized into the sequencer's table, 753
       kernels of which 701 differ from release 1.0. The plan had no
       synthesis, area check or sign-off for this change after freeze, and
       equivalence with the frozen netlist cannot apply to it.
     - serious
     - The change is listed under changes after freeze with its evidence:
       the same beats in every case without update counts, the area
       difference inside the band, the layout at the frozen outline and a
       whole sign-off run.
     - Synthesis cell report, floorplan check and the release 1.1 sign-off
       record in runs/.
   * - R24
     - The schedule note kept the release 1.0 counts and the old step rule,
       and said that 80,000 cycles allow 2,400 a record, where 32 (U + 2) +
       1 gives 2,497.
     - minor
     - The note gives the committed order and its counts, and 2,497.
     - ``make schedule-check``; testbench run ``cycles`` (S + 26).
   * - R25
     - The plan's closing argument did not follow from its own figures:
       per-lane issue alone leaves 1,009 lane operations / 4, the 969-slot
       path needs a window per model, and the bound counts this program's
       kernels, so it says nothing of every program.
     - minor
     - The plan lists the four conditions with their figures and limits the
       claim to this program on this array. No program-independent bound was
       derived.
     - ``model/bound.py --free-copies --windows 3``: issue slots 894, lane
       operations / 4 754.2, path 969.
   * - R26
     - The latency levers were placed under the default order only. With a
       searched order (seed 1) the faster flag tests and mixing unit gave
       2,006 slots and the faster cordic 2,020, against 2,023.
     - minor
     - Every latency lever is placed under a searched order too. With seed
       3 they give 2,019 and 2,049 against 2,017, within the search's own
       spread, so neither is built.
     - ``model/search_order.py`` with the lever options; specification,
       Update bound.
   * - R27
     - The rule that a flag is not tested again before its readers was held
       by the placer alone. A second range-clamp test placed between the CA
       test and its reader passed every check of the executor.
     - moderate
     - The executor refuses a gate or ``SMALL`` test that replaces a test no
       kernel condition has read yet.
     - Model test: a second test of a flag before its readers is refused.
   * - R28
     - The model tests never ran 11 of the 39 conditioned kernels (the
       closed-form turn terms and the range clamp), so the executor's timing
       rules were not checked on those arms after the order changed.
     - minor
     - Two records take them: a turn of 3 rad/s over 15 scans and a target
       0.36 m from the sensor. A check requires every conditioned kernel to
       run in some record.
     - Model test: every conditioned kernel runs in some record.
   * - R29
     - The plan asks for the bound with every lever that fits the band. The
       bound was placed under the latency levers, the move path and the third
       window only; refined seeds, selects, a shorter loop to lane 0, sum
       trees and an accumulate path that does not round each term were not
       counted, alone or together.
     - moderate
     - The program writer takes those levers as options (the block's
       program is unchanged), and the bound is given for each lever alone
       and for all at once, with two windows and with three: 1,021 and 798
       slots with all of them, against 854. Without copies off the issue
       path the others leave 1,276 issue slots, and that path's own register
       read and write cost at least 35,100 and 41,000 um2 of multiplexers.
     - ``make bound-levers``; specification, Update bound.
   * - R30
     - A scheduler that places all three models by critical path, a lever
       of the plan that needs no hardware, was not worked out.
     - moderate
     - The program writer places its items again by critical-path height
       (schedule note, List placement): 1,890 slots and 1,916 cycles in
       place of 2,017 and 2,043. Its dependences through the written
       registers give a path of 1,543 slots.
     - ``make bound`` and ``make placement-sweep``; model tests, core runs
       and testbench runs on the new program; record of the release 1.1
       bound.
   * - R31
     - Placed out of written order, two bundles written in loops read the
       loop's last values, and a gate test could overtake the PIVOT tests
       whose flag it reads. The model tests caught both (tracking errors
       and pivot failures in every scenario).
     - serious
     - The two bundles bind their loop variables, and the writer refuses a
       call whose variables have changed since its first placement. The
       placer holds a gate test until its model's PIVOT flag has landed.
     - Model tests: the programs agree with the float model.
   * - R32
     - A check of every read's producer under both placements found the
       block's program correct and four rules missing for programs that it
       does not contain: a PIVOT test could move ahead of a gate test that
       read the flag, a condition on COASTED did not wait for the gate
       tests, a record field could be written twice, and a WEST reader with
       a ring operation and no east output did not hold its entry slot.
     - minor
     - The placer keeps all four; the executor checks the COASTED
       condition. The block's program is unchanged.
     - ``model/test_placer.py`` (both placements) and the model test of a
       COASTED condition; each fails on the previous placer or executor.
   * - R33
     - About 105 spare flops with their clock pin tied and off the chains
       make the clock-tree stage find unclocked registers and stop, the
       routed floorplan check count N of N+105 scan flops on chains, and the
       chain script report each spare in no chain, so the scan flush never
       runs.
     - serious
     - Every spare flop is an ``sdfrtp`` clocked before the tree by its
       area's ungated clock (``pclk`` pairs in the APB part, ``clk``
       elsewhere), reset inactive, D tied, stitched into its clock's chains.
     - Release 1.2 layout: clock-tree stage, routed floorplan check (spares
       and scan lines) and the scan flush through every chain.
   * - R34
     - A metal-only change also changes li1 and mcon, because every pin of
       the kit's cells is on li1 and an open spare output or an unused tie
       output has no via; the frozen check books a via on every layer it
       spans.
     - serious
     - In the base layout every spare gate output and every unused revision
       tie output gets an access via and a met1 stub, inputs are tied
       through met1, the change routes from existing vias, and the frozen
       table holds li1, mcon, via4 and met5.
     - Release 1.2.1 sign-off with those layers held.
   * - R35
     - STATUS[3] could read idle while STATUS[1] reads core reset: around
       ``rst_n`` rising the two paths differ by one or two ``pclk`` cycles,
       for up to 3 ``pclk`` cycles after ``rst_n`` falls the bit still reads
       1, and a reset on the new synchronizer would add two cycles of 0
       after ``presetn``.
     - minor
     - STATUS[3] is the synchronized value and not ``core_reset``, the
       synchronizer has no reset, and the interface note states the bit
       around each reset.
     - Patched testbench: STATUS read on every ``pclk`` across each reset
       alone, bits 1 and 3 never set together, and the first transfer after
       ``presetn``.
   * - R36
     - A commit without a track command applied while the core is idle
       clears ``core_idle`` for one ``clk`` cycle (12.5 ns), which a ``pclk``
       edge samples 31% of the time.
     - minor
     - The latency rule holds for levels of at least one ``pclk`` period,
       and the short case is named in the interface note.
     - Patched testbench: commits between scans with and without a track
       command, checked against the rule.
   * - R37
     - One cluster within 150 um of every register is out of reach from the
       band alone: street registers sit about 400 um below the band with
       macros between, and the south channel more than 850 um.
     - minor
     - Clusters on grids in the street and the south channel as well, and
       one at any register that the grids leave beyond the reach; the
       floorplan check prints the largest register-to-cluster distance.
     - Floorplan check (spares line) in CI and on the routed database; the
       layout record.
   * - R38
     - A new net from the track ports (x at least 1,310 um) to the west
       region is about 840 um long and breaks the antenna ratio on a spare
       gate input, and a metal-only change can add no diode.
     - minor
     - The terms of ``core_idle`` are taken where they are registered near
       the sequencer, new nets over about 250 um are repeated by spare
       buffers, and the ECO script stops on an antenna violation.
     - Release 1.2.1 antenna check with no cell added.
   * - R39
     - The track buffer's term is not registered near the sequencer. Its
       output register ``track_valid_o`` sits at the track ports (x about
       2,550 um) and the free count at x 2,370 to 2,390 um. Only a decoded
       room-for-a-record bit reaches the west, and room is not empty. The
       new net is about 2,900 um, not 840.
     - serious
     - The patched RTL takes ``~track_valid`` (the output register is empty
       only when the store is). The net runs west along the band through
       spare inverters as repeaters, and the layout record gives its
       repeaters and its slack at ss.
     - Release 1.2.1 layout (repeaters, slack of the path into
       ``core_idle_q``) and sign-off.
   * - R40
     - A flat 250 um rule does not keep the antenna ratio (400) on the
       inputs that the change wires: a ``buf_4`` input allows about 140 um of
       met1 or met2 and 60 um of met3 or met4, a flop's D 80 and 36 um. A
       115 um met2 piece into the synchronizer's D gives a ratio of 559.
     - serious
     - Pieces are sized by their sink and layer, flop D pins are fed from a
       gate of their own cluster, and the script stops on a violation.
     - Antenna check of the ECO database and the sign-off antenna check.
   * - R41
     - A commit whose track command releases a track keeps the core busy
       for one ``clk`` cycle, not 89, so it is missed like a plain commit.
     - minor
     - The interface note names only an initialising track command as a
       long level, and gives when a commit taken while idle starts.
     - Patched testbench: commits with and without a track command.
   * - R42
     - STATUS can read ``pending`` = 1 with ``core_idle`` = 1 for two or
       three ``pclk`` cycles after a commit taken while idle; software that
       stops ``clk`` on idle alone leaves the commit unapplied.
     - minor
     - The interface note states that ``clk`` may stop only on
       ``core_idle`` = 1 with ``pending`` = 0.
     - Patched testbench: STATUS read on every ``pclk`` after a commit while
       idle.
   * - R43
     - The latency bound counts port edges, but the ``clk`` tree is about
       1.4 ns longer than the ``pclk`` tree at ss and the crossing's wire may
       take up to 12.5 ns, so in the layout a level can show one ``pclk``
       edge later. The crossing note also said two edges after ``rst_n``
       falls where two or three is right.
     - minor
     - The bound is 1 ``clk`` + 3 ``pclk`` in the RTL and 1 ``clk`` + 4
       ``pclk`` at the ports of the layout; two or three edges.
     - Patched testbench (RTL and zero-delay netlists); the crossing note.
   * - R44
     - The synchronizer of the patched RTL has no such names in the ECO
       database, where its flops are spares, so a crossing entry or a
       first-stage pattern by RTL name finds nothing.
     - minor
     - The crossing note maps RTL names to spare names, the ECO
       configuration names the spare register, and the floorplan check
       treats the first flop of every spare pair as a first stage.
     - ECO sign-off crossings check; floorplan check on the ECO database.
   * - R45
     - A tap on a net of a small flop breaks the 1 ns slew limit at ss. The
       metal-only route reroutes a tapped net whole around the held wires,
       and it grew from 77 to 287 um for a 120 um tap; the out-of-reset
       flop, the sequencer's state register and the detection buffer's
       valid register (``dfxtp_1`` and ``sdfrtp_1``) put 26, then 15, then 6
       pins over the limit in three sign-off runs of the change.
     - serious
     - The idle term is formed in the ``clk`` cluster nearest the
       registers of its terms, and a term whose register lies far from it,
       or far from the ``pclk`` pair, is taken by a spare buffer in the
       cluster nearest that register.
     - ECO sign-off electrical check (worst slew 0.976 ns at ss); the
       change record.
   * - R46
     - Taking the hold multiplexers out of the gated registers takes the cell
       area out of the 46% band that the floorplan check held. Release 1.2
       starts at 859,762 um2 (46.2%); the lane registers alone free about
       41,000 um2, and with the other groups the start is about 43 to 44%,
       so the check would stop CI.
     - serious
     - The outline stays the one fixed at freeze and nothing is added. The
       floorplan check holds the frozen outline and reports the starting
       utilization beside the freeze's 45.9%, with the reason in the check
       and the floorplan note.
     - Floorplan check on the release 1.3 database (passes, prints the
       utilization) and on a database of another outline (fails).
   * - R47
     - A COMMIT write held on the bus while ``presetn`` alone falls fires
       the commit strobe on every ``pclk`` edge of the reset, since a
       transfer starts on ``psel`` without ``pready`` and ``pready`` is held
       low in reset. With commit A pending and the core about to apply, the
       snapshot (no reset) reloads with the working registers' reset values
       while the core may still copy it. Present since release 1.0.
     - serious
     - Every write strobe, the commit and every ``pclk`` gate enable is
       qualified by the APB side being out of reset.
     - Unit bench ``apb_reset`` (passes; fails on release 1.2's RTL); the
       README lists the fault for releases 1.0 to 1.2.1.
   * - R48
     - Release 1.3 has a new placement and scan chains yet reads
       0x494D4D02 like 1.2.1, so the block's ID cannot tell the two apart.
     - none
     - Not changed. ID[7:0] counts revisions of the register-visible
       function, which 1.3 keeps; the SoC's chip revision tells mask sets
       apart, and the next change of function takes 0x03. The interface
       note and the specification state the rule.
     - The locked testbench's ID check.
   * - R49
     - The plan's power baseline counted flops that are already stopped:
       the snapshot and the applied configuration (2,022 flops) see no edge
       in the workload window and about 1,050 APB registers run at 25 MHz,
       so the clock pins draw about 63 mW, not 75. The savings by group then
       come to about 42 mW gross and about 32 mW after the gates' own cost.
     - minor
     - The plan states the corrected baseline, makes the multiply-add and
       bank stage gates required, and is corrected again from the measured
       split of the folded design (specification, Power before gating).
     - The sign-off power figure and its split by kind and unit before and
       after.
   * - R50
     - A gate that adds a tree stage costs the worst path its margin. The
       worst path of 1.2 is ``rst_n`` to the core-state synchronizer at
       +0.491 ns, measured against the mean clock arrival, and a deeper tree
       moves it one for one.
     - minor
     - A gate stands in the tree as a leaf with its flops below it, in place
       of a buffer, and no gate drives another.
     - Setup at ss in the sign-off run, with the worst path named in the
       layout record.
   * - R51
     - The plan took out the hold multiplexers of every gated register,
       though several enables open more often than their registers load:
       the stream buffers leave their valid and ready ports out, one gate
       serves all eleven record fields and opens twelve times an update,
       and the per-track state gate opens three times for one write. In the
       track buffer, with beat 0 held on the port and ``track_ready`` low,
       the output register would take beat 1 and the record would lose
       beat 0.
     - serious
     - A gate replaces a register's hold multiplexer only where its enable
       equals the register's load (lane registers, APB words, the stages
       and bank registers). Every other gated register keeps its load
       condition in the RTL, and the specification says so.
     - Testbench runs ``backpressure`` and ``workload`` (both pass). An RTL
       assertion beside each gate that its enable covers the load was not
       written.
   * - R52
     - An SRAM port left selected with its clock stopped. A port registers
       its select on its own rising edge, so the write port kept a write
       select after its last write, and a core reset in the cycle after a
       write would clear the delay flop before the deselect edge. Under 1.2's
       free clock both ports registered a deselect at the next edge.
     - serious
     - The write port takes the edge after each write, from a delay flop
       without reset, so a core reset right after a write keeps that edge.
       (A first fix ran both port clocks through the core reset; the reset
       term in the gate enables came with a clock tree 2 ns deeper, release
       1.3 layout record.) The read port is left
       selected after its last read: it acts only on an edge of its own
       clock, and the next such edge registers a fresh select, so no fix.
     - Testbench (12 runs), four-state reset check, gating check (write
       ports within writes to twice the writes). No assertion on stopped
       port clocks was written.
   * - R53
     - The power goal rests on the power check reading a gated clock's
       activity from the workload rather than from the clock definition,
       which the 189.0 mW run (every gate open) cannot show. Without the
       SRAM port clocks the budget comes to 159.9 mW.
     - minor
     - Measured. With the lane registers alone gated the sign-off power
       check reads 168.0 mW (sequential 55.3 to 38.5 mW), and with every
       group the macros' Liberty power falls from 24.6 to about 1 mW (run
       records of release 1.3 in runs/).
     - The sign-off power figure and its split by kind and unit, before
       and after each group.
   * - R54
     - R50's fix (a gate in place of a buffer) does not match a tree that
       balances the gate's pin as one more sink, which puts the flops below
       a gate one gate delay after the balanced point, and about 2,700
       flops move under gates. The documents also disagreed on the gate
       count.
     - minor
     - One count in every document: 259 gates, 227 on ``clk`` and 32 on
       ``pclk``. The tree is judged as built, by the clock report's spread
       and offsets and by setup at ss in sign-off, with the worst path named
       in the layout record.
     - Clock report at both corners; sign-off setup and the ``rst_n`` path.
   * - R55
     - The gating check compares counts, so an enable one edge early or
       late keeps every count, and an enable that opens twice per write
       could pass a loose range.
     - minor
     - The bounds are per gate, from the register's or stage's own count
       (register 30 of every lane: exactly 6 writes an update, so 190 to
       194 edges in the scan). A gate one edge off loads the wrong word
       into a lane register or stage, which the testbench sees. Per-gate
       RTL assertions were not written; surviving mutants of gate enables
       are listed in the verification plan.
     - Gating check and its held-open run; the sign-off mutant run.
   * - R56
     - The plan named the bank stage enables as the stage's own valid,
       while each stage loads on the valid of the word arriving at it, and
       did not say where the valid flops are clocked.
     - minor
     - The specification names the arriving valid (capture on
       ``macro_valid_q``, transport on ``capture_valid_q``, the PE input on
       ``rd_valid``, the first write stage on ``wr_en``), and the valid,
       pointer and count flops stay on the free clock or the lane's busy
       clock, as the RTL has them.
     - Bank unit bench (both rows, 20,000 random cycles); bank read-latency
       assertions in the testbench.
   * - R57
     - The core reset tree of 1.3 takes about 10 ns from
       ``u_core_reset.stage2_q`` to the farthest RESET_B (recovery +1.207 ns
       at 12.5 ns), so it fails by about 1.3 ns at 10.0 ns. Launch and
       capture are both on the clk tree, so a shorter clock tree does not
       help. The ``rst_n`` bound also fails on the 1.3 tree (10.0 - 4.0 -
       5.218 - 1.075 = -0.29 ns).
     - serious
     - The reset tree is rebuilt on the placed loads as a sized tree from a
       trunk to the loads' centre, about 7 ns at ss to the farthest pin, and
       the release stays on the second synchronizer edge. The ``rst_n``
       bound needs a mean insertion below about 4.9 ns on the 1.3 path.
     - Recovery and the ``rst_n`` bound at ss in both sign-offs; the reset
       tree's delay in the layout record.
   * - R58
     - A registered ``track_ready`` repeats or changes a beat (beat 0 taken
       at edge E would stay on ``track_data`` at E+1) and moves
       ``core_idle`` one clk later. The failing endpoint,
       ``track_data_o[64]``, takes 5.86 ns inside the block against 4.0 ns.
     - serious
     - Ready stays the only late term into the output register's load. The
       next beat and its select come from flops, and the registers that
       ready loads and ready's buffer tree are placed under the track pins,
       with a 4.0 ns budget in the floorplan note.
     - Testbench back-pressure runs unchanged at 10.0 ns; grade setup on the
       track ports.
   * - R59
     - Stages 1, 3 and 4 of the multiply-add, ``mixing_unit``, ``cordic``
       and the return path into the sequencer all sit within 0.06 ns of the
       worst path at 12.5 ns, from a flow that stopped optimizing there, so
       rebalancing inside one unit cannot be assumed to give 1.5 ns.
     - serious
     - The unchanged RTL is first synthesized and placed at 10.0 ns, and
       each unit still short gets a named change inside its latency. A unit
       that no such change brings in is a miss of the grade, never a reason
       to add a cycle.
     - The trial's table of failing endpoints by unit in the specification.
   * - R60
     - A mean-error target on clock latency does not bound the scatter: in
       1.3 routed minus estimated latency averaged +0.20 ns with a range of
       -0.21 to +0.43 ns, so an estimated spread of 0.237 ns routed to
       0.754 ns.
     - minor
     - The tree is also judged routed, with a register spread of at most
       0.4 ns at ss before the ECO stage's tree step, whose setup cost is
       kept in the budget.
     - Clock report on the routed database before and after the step.
   * - R61
     - At 10.0 and 40 ns every ``pclk`` edge lands 2.3 ns after a ``clk``
       edge, so the grade's runs exercise commits and STATUS reads in one
       phase only.
     - minor
     - The grade's design file runs the locked testbench at several
       ``+pclk_phase_ns`` values (offsets of 0.4, 2.3, 4.8, 7.1 and 9.6 ns).
     - The grade's bench item with those runs.
   * - R62
     - The store's pointer, count and free slots, and every store entry's
       load, also read ready. If only the output register were moved under
       the pins, about 400 entry flops on the strip would still take ready
       within 4.0 ns. Added next-beat registers would either leave a bubble
       or act as a sixth entry.
     - serious
     - No register is added. Every push writes the free entry at the tail,
       and only the tail pointer decides whether the beat stays there, so
       the entries load without ready. The registers that read ready are
       the 128 data flops, ``track_valid_o``, head and tail pointers, the
       stored count and the free count (139 flops). They, their logic and
       ready's tree are placed with the rest of the track buffer in the
       track port region under the pins.
     - Track buffer unit bench (stalls of 1, 10 and 40 cycles, ready
       toggling, reset in a burst) at both periods; every ``track_ready``
       endpoint in the grade's setup report.
   * - R63
     - Before the tree the clocks are ideal, so the ``rst_n`` bound allows
       6.0 ns at placement and repair never sees the 2.5 ns the plan
       depends on. Which corner's mean arrival enters the SDC is not
       stated.
     - serious
     - The bound is judged after the tree, where repair works on it, and
       the reset port's loads are moved beside the pin after global
       placement. The SDC takes the mean arrival of the corner being timed
       (``at_mean_arrival`` at each corner).
     - ``rst_n`` bound after the tree and in both sign-offs.
   * - R64
     - The insertion falls from about 5.1 ns to at most 3.5 ns, so the
       block's balance point in the SoC moves by more than 1.4 ns, while the
       plan calls the interfaces unchanged.
     - serious
     - The integration note gives the insertion of the 1.4 layout at each
       corner, the hand-off timing models carry it, and each grade has its
       own plain SDC.
     - Hand-off model and SDC checks for both grades.
   * - R65
     - Only the 10.0 ns SDC drives repair. Paths on ``pclk`` and in shift do
       not relax at 12.5 ns, and a minimum delay derived from the period
       would give the 80 MHz grade hold checks that were never repaired.
     - serious
     - Every minimum delay stays at 0.0 ns in both grades, so hold is the
       same check under both. The 80 MHz margin of +0.644 ns is func setup
       on ``clk`` at ss. Both configurations judge the same database and
       extract it afresh.
     - Both sign-offs on one layout.
   * - R66
     - A copy of the return path's last stage on its own enable, without
       reset or merged by synthesis, would give the sequencer a value the
       ring does not hold.
     - serious
     - The stages have no gate or enable. The copy ``ring_q`` loads
       ``stage_q[2]`` on every clk edge with the same reset, synthesis keeps
       equal registers, and the sequencer and shared units read only the
       copy. An assertion checks that the copy equals ``stage_q[3]``.
     - Return path assertion in every testbench run; routed equivalence.
   * - R67
     - The plan declared a unit a miss of the grade after one named change,
       and said nothing of what ships with a missed grade.
     - serious
     - A grade is missed only after three different attempts for the
       failing class (placement, wire estimates and tree, then an RTL
       change inside the latency). Its setup miss is then listed with the
       best period reached, and the 80 MHz grade signs off on the same
       database.
     - Run records of each attempt; the pending row.
   * - R68
     - A calibration fitted on the 1.3 layout agrees with that layout by
       construction, and agreement of worst slacks can hide different
       failing endpoints.
     - minor
     - The correlation is measured again on the first 1.4 routed layout,
       and a repair step stays after routing.
     - Correlation on the 1.4 layout in the layout record.
   * - R69
     - At an exact 4:1 ratio the phase is frozen within each run, and a
       zero-delay synchronizer always resolves the same way.
     - minor
     - Five phase offsets are run. The locked testbench reads no ``pclk``
       period, so a run at 40.01 ns is not possible without changing it,
       and random synchronizer delay is not modelled.
     - The grade's bench runs (five offsets).
   * - R70
     - "About 7 ns" is not a bound, and repair after placement may
       rebuffer the reset tree.
     - minor
     - The bound is the recovery check itself (10.0 ns less uncertainty,
       recovery time and OCV, about 8 ns from the synchronizer). The tree is
       kept from repair until the clock tree stage sizes it, and is timed
       again on the routed block.
     - Recovery at ss and removal at ff in both sign-offs.
   * - R71
     - Cell current rises with the clock, and the half-cycle SRAM read
       shrinks from 6.25 to 5.0 ns on a scaled typical macro view.
     - minor
     - IR drop and power are reported under both configurations, and the
       read capture margin is stated as an estimate.
     - IR and power in the grade's sign-off.
   * - R72
     - The plan's first figures for the cold and hot cells were read at
       unequal table points (``nand2_1`` +25%, ``buf_4`` 2% faster cold).
       At equal slew and load the 1.60 V cells are about 9% slower at
       -40 C, buffers 11 to 18%.
     - serious
     - The specification gives the slowdown by arc class measured on the
       worst 500 cold paths of the 1.4 block through the same pins at
       every corner: gates 1.166, buffers 1.171, flops 1.041, scan-flop
       setup 1.381 at ``ss_n40C_1v60`` against ``ss_100C_1v60``.
     - ``scripts/arc_slowdown.tcl`` on the trial database; the trial's
       table of failing endpoints (runs/trial_15.rst).
   * - R73
     - The cold setup loss includes the scan flops' larger setup, and
       ``track_ready`` (+0.453 ns hot, about 3 ns of cells in 4.0 ns) and
       the worst register path (+0.314 ns hot) fail cold at 10.0 ns.
       Ready cannot be registered (R58).
     - serious
     - Three cold classes are named before the trial. Measured on the 1.4
       block: register to register -1.262 ns, ``track_ready`` -0.548 ns,
       reset recovery -0.632 ns. Synthesis and repair at the cold corner
       were tried first. The output flops without reset were not taken,
       because the track buffer's unit testbench holds ``track_data``
       clear in reset.
     - Setup at ``ss_n40C_1v60`` in the 100 MHz sign-off; the layout
       record's worst register and ``track_ready`` paths.
   * - R74
     - Core reset recovery at ``ss_n40C_1v60`` was expected at -0.1 to
       -0.35 ns at 10.0 ns while the plan kept the reset trees.
     - serious
     - The trial found -0.632 ns, the routed tree restrung by timing
       repair into 28 cells. The synchronizer's output buffers now stand
       beside the pin with it. Holding the tree from repair was tried and
       read -2.136 ns at the tree stage, so repair keeps it.
     - Recovery and removal at every corner in both sign-offs; the tree's
       delay at both slow corners in the layout record.
   * - R75
     - The calibrated wire estimates have one value a layer, so before
       routing the min-RC and max-RC scenes equal their base corners.
     - minor
     - The min-RC and nominal scenes take the calibrated values scaled by
       the kit's rules' ratio on the 1.4 block (resistance x0.7661,
       capacitance x0.7933 at min RC), from ``scripts/rc_ratio.py``.
     - Global-route against routed slack at each RC corner in the layout
       record.
   * - R76
     - The cold miss was put down to colder cells without a measurement.
       The kit's table ratio between the two slow corners is 1.092, and
       the worst path lost 1.574 ns from hot to cold (+0.314 to -1.260
       ns), about 17% of its data path.
     - serious
     - The slowdown by arc class is measured on the 500 worst cold paths
       through the same pins at every corner: gates 1.166, buffers 1.171,
       flops 1.041, scan-flop setup 1.381, launch clock 1.113. An average
       failing path gains about 1.4 ns of data delay and 0.4 ns of capture
       clock. The trial's slew misses are repaired at the cold corner too.
     - ``scripts/arc_slowdown.tcl`` on the trial database; specification,
       Trial at seven corners.
   * - R77
     - Only three units had a named structural change, sized for misses of
       0.1 to 0.4 ns, and six cold classes had none, so the 100 MHz grade
       could neither close nor be listed after three attempts.
     - serious
     - No structural change is made in this release. The attempts are
       synthesis and placement at the cold corner (given up for
       congestion), repair at every other corner before routing, and
       repair at all six on the routed block. The cold setup miss at
       10.0 ns stays listed in the pending file with its figure, and the
       80 MHz grade must pass at every corner on the same layout.
     - Sign-off setup at ``ss_n40C_1v60`` under both configurations; the
       layout record's run table.
   * - R78
     - The closest hold pair (+0.022 ns at ``ff_n40C_1v95_rcmax``, lane 1
       multiply-add stage 3 to 4) lies in the unit whose planned change
       would reshape that stage, and hold repair at the fast corners can
       take setup from the cold corner.
     - serious
     - The multiply-add is not changed. Hold is repaired with the flow's
       0.15 ns margin at every scene before routing and below zero in the
       ECO stage, and setup repair at the cold corner runs after it in the
       same rounds.
     - Sign-off hold at the three fast corners and setup at
       ``ss_n40C_1v60`` under both configurations.
   * - R79
     - The reset tree's 9.0 ns target was not derived, the tree as built
       was never timed, and holding it from repair leaves nothing to mend
       a recovery miss.
     - serious
     - The held tree was timed: after the tree stage it read -2.136 ns of
       recovery at ``ss_n40C_1v60`` (16.014 ns from the clock edge to the
       farthest clear). Timing repair keeps the tree, and the bound is the
       recovery check itself at every corner.
     - Recovery and removal at every corner in both sign-offs; the layout
       record's reset figures.
   * - R80
     - The trial's 561 slew misses at ``ss_n40C_1v60`` are the 80 MHz
       grade's only failure, and pins on the clock or reset trees could be
       out of reach of repair.
     - serious
     - Neither tree is held from repair, and the ECO stage repairs slew at
       all six corners on extracted wires, the cold one included. The
       clock-pin limit of 150 ps is the typical corner's, bound by the ECO
       stage's leaf step at ``ss_100C_1v60``.
     - Sign-off slew at every corner under both configurations.
   * - R81
     - ``track_ready`` has one attempt against its -0.548 ns cold miss, and
       the output flops without reset were rejected for a testbench, not a
       requirement.
     - serious
     - The output flops keep their reset, since the track buffer's unit
       testbench holds ``track_data`` clear in reset and that test is
       kept. A ``track_ready`` miss at the cold corner at 10.0 ns is
       listed with the setup miss.
     - Sign-off setup at ``ss_n40C_1v60`` under ``dulcimer_imm_100``; the
       track buffer unit testbench.
   * - R82
     - The clock tree target had no number, and a tree balanced at one
       corner is skewed at another.
     - minor
     - The targets are the clock report's own, a register spread of at
       most 0.6 ns and macros within 0.5 ns of the register mean, at every
       corner. The ECO stage sizes the routed tree at both slow max-RC
       corners at once.
     - Clock report at every corner before and after the ECO stage.
   * - R83
     - The min-RC estimates take one resistance and one capacitance ratio,
       while hold at three corners is repaired on them.
     - minor
     - The ratios come from the kit's rules on the 1.4 block (totals over
       89,243 nets). Hold is judged again on extracted wires in the routed
       stages with the 0.15 ns margin taken before routing.
     - Global-route against routed slack at each RC corner in the layout
       record.
   * - R84
     - The trial table gave no removal figures, no recovery at the fast
       corners and no mode for hold, and the endpoint table's worst figures
       differed from sign-off's by 1 to 2 ps.
     - minor
     - The trial record gives removal at every corner (+0.362 ns and more),
       hold that is the same in both modes, and the cause of the small
       difference (the endpoint script times sign-off's parasitics in the
       flow's own session).
     - runs/trial_15.rst.
   * - R85
     - The SRAM's views are scaled from the cells at every corner but
       typical, so its figures track the cells by construction.
     - minor
     - The SRAM figures stay estimates at every corner, and the
       integration note says so for the hand-off models. The plain SDCs
       are checked at every corner against sign-off's slack by
       ``scripts/check_handoff_sdc.tcl``.
     - Hand-off model and SDC checks at every corner.
   * - R86
     - The release 1.4 power figure named no period.
     - minor
     - The targets table gives 118.41 mW at 10.0 ns and 107.62 mW at
       12.5 ns, and power is measured again on the 1.5 layout at both.
     - Sign-off power and IR drop at ``tt_025C_1v80`` under both
       configurations.
   * - R87
     - With a scan interval of 20 s, two detections that give a turn rate
       of about -1 rad/s and a coast of 15 scans, CT's prediction asked the
       cordic to rotate -302.5 rad. The unit returns NaN from 256 rad, so
       CT failed its pivots and the next mixing carried the NaN into every
       model, and the track stayed lost.
     - serious
     - The program takes ``n twopi`` off ``theta`` on the PEs before the
       rotation (n the nearest integer to ``w (dt / 2 pi)``), and uses
       ``c = 1`` and ``s = 0`` from 2^24 rad, where FP32 steps of theta are
       2 rad (algorithm note, Prediction). The update keeps 1,916 cycles.
     - Testbench run ``ct_turns``; model tests (wide turns, the turn
       limit's kernels); ``check_arith`` (turn terms within 4e-7).
   * - R88
     - In the first record of track 10 in ``ct_turns`` (a word 200 s after
       the initialisation), mixing gives CA the common block taken mostly from
       CV beside CA's own acceleration terms, and the mixed CA covariance
       has an eigenvalue of -4.3e3. CA then fails its pivot, in the float
       model as in the program.
     - moderate
     - None in this release. A failed pivot only gates the model out, so no
       NaN enters the state, and CA recovers at its next update. Mixing the
       extra components as well would change the filter of the
       specification (algorithm note, Mixing).
     - Model tests compare the pivot flags of ``ct_turns`` with the float
       model.
   * - R89
     - The README and the build's comment counted the four-state reset
       check and the clock gating check among the checks of the routed
       block, while both simulate the RTL, where ``scan_out`` is tied to 0
       and a branch on an unknown is optimistic.
       Run on the routed netlist, the check found ``scan_out`` unknown
       after reset on six of the eight chains, which end on flops without
       reset.
     - serious
     - ``make signoff`` runs the four-state reset check on the routed
       netlist (``make reset-x-routed``), and the documents say that the
       clock gating check and its held-open run simulate the RTL. Each
       chain's last flop reaches ``scan_out`` through an AND with
       ``test_mode`` (floorplan note, Scan).
     - ``make reset-x-routed`` in the clean-checkout ``make signoff``.
   * - S1
     - A track with no detection in a scan was not predicted, so its next
       update used one scan interval on a state two intervals old, and two
       detections in one scan advanced time twice.
     - serious
     - The detection word carries a coast bit and a scan tag. The engine
       sends a coast word for every initialised track missed in a scan, and
       dt is the tag difference times T, so a second word in one scan has
       dt = 0.
     - Reference model tests (coast and repeated tag); testbench run
       ``workload`` (coast words in the scan).
   * - S2
     - A core reset during a pending commit could leave the APB side pending
       forever, and ``presetn`` during the core's capture could load a mix of
       old bits and zeros.
     - serious
     - Four-phase handshake that sees both synchronized resets; the snapshot
       has no reset; a core reset drops the pending commit, and the core
       accepts no detection until a commit after its reset is applied.
     - Crossing testbench (each reset alone in mid-handshake); testbench
       runs ``reset_core`` and ``reset_apb``.
   * - S3
     - Mixing models of different state sizes with missing terms read as zero
       pulls CT's turn rate from 0.30 to 0.20 rad/s in every scan.
     - serious
     - Where a source model lacks a component, mixing uses the destination
       model's own mean and covariance terms for it.
     - Reference model test (mixing of the turn rate) and testbench run
       ``turn_gate``.
   * - S4
     - A 10% margin on typical SRAM timing does not cover the slow corner,
       where the supply alone is 11% below typical.
     - serious
     - At the slow corner the macro's typical tables are scaled by the
       typical-to-slow ratio measured on standard-cell arcs, and the 10%
       derate is applied on top. Results on the macro are estimates.
     - Technology set-up (estimated slow and fast macro views) and the
       placed timing run.
   * - S5
     - A 512-word reference model that takes its writeback latency from the
       new design cannot show that latency is unchanged.
     - serious
     - The reference organisation's latencies are fixed from the single-macro
       bank (4-cycle read, 3-cycle writeback), independently of the new
       floorplan. The new bank fits its extra south stage into the same 3
       cycles.
     - Reference model cycle comparison of both organisations; testbench run
       ``cycles``.
