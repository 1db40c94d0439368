Verification plan
=================

The top-level testbench (``dulcimer_imm_tb``) drives the block only through
its ports and judges it only by what the interface specification says. It was
written from that specification and the block plan, not from the RTL. Each run
plays one case file from ``tests/cases``. The reference model writes those
files: it runs the same steps in order and records every beat the block must
return, bit for bit, and the update cycles of every record. A second, smaller
testbench (``reset_x_tb``) checks in four-state simulation that no control
output is unknown after reset.

Case files
----------

A case is a list of steps, one 168-bit word a line (kind, 32-bit argument,
128-bit data). The testbench steps through it in order:

======  =================  =====================================================
Kind    Step               What the testbench does
======  =================  =====================================================
01      APB write          one transfer, whose refusal flag must match
02      APB read           one transfer, whose data and refusal must match
03      detection          offers the word and waits until it is taken
04      expected beat      queues the beat for the track monitor
05      update cycles      reference cycles of one record
06      wait               all queued beats must arrive within the argument
07      idle               argument cycles with nothing offered
08      core reset         ``rst_n`` low for the argument, in mid-traffic
09      APB reset          ``presetn`` low for the argument, stream steps go on
00      end                all queued beats must arrive, then the run ends
======  =================  =====================================================

Records are numbered by their detection steps, from 0. A core reset loses
every record not yet fully out, so the testbench drops the beats it still
waits for when ``rst_n`` falls.

The reference model is timing-free. It applies a commit before the next
detection in step order, so a case puts a wait for all beats ahead of a
commit wherever a buffered detection could otherwise be taken first.

Checks in every run
-------------------

These hold for the whole of every run, whatever the case:

- every beat equals the next expected beat in all 128 bits, with no beat
  missing, extra, repeated or out of order;
- the status word of each record names the track and scan tag of the
  detection it answers, and its reserved bits are 0;
- the generation in the status words changes only to that of a later
  accepted commit and never goes back (an APB reset restarts the count);
- ``track_valid`` stays high with ``track_data`` unchanged until the beat is
  taken;
- no detection is taken, and neither ``detection_ready`` nor ``track_valid``
  is high, while ``rst_n`` is low, and ``apb_pready`` stays low while
  ``presetn`` is low;
- every APB transfer ends in its first access cycle;
- outputs change only on a rising edge of their own clock (or in a reset).
  The testbench changes inputs only on falling edges, so a path from an
  input to an output shows as a change between rising edges;
- while idle, the detection driver offers decoy words for one cycle, but
  only when ``detection_ready`` is already low, and then withdraws them. A
  decoy must never be taken (not in ``workload`` and ``cycles``, whose
  timing it would blur);
- no control output is unknown after reset (this one acts only in the
  four-state simulator);
- a watchdog ends the run after 60,000 cycles without a transfer on any port.

Runs
----

Detections are offered one at a time (after the previous record has left)
unless the table says back to back. In one-at-a-time runs every record with
a kind 05 step has its update cycles compared with the reference, counted
from the clock edge that takes the detection word to the edge after which
the record's first beat is valid at the port.

.. list-table::
   :header-rows: 1
   :widths: 14 12 50 24

   * - Run
     - Offering
     - What it checks
     - Covers
   * - ``workload``
     - back to back
     - Initialisation of all 32 tracks, then one scan of 32 words (three of
       them coast words) against the reference. Prints
       ``FIGURE scan_cycles`` (first detection taken to last beat of the
       scan) and ``scan_start_ns`` and ``scan_end_ns`` for the power window.
     - R1, S1, scan budget, power activity
   * - ``init``
     - one at a time
     - Register reset values, INIT and TRACK_CMD read-back, initialisation
       and release by the carried track command, a second word in one scan
       (k = 0), a word for a track never initialised.
     - commit with track command
   * - ``backpressure``
     - back to back
     - Three tracks for six scans. ``track_ready`` is held low for 1, 2, 3,
       4 and 10,000 cycles at each of the three beat positions (records 0 to
       14), then low one cycle in four at random. No beat is lost, repeated
       or reordered, and a waiting beat never changes.
     - R4, valid/ready rule
   * - ``commit``
     - one at a time
     - A commit during a scan, a commit while one is pending (refused), a
       commit with new noise values between detections. The testbench adds
       two commits back to back at the end: the second is refused,
       ``pending`` falls and the generation has moved by one.
     - R5, commit rules
   * - ``turn_gate``
     - one at a time
     - A 0.4 rad/s turn in which CV leaves its gate while CT and CA stay
       inside, then a word outside all three gates.
     - R7, S3
   * - ``ct_turns``
     - one at a time
     - CT at zero turn rate with k = 0 and k = 1, and scan intervals that make
       dt tiny and large. Then constant-turn steps beyond the cordic's 256
       rad: a turn rate from two detections with a coast of 300 s (about
       -302 rad), a settled 0.5 rad/s turn with a coast of 600 s (300 rad),
       and a scan of 4e7 s (beyond 2^24 rad). The model tests hold the wide
       turns' records finite and compare them with the float model.
     - R6, R87
   * - ``errors``
     - one at a time
     - Uninitialised track, NaN and infinity, a coast word, unmapped and
       read-only APB accesses, pivot failures.
     - error handling
   * - ``azimuth_wrap``
     - one at a time
     - A target crossing +-pi, with azimuths offset by up to two turns. A
       target on the x axis measured at azimuths below 2^-31 rad, which the
       cordic's wrap returns unchanged. A target at 1.5 * 2^-125 m, whose
       predicted range lies just above the cordic's underflow limit, with
       variances that let its range innovation reach the state.
     - azimuth wrap, cordic limits
   * - ``reset_core``
     - back to back
     - ``rst_n`` alone in mid-traffic and right after a commit (see below).
     - R5, S2, reset rules
   * - ``reset_apb``
     - back to back
     - ``presetn`` alone in mid-traffic (see below).
     - R5, S2, reset rules
   * - ``cycles``
     - one at a time
     - Every record's update cycles equal the reference, with compared
       records for tracks in both halves (0 to 15 and 16 to 31). The last
       word is offered two cycles after a COMMIT write, when the core has
       applied the commit, so it must not wait for the acknowledge to cross.
     - R3, R8, S5, commit
   * - ``apb_map``
     - one at a time
     - Every register's reset value, refused accesses (unmapped, read-only),
       ignored address bits, read-back of every working register, the first
       commit and a refused second one, and records of uninitialised tracks
       in both halves. This case is written from the interface alone by
       ``tb/apb_map.py``.
     - APB map, core_ready

Resets
~~~~~~

In ``reset_core`` the testbench adds its own probes around every core reset:

- during the reset, a STATUS read must show ``core_reset`` and a COMMIT write
  must be refused (the reset is held until these are done);
- a detection for a track that the case leaves uninitialised is offered
  during the reset and held, so it is also offered in the first cycle after
  the reset ends. It must not be taken before the next COMMIT write, and it
  must return an uninitialised record;
- an ID read starts in the first ``pclk`` cycle after the reset ends.

In ``reset_apb`` the stream steps go on while ``presetn`` is low. An APB
access attempted during the reset must not end. The ID read starts in the
first ``pclk`` cycle after the reset and must end in its first access cycle,
STATUS then shows no pending commit and generation 0, and a detection must be
on offer in the first ``clk`` cycle after the reset.

Four-state reset check
----------------------

``reset_x_tb`` holds every input at a known value, runs both clocks, applies
and releases both resets, and then samples ``detection_ready``,
``track_valid``, ``apb_pready``, ``apb_pslverr`` and ``scan_out`` at every
edge of either clock for 64 ``pclk`` cycles. Any X or Z fails the run.

``make reset-x`` runs it on the RTL, where ``scan_out`` is tied to 0 and an
``if`` or ``case`` on an unknown takes one branch, so an unknown that the
netlist would carry can stay hidden. ``make reset-x-routed`` runs the same
testbench on the routed netlist (``build/flow/8_eco.v``, or the netlist that
``RESET_X_NETLIST`` names), whose scan chains are stitched and run in
functional mode, since the testbench holds ``scan_en`` and ``test_mode`` at 0.
The netlist is simulated in four states with the kit's functional cell models
and the SRAM model. Every flop starts unknown, and flops and latches switch
1 ns after their clock edge. A missing netlist, a netlist that does not build
and a run that does not end within 600 s fail the check. ``make signoff`` runs
the check on the routed netlist, and CI runs it on the RTL.

Clock gating check
------------------

A gate held open on a pipeline stage changes no port, because the stage holds
data that nothing reads while it is invalid, so the testbench cannot see it.
The gating check counts instead the rising edges that the output of every
``clock_gate`` instance delivers during the 32-track scan of ``workload``,
and compares each count with the loads that the program predicts
(``model/gate_loads.py``).

The window runs from the clock edge that takes the first detection word to the
edge of the last track beat, as the testbench prints them (``FIGURE
scan_start_ns`` and ``scan_end_ns``). These figures are known only at the end,
so the workload is run twice. The first run gives the window, and the second
one binds a monitor to ``clock_gate`` that counts ``gclk`` edges inside it
(``tests/gating/gate_monitor.sv``). Both runs must print the same window. The
figures are rounded to whole ns, so an edge within 0.5 ns of either end is
counted, which is exact at any period above 1 ns.

Every record of the workload is taken and leaves inside the window, so the
number of updates is the record count the testbench prints (32, with three
beats each). A gate passes when its edges lie in
[updates x least - 2, updates x most + 2]. The model gives the least count with
only unconditioned kernels and the most with every kernel. The margin of 2
covers a load on the window's first or last edge, which both count.

====================  =========================================================
Group                 Loads in one update
====================  =========================================================
lane registers        writes of ``laneL.rfR`` (register ``R`` of lane ``L``)
multiply-add stages   ``laneL.active``, one load per active slot in each stage
bank reads            ``bankL.reads`` (input, address, capture and transport
                      gates)
bank writes           ``bankL.writes`` (write, write delay, north and south
                      write gates)
SRAM ports            ``bankL.reads`` for the read ports; ``bankL.writes`` to
                      twice that for the write ports, which take the edge
                      after each write
lane control          at least the program's slots and at most every clock
                      edge, since the gate runs while busy
sequencer             record fields: the field writes and CLASSIFY; threshold:
                      the program's tests; per-track state: the three record
                      beats; held word: one or two idle cycles, as the
                      workload offers its next word
stream buffers        track buffer entries (summed) and output: the three
                      beats; detection buffer head and spare: at most 64, the
                      cycles from a take to the next word of the workload,
                      since their enables leave the valid port out
shared units          cycles from an issue to the cycle its result leaves,
                      shared by overlapping operations
configuration         none, as no commit falls in the scan
APB registers         none, as no APB write falls in the scan
====================  =========================================================

North and south halves of a bank gate are summed before the comparison. A
gate that no row of the mapping matches, a row that finds fewer gates than
the block has, a missing or unparsed line, a missing window, a rise of
``gclk`` to X or a testbench run that does not end with ``BENCH PASS`` fails
the check. ``make gating-check`` then replays the check on copies of the
passing logs, each damaged in one of these ways, and every copy must fail.
``make gating-check-held-open`` runs the check on a copy of the RTL in which
the gate of multiply-add stage 3 is held open. The testbench still passes on
that copy, and the target passes only when the check fails on that gate in
all four lanes and on no other.

Running
-------

===============================  =======================================================
Target                           Runs
===============================  =======================================================
``make bench``                   every run in the four-state simulator, one log a run
``make bench-NAME``              one run
``make bench-fast``              every run from one two-state build, with the total time
``make reset-x``                 the four-state reset check on the RTL
``make reset-x-routed``          the same check on the routed netlist
``make gating-check``            the clock gating check, in ``build/gating/``
``make gating-check-held-open``  the gating check on a stage gate held open
===============================  =======================================================

Plusargs: ``+test=NAME`` selects the run and its case, ``+case=NAME`` plays
another case under the same run, ``+case_file=PATH`` plays a file from
elsewhere, ``+seed=N`` seeds the random ready pattern, and ``+verbose``
prints every beat and transfer. The clock period comes from
``+period_ns`` (12.5 by default). ``pclk`` runs at 40 ns, starting 7.3 ns
after ``clk``. All twelve runs must stay under 40 seconds together in the
two-state build.

Release 1.4
-----------

The locked testbench runs unchanged at both speed grades. The 80 MHz
configuration runs its twelve runs at 12.5 ns. The 100 MHz configuration
runs them at 10.0 ns, and eight of the runs that commit, read STATUS or
reset a side put ``pclk`` at another phase with ``+pclk_phase_ns``:

==========================  ==========  ==============================
Runs                        Phase (ns)  ``pclk`` edge after ``clk``
==========================  ==========  ==============================
``errors``, ``apb_map``     5.4         0.4 ns
the other four              7.3         2.3 ns
``init``, ``reset_apb``     9.8         4.8 ns
``commit``, ``reset_core``  12.1        7.1 ns
``turn_gate``, ``cycles``   14.6        9.6 ns
==========================  ==========  ==============================

With ``clk`` at 10 ns and ``pclk`` at 40 ns the offset of each ``pclk``
edge from the last ``clk`` edge is the same all through a run, so each run
sees one phase (design review R61, R69). The testbench reads no ``pclk``
period, so no run drifts the phase.

The track buffer changed (every push writes the tail entry, and ready meets
only the load select), so it has a unit bench of its own,
``tests/unit/track_buffer_tb.sv`` (``make unit-track-buffer``), written from
the interface note. A queue model checks every beat taken, every stalled
cycle, ``free_o`` after every edge and the outputs at once on a reset, over
directed cases (back to back, ready toggling, stalls of 10 and 40 cycles,
the buffer filled and drained, resets in a burst) and about 20,000 random
cycles, at 10.0 and 12.5 ns. It was seen to fail on three broken copies
(``free_o`` off by one, data loaded while stalled, reset taken at the next
edge).

The return path's copy ``ring_q`` has an assertion that it equals
``stage_q[3]`` on every edge after reset.

On the RTL of commit ``47c41ab`` the sign-off's coverage reached 97.15% of
lines and 95.02% of branches, and the mutant check caught 27 of 30 and 19 of
20. The survivors are the three of release 1.3 and a new one, ``ring_q``
without its reset, which is equivalent in the same way as ``wb2_en_q``
below: in functional mode the core reset spans a ``clk`` edge, at which the
copy takes ``stage_q[2]``, held at 0 by the same reset, and only an
``rst_n`` pulse between two edges in test mode could leave it unknown, when
the sequencer, its only reader besides the units, recomputes its compare
flags from it on the next edge.

Release 1.5
-----------

The RTL and the locked testbench are those of release 1.4, so the runs,
coverage and mutants above stand, and the testbench lock has no pending row.
The new checks of release 1.5 are in the flow and the hand-off, and each
was seen to fail once on a bad input:

- ``scripts/rc_ratio.py`` on a SPEF cut off after 29,234 of 89,243 nets and
  on one with no net.
- ``scripts/arc_slowdown.tcl`` with one corner's parasitics missing.
- The clock report's pass rule on a log with a failed check, and its log
  rule on a failing command under the build's shell flags.
- The hand-off checks at seven corners (integration note, Checks):
  a min-RC SPEF given at a max-RC corner, another corner's views, a missing
  SPEF, a raised uncertainty, and a model renamed to another corner.

Release 1.5.1
-------------

Release 1.5.1 changes the program (the CT turn reduction), the scan stage
(``scan_out`` gated by ``test_mode``) and the reset tree and ECO stage of
the flow. The locked testbench is unchanged. The new checks, each seen to
fail once on a bad input:

- Run ``ct_turns`` on the program of release 1.5: NaN beats from record 10
  on (BENCH FAIL, 20 errors). The model tests' four wide-turn checks on the
  same program: records not finite, flags and both agreements.
- ``check_arith``'s turn terms without the ``twopi_lo`` step: 0.46 against
  the bound of 4e-7.
- ``make reset-x-routed`` on the first routed netlist of the release
  (``scan_out`` unknown on six chains after reset) and on netlist copies
  with one track buffer flop's ``RESET_B`` tied high.

On the RTL of the release (clean-checkout run of the release record) the
sign-off's coverage reached 97.88% of lines and 95.88% of branches, the
mutant check caught 27 of 30 and 19 of 20 with the survivors above, and the
gate-level runs passed 24 of 24.

Release 1.5.2
-------------

Release 1.5.2 changes only the flow: synthesis maps with the cold slow
cells, the reset trees are built in levels and kept from repair, and the
ECO stage's route takes a second pass. RTL, program and the locked
testbench are those of release 1.5.1. The clean-checkout sign-off of the
release record ran them again: coverage 97.88% of lines and 95.88% of
branches, mutants 27 of 30 and 19 of 20 with the same survivors, and the
gate-level runs 24 of 24 on the new synthesis and routed netlists. The new
netlist is checked as every netlist is: the equivalence check and the
four-state reset check on the routed netlist and the scan flush, all
passed in that run. No new check was written.

Release 1.2.1
-------------

The change of release 1.2.1 was tested by a patch to the testbench, which
the build of commit ``d2c6d38`` applies to a copy together with the RTL
patch. From release 1.3 both patches are folded into ``rtl/`` and ``tb/``,
and the patched testbench is the locked one. It keeps the twelve runs and
adds its checks to them. It judges STATUS from the ports alone: the core is certainly busy from
the ``clk`` edge that takes a detection word to the edge that hands out the
word's last beat, and during a core reset, and certainly idle once neither
holds and a commit's longest busy time has passed. A STATUS read is judged
at the ``pclk`` edge that first sees ``apb_psel``. Bit 3 must read a level
only when that level has held for 1 ``clk`` and 3 ``pclk`` cycles (132.5
ns) before that edge, and reads inside that time are not judged. Bits 1 and
3 must never read 1 together, and bit 3 is never unknown.

==============  ======================================================================
Run             Checks of STATUS[3] and ID
==============  ======================================================================
workload        reads about every 30 ``pclk`` cycles during the scan read 0; reads
                over the last record, then 1 after its last beat
backpressure    ``track_ready`` held low on one held record with no detection
                offered, longer than an update: every read 0, then 1 once the beats
                have left
reset_core      back-to-back reads across the ``rst_n`` pulse: 0 from 3 ``pclk``
                cycles after the fall, never with bit 1; the first transfer after
                the rise is STATUS, then ID, then reads until 1 is seen twice
reset_apb       the first transfer after ``presetn`` is STATUS: 0 on a busy core,
                and 1 after a second ``presetn`` pulse on an idle core
commit          a commit without a track command on an idle core may or may not
                show, 1 is required after; a commit that initialises a track must
                read 0 during the initialisation and 1 after it
apb_map         ID reads 0x494D4D02 here and after each reset
==============  ======================================================================

Each new check was seen to fail once on a wrong expectation (ID 0x494D4D01,
an inverted level in each run, a both-bits rule inverted, an initialisation
assumed 15 cycles long). With the patches applied, the sign-off command's
bench passes all twelve runs (3.5 s of simulation), lines and branches of the
patched RTL are covered at 97.7% and 95.8%, and the mutation check catches 28
of 30 and 18 of 20, with the four survivors of the release below. None of
the 50 drawn mutants falls in the new logic, so the draw says nothing about
it; the checks above were the ones seen to fail.

Known limits of what the testbench sees, from its port view: an APB3
transfer takes two ``pclk`` cycles, so back-to-back reads see every second
edge; the detection buffer's term of the idle level matters for about one
cycle, because the sequencer takes a word at once; a missing reset of
``core_idle_q`` cannot be told apart while STATUS[3] is masked by the core
reset; and nothing within the latency of a change is judged, so a level that
shows early is not an error.

At ``d2c6d38`` the netlist of the change is proven equal to the patched RTL
in two equivalence jobs that chain (``make eco-checks`` there): the patched RTL against
its own synthesis, with the synthesis stages as hints, and that synthesized
netlist against the netlist of the change, gate level against gate level.
The direct proof of the change's netlist against the RTL ended without an
answer after 30 minutes (the hints do not reach logic laid onto spares, and
without them the mixing unit's product was not decided), so it is not used.
The gate-level job was seen to fail on release 1.2's netlist (revision
0x01), which differs on read data bits 0 and 1. The same target runs the
four-state reset run on the patched RTL, the scan flush through all eight
chains of the change's netlist with the new synchronizer's first stage
named, and the floorplan check with the used spares exempt from the tie
rule.

Status
------

Release 1.1 changes only the program. On its list-placed program (commit
``c4f7d65``), the sign-off command's bench, coverage and mutation checks, in
the whole sign-off run of that program's layout, pass all twelve runs
unchanged, with ``scan_cycles`` 61,377 in the workload run and 13 of 13
update counts equal to the reference (1,916 cycles). Lines and branches are
covered at 97.7% and 95.8%, and the mutation check catches 28 of 30 and 18
of 20, with the same four survivors as below. The same figures, with
``scan_cycles`` 65,441 and 2,043 cycles, held for the first program of the
release (searched step order). The outputs of every case but ``workload``
and ``cycles`` are bit for bit those of release 1.0, because the program
issues the same operations in another order. The model tests include
``model/test_placer.py``, which places small writers in written order and
by list placement and checks the four ordering rules of design review R32.
The figures that follow are those of release 1.0.

The figures below come from the sign-off command's bench and mutation checks,
``signoff run -j 4 signoff/dulcimer_imm.toml --only
lock,design,bench,mutants --out build/signoff/mutants_tb``, at commit
``e5f91c1``. Its bench check builds the testbench two-state and plays every
run once. The twelve runs simulate in about 3.9 s together. The same
twelve runs also pass in the four-state simulator (``make bench``) at that
commit.

==============  =======  ======  =================================================
Run             Records  Result  Note
==============  =======  ======  =================================================
workload        32       pass    scan_cycles 69,953 (goal 80,000)
init            5        pass
backpressure    18       pass
commit          5        pass
turn_gate       71       pass
ct_zero         8        pass
errors          12       pass
azimuth_wrap    65       pass
reset_core      14       pass    the count includes the testbench's probe record
reset_apb       9        pass
cycles          13       pass    13 of 13 update counts equal the reference
apb_map         4        pass
==============  =======  ======  =================================================

This run did not include the gate-level runs, the coverage check or the
four-state reset check, so their earlier results are not restated here.

Each check was seen to fail on a deliberately broken input: a flipped bit in
an expected beat, an update count one off, a track buffer that drops beats
under back-pressure, a sequencer that starts a record with room for one
beat, a crossing that accepts a commit while pending, a detection buffer
that accepts before the first commit, a detection buffer that takes words
without raising ready, a ``detection_ready`` or ``apb_pready`` with a path
from an input, a crossing that accepts a commit while the core is in reset,
a generation that survives the APB reset, APB registers left out of reset,
and a track buffer whose ``track_valid`` has no reset (caught by both
testbenches as an unknown control output). The steps added for the mutants
below were seen to fail on the three mutants that they catch.

Mutants
~~~~~~~

The sign-off's mutation check flips or sticks one bit of the RTL at a time
and counts a mutant as caught when a run fails or hangs. It draws 30 mutants
over all modules and 20 more in control logic, of which the bench must catch
26 and 14. A mutant that a proof shows to change no output is replaced by
another.

In an earlier run of the same command at commit ``ab03be1`` the bench caught
27 of 30 and 16 of 20, with seven survivors. The steps added to
``azimuth_wrap`` and ``cycles`` catch three of them, and the run above
catches 28 of 30 and 18 of 20 (three other mutants were proved equivalent
and replaced):

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Mutant
     - Now
     - Reason
   * - ``cordic.sv:528``, bit 1 of ``exponent_final`` inverted in the
       underflow test
     - caught by ``azimuth_wrap``
     - A predicted range of 1.5 * 2^-125 m (exponent field 2) is flushed to
       zero, so the range innovation moves x: beat 0 gives 0x0259456C for
       x, against 0x01400000.
   * - ``cordic.sv:503``, ``round_zero_q`` loaded only when
       ``normalize_valid`` is low
     - caught by ``azimuth_wrap``
     - The zero flag then comes from the cycle before the conversion, which
       for the two wraps that follow a vectoring is the angle in z format.
       An azimuth below 2^-31 rad is 0 there, so the wrap returns +0 in
       place of the azimuth, and the estimate of the x-axis target changes.
   * - ``config_crossing.sv:110``, ``~ack_q`` stuck at 1 in
       ``cfg_request_o``
     - caught by ``cycles``
     - The request stays high after the apply, until the APB side has seen
       the acknowledge and the fall of ``request_q`` has crossed back. The
       sequencer applies the snapshot again and again and takes no word
       meanwhile, so the word offered after the commit took 2,189 cycles
       against 2,184 with the program of release 1.0.
   * - ``rsqrt_seed.sv:88``, ``exponent == 8'hFF`` stuck at 0 in
       ``seed_nan``
     - survives, equivalent
     - A NaN operand gets a zero seed in place of NaN. Every seed is refined
       by Newton steps whose first product takes the same operand (1 - v s
       for the reciprocal, x s for the inverse root), so the refined value
       is NaN with either seed.
   * - ``cordic.sv:444``, ``second_angle_q`` stuck at 1
     - survives, equivalent
     - The flag only turns a packed -pi into +pi. The second result is the
       angle of a vectoring (flag already 1), the sine of a rotation, whose
       magnitude stays near 1 or below, or the +0 of a wrap, which is a
       special value and bypasses the packing.
   * - ``cordic.sv:98``, interval count stuck at 1 in ``start``
     - survives, equivalent
     - ``start`` differs only when ``valid_i`` comes while ``busy_q`` is high.
       The program issues its seven cordic operations at slots 374, 415,
       486, 714, 880, 972 and 1,217 of 1,890, at least 41 cycles apart
       (release 1.1: 70, release 1.0: 75), so none arrives while
       ``busy_q`` is high, and
       the last one is done long before the record ends and the unit's clock
       gate closes. A core reset clears ``busy_q`` in both.
   * - ``operand_bank.sv:40``, ``wb2_en_q`` of lane 2 without reset
     - survives, equivalent
     - In functional mode the core reset is released through its
       synchronizer, so it spans a ``clk`` edge at which ``wb2_en_q`` takes
       the held-low ``wb1_en_q``. Only with ``test_mode`` high and an
       ``rst_n`` pulse between two edges can a writeback finish, and it then
       writes a word of a track that the reset has left uninitialised, whose
       initialisation rewrites all 64 words before any update reads them.

The four survivors stay as listed misses. No test at the ports can catch
them, because no input sequence that the interface allows changes an output.

On release 1.3 (sign-off runs ``so_x3`` of commit ``92f3a74`` and ``so_13``
of ``a5bf8d1``) the same check caught 28 of 30 and 19 of 20, and the
survivors are the first three above. It drew six mutants of gate enables (a
lane register's decode, twice, the
lane's busy term, an APB word strobe, the track buffer's output enable and a
bank transport row bit), and the testbench caught all six. A seventh, the
SRAM write port's delay flop stuck at 1, was set aside by the check's rule
(it changes only a macro's idle pins). No mutant that holds a stage gate
open was drawn. Such a mutant changes no port, since the stage holds data
that nothing reads while invalid, so the testbench cannot catch it; the
gating check does, and was seen to fail on stage 3 held open in every lane
(Clock gating check).
