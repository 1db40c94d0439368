Dulcimer-IMM configuration crossing
===================================

The configuration moves from ``pclk`` to ``clk`` as one held snapshot under a
four-phase request and acknowledge. Only three kinds of signal cross between
the clocks: the request and acknowledge, each through a two-flop synchronizer,
the synchronized resets, and the snapshot itself, which does not change from
request to acknowledge. The crossing lives in ``config_crossing``. The APB
registers in ``apb_registers`` decide whether a commit is taken.

Design
------

On the APB side, a commit that is taken loads every working register into
``snapshot_q``, together with the new generation and the track command flag
(COMMIT bit 1), and raises ``request_q``. The snapshot flops sit behind their
own clock gate, which opens only for that one ``pclk`` edge. They have no
reset, so nothing but a commit ever changes them.

On the core side, ``u_request_sync`` brings the request to ``clk`` and the
crossing raises ``cfg_request_o``. The sequencer answers with a one-cycle
``cfg_apply_i`` between two track updates. That edge copies the snapshot
into ``cfg_o`` through a second clock gate, sets ``cfg_ready_o`` and raises
the acknowledge ``ack_q``. In the next cycle ``track_cmd_valid_o`` is high
for one cycle if the commit carried a track command, and ``track_cmd_o`` then
holds its fields. A ``cfg_apply_i`` without ``cfg_request_o`` is ignored.

The acknowledge returns through ``u_core_state_sync``. When it arrives,
``request_q`` falls and with it STATUS.pending. The core drops its
acknowledge once it sees the request low, and the next commit is taken only
after that low has also crossed back.

=====  ======  ====================================================  =========================
Step   Clock   Event                                                 Latency
=====  ======  ====================================================  =========================
1      pclk    commit taken: snapshot loaded, ``request_q`` high     edge of the APB setup phase
2      clk     ``cfg_request_o`` high                                2 to 3 ``clk`` edges
3      clk     ``cfg_apply_i``: ``cfg_o`` loaded, ``ack_q`` high     when the sequencer chooses
4      pclk    acknowledge seen, ``request_q`` and pending low       2 to 3 ``pclk`` edges
5      clk     request seen low, ``ack_q`` low                       2 to 3 ``clk`` edges
6      pclk    acknowledge seen low, next commit allowed             2 to 3 ``pclk`` edges
=====  ======  ====================================================  =========================

A COMMIT write with bit 0 set is refused with ``apb_pslverr`` while
``request_q`` is high (step 1 to 4), while the acknowledge is still seen high
(step 4 to 6), or while the core is seen in reset. A refused commit changes
neither the snapshot nor the generation.

The snapshot paths from ``pclk`` flops to ``cfg_o`` are timed only by the
maximum delay of the crossing constraints. The snapshot has then been stable
for at least two ``clk`` edges when step 3 samples it.

Resets
------

Each side also watches the other side's reset, as the interface note
requires.

Core reset (``rst_n``)
   The core side clears ``cfg_o`` to the reset values, ``cfg_ready_o``,
   ``ack_q`` and the arming flag ``armed_q``. On the APB side the core's
   synchronized reset clears ``u_core_reset_stretch``, a reset synchronizer
   clocked by ``pclk``, at once. Its output is synchronized again by
   ``u_core_state_sync``, because it falls at any time within a ``pclk``
   cycle. STATUS.core_reset therefore rises two ``pclk`` edges after the core
   reset, and falls at the fourth ``pclk`` edge after the core's own reset has
   been released (two edges in ``u_core_reset_stretch``, two in
   ``u_core_state_sync``). Even a core reset of a single ``clk`` cycle is seen for at least
   one ``pclk`` cycle. While it is high, ``request_q`` is cleared and commits
   are refused. The generation keeps its value.

Pending commit and an ``rst_n`` pulse
   The request synchronizer resets to 1, and the core side arms only after it
   has seen the request low. A request raised before the reset may still be
   high when the core leaves reset, but it is never applied: the APB side
   drops it while STATUS.core_reset is high, the core sees it fall and arms,
   and only the next commit is applied. ``cfg_ready_o`` stays low until then,
   so ``detection_ready`` does too.

APB reset (``presetn``)
   The working registers return to their reset values, and ``request_q`` and
   the generation clear. The snapshot has no reset. A core that copies it
   while ``presetn`` is low, or in the two or three ``clk`` cycles before it
   sees the request fall, copies the complete snapshot of the last commit. A
   commit that the core had not yet seen is lost. The three synchronizers
   toward ``pclk`` in ``u_core_state_sync`` have no reset either, because
   they follow core state, so STATUS shows the true core state in the first
   transfer after the reset.

APB side leaving reset
   ``apb_registers`` and the APB side of the crossing leave reset at the
   second ``pclk`` edge after ``presetn`` rises. A transfer started before
   that is answered as soon as the reset has gone, after at most two wait
   states. The next request can rise no earlier than about two ``pclk``
   periods after ``presetn`` fell, while the core drops a stale acknowledge
   within four ``clk`` periods of the request falling. This order holds as
   long as four ``clk`` periods are shorter than two ``pclk`` periods (50 ns
   at 80 MHz and 40 ns at 100 MHz, against 80 ns), so an old acknowledge is never
   taken for a new one.

The crossing testbench runs each reset alone at a random point of the
handshake, with the clocks at 12.5 ns and 40 ns and a random phase, and
checks that every configuration the core applies equals exactly one
committed snapshot.

Core idle (release 1.2.1)
-------------------------

Release 1.2.1 adds one crossing from ``clk`` to ``pclk``: the level
``core_idle_q`` (interface note, STATUS[3]). It is a register of the
``clk`` domain, cleared by the core reset, and it changes only at the ends
of core work, so it is a slow level and needs no handshake. A two-flop
synchronizer on ``pclk`` without reset carries it, like the core-state
synchronizer above, and STATUS[3] is its output and not STATUS.core_reset.

- ``rst_n`` falls: ``core_idle_q`` clears at once with the core reset, and
  the synchronizer carries the 0 within two or three ``pclk`` edges. STATUS.core_reset
  rises within three, and either one is enough to read 0.
- ``rst_n`` rises: ``core_idle_q`` sets on the first ``clk`` edge after the
  core leaves reset, and STATUS[3] shows 1 only once STATUS.core_reset has
  fallen as well, so the two bits never read 1 together.
- ``presetn``: the synchronizer has no reset, so the first transfer after
  the APB reset reads the true level.

Each level of at least one ``pclk`` period is seen: ``core_idle_q`` takes it
one ``clk`` edge after it begins, the first stage at one of the next two
``pclk`` edges (the first edge may go metastable), and the second stage at
the edge after that, so it shows within 1 ``clk`` and 3 ``pclk`` cycles in the RTL. In the layout the
``clk`` tree is about 1.4 ns longer than the ``pclk`` tree at ss and the
crossing's wire may take up to its maximum delay of one ``clk`` period, so a ``pclk`` edge
can come too early to capture and the bound at the ports is 1 ``clk`` and 4
``pclk`` cycles. A
shorter level, such as the single ``clk`` cycle of a commit without a track
command, can fall between two ``pclk`` edges and is then not seen. That is
allowed: software waits for idle, and a short busy level ends idle again.

The change is made in metal only (specification, Release 1.2). The register
and the two stages are spare scan flops of release 1.2, placed side by side
where they are a pair and stitched first stage then second stage, so that no
chain ends on the first stage. The layout keeps the spares' names:

================================================  =================================================
Patched RTL                                       Layout of release 1.2.1
================================================  =================================================
``core_idle_q``                                   ``clk`` flop of the spare cluster nearest its terms
``u_config_crossing/u_idle_sync/stage1_q``        first ``pclk`` flop of a spare pair in the APB part
``u_config_crossing/u_idle_sync/q``               second flop of that pair
================================================  =================================================

The cluster nearest the sequencer's state register and the detection
buffer's valid register takes ``core_idle_q`` (``spare_west_11`` in the
layout of release 1.2), and the ``pclk`` pair nearest the read data register
takes the synchronizer (``spare_west_0``); runs/eco_121_spares.txt lists
every spare the change uses. The spare flops keep their names, and the change gives their outputs the
RTL's names (``core_idle_q``, ``u_config_crossing.u_idle_sync.stage1_q`` and
``u_config_crossing.core_idle_seen``), by which the ECO configuration's
crossing entry and the scan flush of the change find them. The floorplan
check treats the first flop of every spare pair as a first stage. The table
below lists the first stages of release 1.2.

Wrappers
--------

Clock gates, synchronizers and SRAMs are instantiated only inside their
wrappers.

================  ============================================================
Wrapper           Contents
================  ============================================================
``clock_gate``    ``sky130_fd_sc_hd__sdlclkp_4``. ``enable`` drives GATE and
                  ``scan_en`` drives SCE, so shift runs every gated clock.
``reset_sync``    Two flops, cleared by ``rst_n_i``, released on the second
                  edge of ``clk``. With ``test_mode`` high the output is the
                  pin itself, so scan controls every reset.
``sync_2ff``      Two flops per bit, parameters WIDTH and RESET_VALUE. An
                  instance whose ``rst_n`` is tied high has no reset.
``sram_256x32``   The 256x32 macro with port 0 for writes and port 1 for
                  reads. Each chip select is active only in a cycle that uses
                  its port.
================  ============================================================

The crossing uses two clock gates: ``u_snapshot_gate`` on ``pclk``, enabled
by a commit that is taken, and ``u_config_gate`` on ``clk``, enabled by an
applied snapshot.

Synchronizer first stages
-------------------------

These flops can go metastable. A scan chain must not end on them, and the
crossing check lists them as synchronizer first stages. The paths are below
the top level ``dulcimer_imm``.

=====================================================  ======  ====================================
First stage                                            Clock   Carries
=====================================================  ======  ====================================
``u_core_reset/stage1_q``                              clk     release of ``rst_n``
``u_apb_reset/stage1_q``                               pclk    release of ``presetn``
``u_config_crossing/u_core_reset_stretch/stage1_q``    pclk    release of the core reset
``u_config_crossing/u_core_state_sync/stage1_q[2]``    pclk    core out of reset
``u_config_crossing/u_core_state_sync/stage1_q[1]``    pclk    acknowledge ``ack_q``
``u_config_crossing/u_core_state_sync/stage1_q[0]``    pclk    ``cfg_ready_o`` for STATUS.core_ready
``u_config_crossing/u_request_sync/stage1_q``          clk     request ``request_q``
``u_config_crossing/u_idle_sync/stage1_q``             pclk    ``core_idle_q`` for STATUS.core_idle
=====================================================  ======  ====================================

Each is followed by its second stage (``stage2_q`` in ``reset_sync``, ``q``
in ``sync_2ff``) in the same instance, on a net that the layout flow marks
dont_touch, so that no repair or hold buffer is put between the stages.
