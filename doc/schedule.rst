Dulcimer-IMM schedule
=====================

The track update runs on a ring of four FP32 fused multiply-add elements (PE 0
to PE 3, west to east) and three shared units at the west end. The sequencer
steps through a fixed program of kernels. A kernel is a loop nest that issues
one instruction per iteration, and every PE executes the same instruction on
its own registers and its own bank. This note defines the array, the
instruction, the program format and the timing exactly enough for the
reference model to run the program cycle for cycle and bit for bit.

Array
-----

Each PE (lane p) contains:

- an ``fp32_fma`` with a latency of 5 cycles;
- 32 local registers of 32 bits (``r0`` to ``r31``) in two windows of 16, one
  write port and three read ports;
- an input register for its own bank's read data;
- a west input, which is the east output register of lane p-1 (for lane 0,
  the entry register at the west end of the ring);
- an east output register, which takes either the lane's own result or its
  west input;
- a writeback output to its own bank, which carries either the lane's own
  result or a word from the ring.

The east output of lane 3 enters the return path, three register stages that
run back west across the array. The last stage feeds the test comparators and
the record fields in the sequencer, the shared units (``cordic``,
``rsqrt_seed``, ``mixing_unit``) and the entry register in front of lane 0,
so the array and the shared units form a ring. Bank q takes ring writes from
the return path where it passes column q.

We number instructions by the slot in which they are issued. Slot 0 is the
first instruction of the program. Lane p executes instruction x in cycle
``x + p`` (the skew follows the instruction as it moves east), so a value
passed from lane to lane through the west inputs meets the same instruction
in every lane. The bank read for lane p is requested 5 cycles before the lane
executes the instruction (one cycle in the request register, then exactly 4
cycles from the bank's address register to the PE input register).

Instruction
-----------

An instruction computes ``(-1)^np * a * b + (-1)^nc * c`` with one rounding
in every active lane. Each of a, b and c selects one source:

=====  =========  ============================================================
Code   Source     Value in lane p for instruction x
=====  =========  ============================================================
0      ``RF``     register ``ra``, ``rb`` or ``rc`` of the lane
1      ``BANK``   word ``read_word`` of the current track in bank p
2      ``WEST``   the lane's west input (see Ring values)
3      ``FWD``    the lane's own result of instruction x - 6
4      ``CONST``  constant ``constant`` (see Constants), the same in every lane
5      ``ONE``    +1.0
6      ``ZERO``   +0.0
=====  =========  ============================================================

The result of an active lane goes to any of:

- register ``rd`` (``rf_write``);
- word ``write_word`` of the current track in the lane's own bank
  (``bank_write``);
- the lane's east output (``east``).

A lane is active when its bit in ``lanes`` is set and the kernel runs (see
Conditions). An inactive lane computes nothing and writes nothing, and its
east output passes its west input on. A copy is written ``a * ONE - ZERO``
(``negate_addend`` set), which keeps the sign of a zero. Like every result, a
copy flushes a subnormal to zero and turns a NaN into 0x7FC00000.

Besides the lane operation, an instruction carries ring operations, which act
on its ring value ``ring(x)`` when it reaches the west end:

- ``loop``: ``ring(x)`` enters lane 0 as the entry value of instruction x + 14;
- ``unit``: a shared-unit operation on ``ring(x)`` (see Shared units);
- ``test``: a comparison of ``ring(x)`` that sets a flag (see Flags);
- ``out``: ``ring(x)`` becomes record field ``out_field``;
- ``ring_write``: ``ring(x)`` is written to word ``ring_word`` of the current
  track in bank ``ring_bank``.

Ring values
-----------

The east output of lane p, seen by lane p+1 when it executes instruction y,
is the result of instruction y - 6 in the highest active lane q <= p whose
instruction sets ``east``. Without such a lane it is the entry value of
instruction y. The same rule gives:

- ``WEST`` in lane p for instruction y: the result of instruction y - 6 in
  the highest lane below p that sends it east, or else ``entry(y)``;
- ``ring(x)``: the result of instruction x in the highest lane that sends it
  east, or else ``entry(x + 6)``.

The entry value ``entry(y)`` is, in this order of priority:

1. a shared-unit result that is due at slot y;
2. ``ring(y - 14)`` if instruction y - 14 sets ``loop``;
3. +0.0.

The program must not schedule two of these for one slot, and every
shared-unit result must be due at or before the program's last slot. Every
ring register is cleared by ``rst_n`` and a record starts with an idle ring,
so every ``WEST`` value is defined.

Timing
------

Distances are in slots, from the instruction x that produces a value to the
instruction y that uses it.

==========================================  ==================================
Path                                        Distance
==========================================  ==================================
``FWD``, same lane                          y = x + 6 exactly
register ``rd``, same lane                  y >= x + 7
east send to a higher lane (``WEST``)       y = x + 6 exactly
``loop`` to ``WEST`` of every lane          y = x + 14 exactly
shared unit, result 0 and result 1          y = x + 15 + L and x + 16 + L
own bank write, read by the same lane       new at y >= x + 14, old at
                                            y <= x + 12, y = x + 13 forbidden
ring write to bank q, read by lane q        new at y >= x + 21 - 2q, old at
                                            y <= x + 19 - 2q,
                                            y = x + 20 - 2q forbidden
``test`` to a kernel condition              first slot of the kernel >= x + 24
``out`` to the record                       by the end of the program
==========================================  ==================================

The bank distances follow from fixed edges. A lane p write of instruction x
reaches the bank's writeback register at edge ``x + p + 7`` and the macro at
``x + p + 10``. A ring write of instruction x reaches bank q's writeback
register at ``x + 14 - q`` and the macro at ``x + 17 - q``. A read of lane p
for instruction y samples the macro at ``y + p - 3`` (its address register
edge is one earlier). The forbidden slot is the one in which the macro would
sample the read and the write of one word at the same edge, and the bank's
assertion flags it.

A bank's writeback port takes one word per cycle. A lane q write of
instruction x' and a ring write to bank q of instruction x collide when
``x' = x + 7 - 2q``, and the program must not schedule that.

Registers are not cleared between records. The program must write a register
in a record before it reads it there, and may use ``FWD`` only from an
instruction that the lane executed.

Constants
---------

The constant of an instruction is one of 64 values. The detection fields
and the scan count are those of the record's word. The configuration values
are those applied at the record's start.

==========  =================================================================
Index       Value
==========  =================================================================
0 to 15     ``LITERAL[index]`` of the program package
16          range
17          azimuth
18          range rate
19          k as FP32 (0.0 to 15.0)
20          SCAN_INTERVAL
21 to 24    Q_CV, Q_CT, Q_TURN, Q_CA
25 to 27    R_RANGE, R_AZIMUTH, R_RATE
28 to 30    GATE_CV, GATE_CT, GATE_CA
31          PIVOT_MIN
32          LIKELIHOOD_FLOOR
33          MODE_FLOOR
34 to 42    TPM_ij at 34 + 3i + j
43 to 51    mixing matrix at 43 + 3i + j: TPM_ij, or the identity when k = 0
52 to 55    INIT_X, INIT_Y, INIT_VX, INIT_VY
56 to 59    INIT_POS_VAR, INIT_VEL_VAR, INIT_TURN_VAR, INIT_ACC_VAR
60 to 63    +0.0
==========  =================================================================

Shared units
------------

A shared-unit operation takes ``ring(x)`` at the west end. Two-operand
operations take their first operand from the unit register ``U``, which an
earlier ``HOLD`` loaded. Results enter lane 0 as entry values, result 0 at
slot x + 15 + L and result 1 at x + 16 + L, where L is the unit's latency.
The functions are those of the arithmetic note and the arithmetic model, bit
for bit.

====  ==========  =====================  ==============================  =======
Code  Operation   Operands               Results                         Unit
====  ==========  =====================  ==============================  =======
0     none
1     ``HOLD``    ring(x)                U = ring(x), no result
2     ``VECTOR``  x = U, y = ring(x)     0: hypot(x, y), 1: atan2(y, x)  cordic
3     ``ROTATE``  theta = ring(x)        0: cos theta, 1: sin theta      cordic
4     ``WRAP``    ring(x)                0: angle wrapped to (-pi, pi],  cordic
                                         1: +0.0
5     ``RECIP``   ring(x)                0: seed of 1/x                  rsqrt_seed
6     ``RSQRT``   ring(x)                0: seed of 1/sqrt(x)            rsqrt_seed
7     ``LN``      ring(x)                0: ln x                         mixing_unit
8     ``EXP``     ring(x)                0: exp x                        mixing_unit
9     ``MAX``     U, ring(x)             0: max(U, ring(x))              mixing_unit
====  ==========  =====================  ==============================  =======

Every cordic operation delivers both results, so its result 1 slot is taken
even for ``WRAP``. The latencies and the cordic's interval are those of the
arithmetic note:

===============  ==  ========================================
Unit             L   Result 0 and result 1 at slot
===============  ==  ========================================
``cordic``       42  x + 57 and x + 58, one operation per 40
                     slots
``rsqrt_seed``   2   x + 17
``mixing_unit``  8   x + 23
===============  ==  ========================================

Flags
-----

The sequencer keeps 16 flags per record. They are cleared when the record
starts, and bits 6, 7 and 9 are then set from the detection word.

======  ================  ==========================================================
Bit     Name              Set by
======  ================  ==========================================================
0-2     ``GATED_m``       test ``GATE`` m: ``ring(x) <= GATE_m``, not ``COAST`` and
                          not ``PIVOT_FAIL_m``
3-5     ``PIVOT_FAIL_m``  test ``PIVOT`` m: set when ``ring(x) > PIVOT_MIN`` is
                          false (sticky)
6       ``COAST``         the coast bit, or ``BAD``
7       ``BAD``           range or range rate is a NaN or an infinity, or the
                          azimuth has an exponent field of 135 or more
8       ``COASTED``       read only: ``COAST`` or no ``GATED_m`` set
9       ``KZERO``         k = 0
10-12   ``SMALL_s``       test ``SMALL`` s: ``abs(ring(x)) < TEST_THRESHOLD[s]``
13-15                     always 0
======  ================  ==========================================================

Models are numbered CV 0, CT 1 and CA 2. A test takes ``test`` (0 none,
1 ``GATE``, 2 ``PIVOT``, 3 ``SMALL``) and ``test_select`` (m or s, 0 to 2;
3 makes the test do nothing).
Comparisons read an operand with a zero exponent field as a zero of its
sign, treat -0 and +0 as equal and are false when either operand is a NaN.

An azimuth of 256 rad or more in magnitude (exponent field 135 and above,
infinities and NaNs included) counts as bad, because the cordic's wrap returns
a NaN there.

The status word of the record takes ``gated_in`` from bits 0 to 2,
``pivot_fail`` from bits 3 to 5, ``coasted`` from bit 8 and
``bad_measurement`` from bit 7, as they stand after the last instruction.

Conditions
----------

A kernel runs when ``((flags & cond_mask) == (cond_value & cond_mask))``
differs from ``cond_invert``. A kernel that does not run still takes all of
its slots, with no active lane and no ring operation. Every record therefore
takes the same number of cycles, and the distances above never depend on
data. The flags are read once, before the kernel's first slot.

A ``GATE`` or ``SMALL`` test decides the kernels that read its flag after
it, so a program must not test that flag again before one of them has read
it. ``PIVOT`` flags are sticky and may be tested several times. The
reference model refuses a program that breaks either this rule or a distance
of the timing table.

Program format
--------------

The program is the package ``schedule_pkg`` in ``rtl/schedule_pkg.sv``. It
imports ``isa_pkg``, which defines ``kernel_t`` and the code names of this
note, and holds:

.. code-block:: systemverilog

   localparam logic [31:0] LITERAL        [16] = '{...};
   localparam logic [31:0] TEST_THRESHOLD [3]  = '{...};
   localparam logic [5:0]  INIT_CONST     [4][16] = '{...};  // [lane][word]
   localparam int          KERNELS = ...;
   localparam kernel_t     PROGRAM [KERNELS] = '{...};

Each entry of ``PROGRAM`` is an assignment pattern that names every field
of ``kernel_t``:

===================  =====  ===================================================
Field                Bits   Meaning
===================  =====  ===================================================
``outer``            5      outer loop count, 1 to 16 (index i)
``middle``           5      middle loop count, 1 to 16 (index j)
``inner``            5      inner loop count, 1 to 16 (index k)
``pad``              6      idle slots after the last iteration, 0 to 63
``cond_mask``        16     flags that the condition looks at
``cond_value``       16     their required values
``cond_invert``      1      run when the comparison fails instead
``lanes``            4      active lanes, bit p for lane p
``a_source``         3      source of a
``b_source``         3      source of b
``c_source``         3      source of c
``negate_product``   1      np
``negate_addend``    1      nc
``ra``, ``rb``,      17     register fields, see below
``rc``
``constant``         20     constant field, see below
``read_word``        16     address field
``rf_write``         1      write the result to ``rd``
``rd``               17     register field
``bank_write``       1      write the result to ``write_word`` of the own bank
``write_word``       16     address field
``east``             1      send the result east
``loop``             1      ring operation
``unit``             4      shared-unit operation code
``test``             2      test code
``test_select``      2      model or SMALL flag of the test
``out``              1      take ``ring(x)`` into the record
``out_field``        16     address field, record field 0 to 11
``ring_write``       1      write ``ring(x)`` to a bank
``ring_bank``        2      bank of the ring write
``ring_word``        16     address field
===================  =====  ===================================================

An address field is four hexadecimal digits ``{base, outer stride, middle
stride, inner stride}``, for example ``16'h3104``. Its value in iteration
(i, j, k) is ``(base + i*so + j*sm + k*sk) mod 16``, so a stride of F steps
down by one. A register field has the window w (0 or 1) as a fifth digit in
front, for example ``17'h1_3104``, and names register ``16*w`` plus the
address, so a kernel stays inside one window. The constant field has a base
of two digits (0 to 63) and three one-digit strides, for example
``20'h22_300``, and its value is taken modulo 64. Iterations run with k innermost, one per slot. A kernel takes
``outer * middle * inner + pad`` slots, and the next kernel starts in the
following slot.

Record fields 0 to 11 are the track record's words in beat order (field f
sits in beat f/4 at bits ``32*(f mod 4)``). Field 7 is the status word and
cannot be written. Fields 12 to 15 do not exist. Fields are +0.0 when a record
starts.

The program writer places the 64 algorithm words in the banks, 16 words per
bank. ``INIT_CONST[p][w]`` names the constant (normally 52 to 59, or a
literal such as 0.0 or 1/3) that a track command writes to word w of bank p.

Track-update program
--------------------

The program is generated by ``model/write_schedule.py`` from the kernel
descriptions of ``model/track_program.py``. Lane a works on component a: while
a model is processed, its registers hold row a of that model's covariance in
column order and the state component, and the scalar terms of the
measurement update are the same in every lane. The program runs the start of
the record (mode probabilities, ``c_j``, ``ln c_j``, mixing weights) and mixes
in place. It then gathers, predicts, writes back and updates CA and then CV in
window 0 while CT does the same in window 1, and ends with the mode
probabilities and the combined estimate in window 0.

- The two windows run at once. Every phase of a model uses nearly all 16
  registers of its window, and the models share nothing but the ring, the
  shared units and the banks' writeback ports, so two models' dependency
  chains fill each other's idle slots. While both windows have steps left,
  the writer takes the next step from the window that has placed least far.
  The kernels are then placed again by critical path (List placement
  below).
- Each window has its own ``SMALL`` flag for the range clamp (1 in window 0,
  2 in window 1), so that one window's test cannot change a flag that the
  other still reads.
- A sum over the four lanes runs the same six iterations four times in a
  row, with ``c`` from ``WEST`` and every lane sending east, so that each
  lane adds its term to its west neighbour's sum of six slots before. Lane 3
  holds the sums in the fourth pass, which loops them to every lane. Lane 0
  must see +0.0 at its west input throughout, so no loop or unit value may
  enter during those 24 slots.
- A value goes to every lane by ``loop``. A neighbour's value goes east by
  one lane in six slots, and lane 0 takes lane 3's value from the ring.
- Kernels tied to each other by a ring value, a unit result, ``FWD`` or the
  unit register form a bundle with fixed distances. A bundle is placed at the
  first slot from which every kernel finds its register and bank operands
  landed, its slots idle and its writes in order behind every read and write
  placed before it. The placer also keeps the values that placed kernels
  take from the ring intact: no other bundle's east output may reach their
  ``WEST`` inputs, no value may enter lane 0 where they expect the entry, no
  ``HOLD`` may come between a bundle's ``HOLD`` and its use, cordic
  operations keep their interval, and a flag is not tested again before its
  readers. One-slot kernels that continue the previous kernel's strides are
  merged into it.

The program uses 15 of the 16 literals. ``TEST_THRESHOLD`` is 1.0 for
``SMALL`` 0 (the CT series switch on ``abs(w dt)``) and 1.0 for ``SMALL`` 1
and 2 (the range clamp on ``x^2 + y^2``). CT's prediction also tests
``theta 2^-24`` against ``SMALL`` 2 for its turn limit, before CT's own range
clamp tests it again. The program has 754 kernels. Its list placement takes
1,881 slots, and idle slots after the last kernel hold it at 1,890, so that
the update keeps the cycle count of earlier releases. A record therefore
takes 1,916 cycles and a 32-track scan takes 61,377 of the 80,000 cycles,
which allow 2,497 per record (32 (U + 2) + 1 cycles a scan).

List placement
~~~~~~~~~~~~~~

Placed in the order written, each kernel takes its first free slot, so a
window's later kernels can take the slots that the other window's critical
chain needs. The writer therefore places the program twice
(``model/list_placer.py``):

- The first placement, in written order, records each top-level call of
  the writer (a kernel, a group or a bundle) as an item with the kernels
  it placed. An item keeps its kernels' distances; only its start moves.
- Items are tied by the registers, bank words and flags they read and
  write, in written order: a read to the last write before it, and a write
  to the reads and the write before it. A gate test also reads its model's
  ``PIVOT`` flag. The weight of a tie is the least distance between the two
  starts: a register lands 7 slots after its write, a bank word 14, a flag
  24 after its test, and a write comes no earlier than the reads of the
  value it replaces.
- The height of an item is its longest weighted path to the end of the
  record.
- The second placement starts empty. At each step every item whose
  predecessors are placed is tried at its first fitting slot, and the one
  with the largest height less 50 times its delay beyond the earliest of
  them is placed there. The rules above hold as in the first placement,
  and the executor checks them again.

The ties only order the placement; the slots still come from the rules. A
bundle written in a loop must bind its loop variables, because it is built
again after the loop has moved on, and the writer refuses a call whose
variables have changed since the first placement. The weight of 50 came
from ``make placement-sweep`` (0 to 100 in steps of 2: 2,015 slots at 0,
1,881 at 50 and 52, 1,933 at 100).

Sequencing
----------

Between records the sequencer is idle. In an idle cycle it serves, in this
order:

1. a waiting configuration: it pulses ``cfg_apply``, the new configuration
   holds from the next cycle, and that cycle is busy with the track command
   (item 2), so the sequencer is idle again two cycles after the pulse, or 90
   after it when a track is initialised;
2. the track command of the configuration just applied: a release clears the
   track's ``initialised`` flag; an initialisation issues 64 instructions,
   one per bank word, in lane order within each word
   (``CONST(INIT_CONST[p][w]) * ONE - ZERO`` to word w of lane p), then sets
   ``initialised`` and ``last_tag = INIT_TAG`` once the writes have landed;
3. a detection word, when the track buffer has at least 3 free beats.

For a detection taken in cycle a, the sequencer classifies the word in cycle
a + 1 (``BAD``, ``COAST``, ``KZERO``, ``k``, ``initialised``). If the track is
not initialised, it pushes the three beats of a record that holds zeros and
a status word with ``track_id``, ``uninitialised``, ``generation`` and
``scan_tag``, in cycles a + 2 to a + 4, returns to idle in cycle a + 5, and
nothing else changes.

Otherwise slot 0 of the program is cycle a + 10 and slot x is cycle a + 10 +
x. With S the total number of program slots, the sequencer pushes beats 0,
1 and 2 in cycles a + S + 25 to a + S + 27 (15 cycles after the last slot,
when its ring operations have landed), sets ``last_tag`` to the word's scan
tag and returns to idle in cycle a + S + 28.

Cycle count
-----------

The detection buffer offers a word to the sequencer from the edge that takes
it at the port, and the track buffer offers a beat at the port from the edge
that takes it from the sequencer. For a detection taken at the port when the
sequencer is idle, the count from that edge to the edge at which beat 0 is
first valid at the port is therefore:

- S + 26 for an initialised track (coast, bad measurement and every gate
  case included);
- 3 for a track that is not initialised.

The program and the slot at which each bank word is read or written do not
depend on the track's row. The 512-word organisation has the same 4-cycle
read and the same writeback latency, so it runs the same program with the
same count.
