Dulcimer-IMM interface
======================

Dulcimer-IMM takes one detection word per track update on its detection port,
runs the interacting-multiple-model update of that track and returns a fixed
record of three beats on its track port. Configuration and track
initialisation arrive over APB on their own clock. This note gives what is
seen at the ports and registers, with enough detail to verify the block from
it.

Ports
-----

===================  ====  =====  ========  ===========================================
Port                 Dir   Width  Clock     Function
===================  ====  =====  ========  ===========================================
``clk``              in    1                core clock, 80 MHz or 100 MHz by grade
``rst_n``            in    1      async     core reset, active low, released on ``clk``
``detection_valid``  in    1      clk       detection word offered
``detection_data``   in    128    clk       detection word (below)
``detection_ready``  out   1      clk       block takes the word on a cycle with valid
``track_valid``      out   1      clk       track beat offered
``track_data``       out   128    clk       track beat (below)
``track_ready``      in    1      clk       consumer takes the beat on a cycle with valid
``pclk``             in    1                APB clock, 25 MHz, asynchronous to ``clk``
``presetn``          in    1      async     APB reset, active low, released on ``pclk``
``apb_psel``         in    1      pclk      APB3 select
``apb_penable``      in    1      pclk      APB3 access phase
``apb_pwrite``       in    1      pclk      write when 1
``apb_paddr``        in    12     pclk      byte address, bits [1:0] ignored
``apb_pwdata``       in    32     pclk      write data
``apb_prdata``       out   32     pclk      read data, valid with ``apb_pready``
``apb_pready``       out   1      pclk      transfer ends
``apb_pslverr``      out   1      pclk      transfer refused
``scan_en``          in    1      static    scan shift enable, 0 in functional mode
``test_mode``        in    1      static    test mode, 0 in functional mode
``scan_in``          in    8      shift     scan chain inputs
``scan_out``         out   8      shift     scan chain outputs, bits 0 to 6 on ``clk``, bit 7 on ``pclk``
===================  ====  =====  ========  ===========================================

Both streams follow the usual valid/ready rule. A transfer happens on a rising
edge of ``clk`` where valid and ready are both high. Once ``track_valid`` is
high it stays high, with ``track_data`` unchanged, until the beat is taken.
``detection_ready`` may fall without a transfer. It is low from ``rst_n``
until the first commit after it has been applied (Configuration commit). From
then on, ``detection_ready`` is high whenever the two-word detection buffer
holds fewer than two words. The source of a detection may hold
``detection_valid`` high for any time and may withdraw it or change the word
until it is taken. The block takes the word on the bus at the transfer edge.

Every port is registered inside the block and no combinational path runs from
an input to an output, except the AND with ``test_mode`` in front of each
``scan_out``, which holds the scan outputs at 0 while ``test_mode`` is low.

Detection word
--------------

==========  ==========  ================================================================
Bits        Field       Meaning
==========  ==========  ================================================================
[31:0]      range       measured range in metres, FP32
[63:32]     azimuth     measured azimuth in radians, FP32, magnitude below 256 (wrapped inside)
[95:64]     range_rate  measured range rate in metres per second, FP32
[100:96]    track_id    track 0 to 31
[101]       coast       1: no measurement in this scan, predict and output only
[105:102]   scan_tag    scan count of the detection engine, modulo 16
[127:106]   reserved    ignored, to be sent as 0
==========  ==========  ================================================================

The detection engine sends one word for every initialised track in every
scan. A track that was missed in a scan still gets a word, with ``coast`` set,
so that it is predicted and output and its time base stays right.

The time step of an update is ``dt = k * T``, where ``T`` is the scan interval
register and ``k = (scan_tag - last_tag) mod 16``, with ``last_tag`` the tag
of the track's previous update (or of its initialisation). A second word for
one track in one scan therefore has ``k = 0``. It does not advance the
prediction in time and only applies its measurement. A track may go at most
15 scans without a word.

A word whose range, azimuth or range rate is a NaN or an infinity, or whose
azimuth has a magnitude of 256 rad or more, is taken as a coast, and the
record says so (``bad_measurement``). A word for a track that is not initialised
leaves all state untouched and returns a record with the ``uninitialised``
flag and zeros in all FP32 fields.

Track record
------------

Each detection word gives one record of exactly three beats, in order, with
no beats of other records between them. Records leave in the order in which
their detection words were taken.

====  ==========  ==========  ==========  ==========
Beat  [31:0]      [63:32]     [95:64]     [127:96]
====  ==========  ==========  ==========  ==========
0     x           y           vx          vy
1     mu_cv       mu_ct       mu_ca       status
2     P_xx        P_yy        P_vxvx      P_vyvy
====  ==========  ==========  ==========  ==========

Beat 0 is the combined estimate in Cartesian coordinates (metres and metres
per second, sensor at the origin, x along azimuth 0). Beat 1 holds the new
mode probabilities and the status word. Beat 2 holds the diagonal of the
combined covariance, including the spread of the model means.

Status word:

=======  ===============  =========================================================
Bits     Field            Meaning
=======  ===============  =========================================================
[4:0]    track_id         the track of this record
[5]      uninitialised    the track was not initialised; nothing was updated
[6]      coasted          no model took the measurement
[7]      bad_measurement  the word held a NaN, an infinity or an azimuth out of range
[10:8]   gated_in         per model (CV, CT, CA): innovation inside its gate
[13:11]  pivot_fail       per model: a pivot of S failed ``p > p_min``
[15:14]  reserved         0
[23:16]  generation       generation count of the configuration used
[27:24]  scan_tag         the tag of the detection word
[31:28]  reserved         0
=======  ===============  =========================================================

A record is only started when the track buffer has room for all three beats,
so back-pressure on ``track_ready`` of any length stalls the block between
records and never loses a beat.

APB registers
-------------

All registers are 32 bits wide. FP32 registers hold IEEE single precision
values. Working registers can be read back. Bits outside the fields of
TRACK_CMD and INIT_TAG read 0. A read of COMMIT returns 0 without
``apb_pslverr``. A write to a read-only register,
or any access to an address not in the table, ends with ``apb_pslverr`` high,
reads return 0 and nothing changes. Every transfer ends in its first access
cycle (``apb_pready`` high with ``apb_penable``), except while the APB side is
in reset, when ``apb_pready`` stays low. The APB side leaves reset two
``pclk`` cycles after ``presetn`` rises, because the release goes through a
synchronizer, so a transfer started right after ``presetn`` rises is held by
at most two wait states and then served normally.

=======  =================  ====  ===========  ==========================================
Offset   Name               Kind  Reset        Function
=======  =================  ====  ===========  ==========================================
0x000    ID                 RO    see below    block identifier and revision
0x004    STATUS             RO    see below    commit state and core state
0x008    COMMIT             WO    ..           bit 0: commit; bit 1: with track command
0x00C    GENERATION         RO    0            generation of the last accepted commit
0x010    SCAN_INTERVAL      RW    0x3D4CCCCD   T in seconds (0.05)
0x020    TPM_00 to TPM_22   RW    see below    Markov transition probabilities p_ij,
         (0x020 to 0x040)                      row i (from) major: 0x020 + 4*(3i+j)
0x050    Q_CV               RW    0x40000000   CV white-acceleration density (m2/s3)
0x054    Q_CT               RW    0x40000000   CT white-acceleration density (m2/s3)
0x058    Q_TURN             RW    0x3C23D70A   CT turn-rate density (rad2/s3)
0x05C    Q_CA               RW    0x40000000   CA white-jerk density (m2/s5)
0x060    R_RANGE            RW    0x3E800000   range variance (m2)
0x064    R_AZIMUTH          RW    0x38D1B717   azimuth variance (rad2)
0x068    R_RATE             RW    0x3E800000   range-rate variance (m2/s2)
0x070    GATE_CV            RW    0x41800000   gate threshold on d2, CV (16.0)
0x074    GATE_CT            RW    0x41800000   gate threshold on d2, CT
0x078    GATE_CA            RW    0x41800000   gate threshold on d2, CA
0x07C    PIVOT_MIN          RW    0x3089705F   p_min for pivots of S (1e-9)
0x080    LIKELIHOOD_FLOOR   RW    0xC2C80000   floor of a log-likelihood (-100.0)
0x084    MODE_FLOOR         RW    0x3A83126F   floor of a mode probability (0.001)
0x0A0    TRACK_CMD          RW    0            [4:0] track, [8] 1 = release (uninitialise)
0x0A4    INIT_X             RW    0            initial x (m)
0x0A8    INIT_Y             RW    0            initial y (m)
0x0AC    INIT_VX            RW    0            initial vx (m/s)
0x0B0    INIT_VY            RW    0            initial vy (m/s)
0x0B4    INIT_POS_VAR       RW    0x42C80000   initial position variance (100 m2)
0x0B8    INIT_VEL_VAR       RW    0x42C80000   initial velocity variance (100 m2/s2)
0x0BC    INIT_TURN_VAR      RW    0x3DCCCCCD   initial turn-rate variance (0.1 rad2/s2)
0x0C0    INIT_ACC_VAR       RW    0x41200000   initial acceleration variance (10 m2/s4)
0x0C4    INIT_TAG           RW    0            [3:0] scan tag taken as the track's last
=======  =================  ====  ===========  ==========================================

The transition probabilities reset to 0.90 on the diagonal (0x3F666666) and
0.05 elsewhere (0x3D4CCCCD). The initial mode probabilities of a track are
1/3 each (0x3EAAAAAB).

ID reads 0x494D4D01 in releases 1.0 to 1.2 and 0x494D4D02 from release
1.2.1 on. Bits [31:8] are fixed. Bits [7:0] count revisions of the
register-visible function, so a new mask set with the same function keeps
its revision (release 1.3 reads 0x02, like 1.2.1), and the next change of
function takes 0x03 on whichever base carries it. The SoC's own chip
revision tells mask sets apart. The revision comes from eight tie cells that
a metal-only change can reconnect.

STATUS:

=======  ==============  =================================================
Bits     Field           Meaning
=======  ==============  =================================================
[0]      pending         a commit waits for the core
[1]      core_reset      the core is in reset, as seen on ``pclk``
[2]      core_ready      the core has applied a configuration since reset
[3]      core_idle       the core holds no work (release 1.2.1; 0 before)
[15:8]   generation      generation of the last accepted commit
[31:16]  reserved        0
=======  ==============  =================================================

Software reads ``core_idle`` to apply a configuration between scans rather
than inside one, and to know when the block's clock can stop. The core is
idle when all of these hold, each on a register of the ``clk`` domain:

- the core is out of reset;
- the detection buffer holds no word (a word offered on ``detection_*`` but
  not yet accepted is outside the block and does not count);
- the sequencer runs no update, no initialisation and no commit;
- the track buffer holds no beat, so every beat has left on ``track_*``.

The level is registered on ``clk`` and reaches STATUS through a two-flop
``pclk`` synchronizer without reset. STATUS[3] is that synchronized value
and not STATUS[1], so the two bits never read 1 together. The bit reads 0
after ``presetn`` only while the core itself is not idle.

=========================================  ================================================
Event                                      STATUS[3]
=========================================  ================================================
the core becomes idle or busy, and the     shows the new level at most 1 ``clk`` cycle and
level lasts at least one ``pclk`` period   3 ``pclk`` cycles after the edge at which the
                                           level begins; at the ports of the laid-out
                                           block the clock trees and the crossing's wire
                                           can add one ``pclk`` cycle
a level shorter than one ``pclk`` period   may not show
``rst_n`` falls                            reads 0 from at most 3 ``pclk`` cycles after
                                           the fall, and 0 whenever STATUS[1] reads 1
``rst_n`` rises                            reads 1 once STATUS[1] reads 0 and the idle level
                                           has crossed
``presetn`` falls and rises                unchanged: the first transfer after the reset
                                           reads the core's present state
=========================================  ================================================

A level begins at a ``clk`` edge: busy at the edge that accepts a detection
word or that starts a commit, idle at the edge that hands the last beat of a
record to ``track_ready`` when no detection word is held and no commit
waits. A commit taken while the core is idle starts at the third or fourth
``clk`` edge after the ``pclk`` edge that takes it. A read transfer returns
STATUS as it stands just before the ``pclk`` edge that first sees
``apb_psel``.

A commit taken while the core is idle reads ``pending`` = 1 with
``core_idle`` = 1 until the core applies it. Software that stops ``clk``
must therefore wait for ``core_idle`` = 1 and ``pending`` = 0 together.

Configuration commit
--------------------

Software writes the working registers and then writes COMMIT with bit 0 set.
The commit copies every working register into a held snapshot, raises
``pending`` and adds one to the generation (modulo 256). The core applies the
snapshot between two track updates, never during one, and then acknowledges.
``pending`` falls once the acknowledge has crossed back. The snapshot does
not change from the commit until the acknowledge, so every record uses
exactly one generation, which its status word reports.

With COMMIT bit 1 also set, the commit carries the track command. The core
then initialises the track named in TRACK_CMD from the INIT registers (or
releases it when bit 8 is set) right after applying the configuration, before
it starts the next update. Initialisation writes the three models' states
(turn rate and accelerations zero), diagonal covariances from the INIT
variances, and mode probabilities of 1/3, and sets the track's last tag from
INIT_TAG.

A COMMIT write with bit 0 set while ``pending`` is high, while the
acknowledge of the previous commit has not yet fallen, or while
``core_reset`` is high, is refused with ``apb_pslverr`` and changes nothing.
A COMMIT write with bit 0 clear does nothing and ends without
``apb_pslverr``.

After ``rst_n`` the core holds ``detection_ready`` low until it has applied
a first commit. ``core_ready`` shows this.

Where requests meet
-------------------

===============================================  ==================================================
Requests                                         Outcome
===============================================  ==================================================
Track command and an update of the same track    The update that has started ends on the old state
                                                 and writes back first. The track command is applied
                                                 at the next boundary, so the next update of that
                                                 track starts from the initialised state.
Commit and a track boundary                      The commit is applied at the first boundary after
                                                 its request reaches the core. The record of the
                                                 update before it carries the old generation, the
                                                 next one the new generation.
Commit while one is pending                      Refused with ``apb_pslverr``; the first commit
                                                 stands.
Read and writeback of one bank word in a cycle   The schedule never does this. Every bank word is
                                                 written before it is read again in a later cycle,
                                                 and an assertion in the bank checks it.
Two detections for one track in one scan         Both are processed in arrival order. The second
                                                 has ``k = 0`` and does not advance time.
Detection for a track and a release of it        Whichever reaches the core first is applied first.
STATUS read and a change of ``core_idle``        The read returns the old or the new level while the
                                                 change crosses (STATUS above), never a mix with
                                                 STATUS[1] set.
Commit without a track command while idle        The commit clears ``core_idle`` for one ``clk``
                                                 cycle, which STATUS[3] may not show, and so does a
                                                 commit whose track command releases a track. A
                                                 commit whose track command initialises a track
                                                 keeps the core busy for 89 ``clk`` cycles, which
                                                 shows.
Detection offered while ``detection_ready`` is   The word is outside the block and the core stays
low                                              idle until it is accepted.
``track_ready`` held low with no detection       The core is busy until the last beat has left.
waiting
===============================================  ==================================================

Resets
------

The two resets are independent and either may be asserted alone at any time.

``rst_n`` low resets the core: the sequencer, the processing elements, the
shared units, both stream buffers and the core side of the configuration
crossing. ``detection_ready`` and ``track_valid`` are low during the reset,
and beats held in the track buffer are lost. Every track becomes
uninitialised, and the core configuration returns to its reset values. The
APB side sees ``core_reset`` within three ``pclk`` cycles, drops a pending
commit without applying it (the generation is not taken back) and refuses
commits until the core has left reset. A commit taken after ``rst_n`` falls
and before STATUS.core_reset rises may be applied or dropped, and
STATUS.core_ready shows which. After ``rst_n`` rises the core accepts no
detection until the first commit after the reset has been applied.

``presetn`` low resets the APB side: the working registers return to their
reset values, ``pending`` and the generation clear, and ``apb_pready`` stays
low. No transfer starts while the APB side is in reset (from ``presetn``
falling until the first ``pclk`` edge after its synchronizer releases), so a
transfer held on the bus through the reset writes nothing and commits
nothing, and the snapshot's clock stays stopped. A master must take ``apb_psel``
down before ``presetn`` rises, since a transfer still on the bus then is a new
one. Releases 1.0 to 1.2.1 started a transfer on every ``pclk`` edge of the
reset, so a COMMIT held through ``presetn`` reloaded the snapshot with the
reset values while the core could still apply it (design review, R47). The snapshot has no reset, so a core that is capturing it at that moment
captures a stable, complete configuration. The core goes on updating tracks
with the configuration it holds. A commit that the core had not yet seen is
lost. The first APB transfer after ``presetn`` rises is served normally,
after at most two wait states (APB registers above).

The first cycle after either reset ends is a normal cycle: a detection offered
then waits only for ``core_ready``, and an APB access then completes.
