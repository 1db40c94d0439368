Operand bank rebank
===================

The earlier design gave each PE one 512x32 SRAM, holding that PE's 16 words
of all 32 tracks. The memory release withdrew the 512x32 shape, so each bank
is now two ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros: the north row holds
tracks 0 to 15 and the south row tracks 16 to 31. At N_PE = 4 the block has
eight macros. The technology set-up builds the memory list from the installed
kit and leaves the 512x32 shape out, and the memory-list check after
synthesis stops the build when a netlist references it.

What changed
------------

- Bank organisation. The bank word address stays ``{track[4:0],
  word[3:0]}``. Its top bit now selects the north or the south macro, and the
  lower eight bits address the word inside it (specification, Memories and
  sizing).
- Read data. A macro samples the read address at one rising edge and drives
  its data after the falling edge that follows, so the capture flop gets half
  a cycle: 6.25 ns less the macro's clock-to-data, the uncertainty and the
  derate (specification, Budgets).
- Capture flops. Both rows' read data are caught in the street between the
  rows, at the read ports, 64 flops a column, and then pass one transport flop
  (floorplan note, Channels).
- Bank select. The row is chosen in front of the PE input register, from the
  transport flops of both rows. Synthesis merges the select into the PE, and
  its cells are placed in the street, so only the chosen word goes up the
  column channel.
- Writeback. The last writeback stage of the south row sits in the south
  channel at the macro's outer face, about 900 um from the band. The north row
  gets a padding flop in the same position, so both rows write 3 cycles after
  the bank's input register (design review, R3).

What did not change
-------------------

The read still takes 4 cycles and the writeback 3, for both rows. The program
and the update cycles of every track are the same as with the single macro
(specification, Budgets): 2,158 slots and 2,184 cycles a record in release
1.0, and 1,890 slots and 1,916 cycles in release 1.1, whose program places
the same operations in another order.

.. list-table:: Pipeline stages of the two organisations
   :header-rows: 1

   * - Path
     - One 512x32 macro per PE
     - Two 256x32 macros per PE
   * - Read, 4 cycles
     - address register, macro, output register, transport flop
     - address register, macro, capture flop, transport flop
   * - Writeback, 3 cycles
     - write register at the PE, transport flop, macro input stage
     - writeback register, transport flop, south channel stage or north pad

In release 1.0 the eight macros stand in two rows of four on the die of
2,620 x 1,310 um, and the block passes sign-off (README). On the hand-off
views at ss_100C_1v60 the half-cycle read from a macro to its capture flop
has 4.42 ns of slack (``g_lane[1].u_bank.south_capture_q[7]``), and the
worst path into a macro, the south row's write data, 8.63 ns. Both rest on
the estimated macro views.

Evidence
--------

The reference model compares the two organisations in ``model/banks.py``,
the last step of ``make model-test``. The 512-word organisation takes its
latencies from the single-macro bank and not from the new floorplan (design
review, S5). Both run the same 32-track scan back to back, edge by edge at
the macros, and must give the same latencies, cycles per record and bank
contents. At commit ``6996163`` it printed::

    two 256x32 macros per PE: read 4 cycles, writeback 3 cycles, update cycles [2184], 0 timing problems
    one 512x32 macro per PE: read 4 cycles, writeback 3 cycles, update cycles [2184], 0 timing problems
    PASS both organisations give the same read latency, writeback latency, cycles per record and bank contents

With the program of release 1.1 (commit ``c4f7d65``) it prints::

    two 256x32 macros per PE: read 4 cycles, writeback 3 cycles, update cycles [1916], 0 timing problems
    one 512x32 macro per PE: read 4 cycles, writeback 3 cycles, update cycles [1916], 0 timing problems
    PASS both organisations give the same read latency, writeback latency, cycles per record and bank contents

.. list-table:: Testbench and bank figures
   :header-rows: 1

   * - Run
     - Result
     - Source
   * - testbench run ``cycles``: every record's update cycles against the
       reference, tracks in both rows
     - 13 of 13 equal
     - verification plan, Status (commit ``e5f91c1``), and a four-state run
       at commit ``6996163``
   * - testbench run ``workload``: a 32-track scan
     - 69,953 cycles (goal 80,000)
     - the same two runs
   * - bank testbench (``make infra-bank``), seed 1: 4-cycle read and 3-cycle
       writeback of both rows against a reference array
     - pass, 15,002 reads checked (7,550 north, 7,452 south)
     - four-state run at commit ``6996163``
   * - bank testbench, seed 2
     - pass, 15,080 reads checked (7,486 north, 7,594 south)
     - four-state run at commit ``6996163``
   * - bank testbench with a read forced onto its own write edge
       (``make infra-collision``)
     - stops on ``north word 12 read at its write edge``
     - four-state run at commit ``6996163``

The bank also carries assertions that its read data arrive exactly 4 cycles
after the read and that no word is read at its own write edge. On a netlist
holding one 512x32 macro, the memory-list check stopped with ``1 instance(s)
of sky130_sram_2kbyte_1rw1r_32x512_8, which the memory list leaves out``.

The bank testbench uses a behavioural model of the macro that drives its data
at the falling edge without delay, so it cannot judge the half-cycle read. That path is judged by timing alone, on the estimated
slow and fast macro views (specification, Memories and sizing).
