Dulcimer-IMM scan chains
========================

Every flop of ``dulcimer_imm`` is a scan flop, and the layout flow stitches
them into 8 chains by place after the first global placement (floorplan
note, Scan). Chains 0 to 6 run on ``clk`` and chain 7 on ``pclk``, chain i
from ``scan_in[i]`` to ``scan_out[i]``. The flow writes the order of each
chain next to its scan checkpoint, and that list is the reference for the
checks below. The lengths change with every placement, because the cut
follows the flops' places.

Chains
------

The figures are from an earlier placed netlist ``build/flow/4_place.v`` (sha256
``8123315c557c9359``), with 14,639 scan flops: 12,573 on ``clk`` and 2,066
on ``pclk``.

=====  =====  ======  =============================================
Chain  Clock  Length  Last flop
=====  =====  ======  =============================================
0      clk    1,796   ``u_config_crossing.cfg_o[315]``
1      clk    1,796   ``u_sequencer.fields_q[6][23]``
2      clk    1,796   ``g_lane[0].u_pe.registers_q[2][14]``
3      clk    1,796   ``g_lane[1].u_pe.u_fma.carry_q[6]``
4      clk    1,796   ``g_lane[2].u_pe.u_fma.b_q[30]``
5      clk    1,796   ``g_lane[3].u_bank.wb1_data_q[21]``
6      clk    1,797   ``g_lane[3].u_pe.u_fma.rows_q[2][6]``
7      pclk   2,066   ``u_config_crossing.snapshot_q[552]``
=====  =====  ======  =============================================

The ``pclk`` chain is the longest, because the APB side has one chain of its
own. A full load therefore takes 2,066 shifts, or 103 us at 20 MHz.

Shift mode
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Value
     - Note
   * - ``test_mode``
     - 1
     - reset synchronizers pass the pins through
   * - ``scan_en``
     - 1
     - every SCE pin, the clock gates' included
   * - ``rst_n``, ``presetn``
     - 1
     - every asynchronous reset and set stays released
   * - ``clk``, ``pclk``
     - 50 ns
     - ``pclk`` 10 ns behind ``clk`` in the testbench
   * - other inputs
     - 0
     -

Because ``test_mode`` hands the reset pins straight to the flops, the reset
pins must stay high for the whole shift, or the chains lose their contents.

Checks
------

``make scan-flush`` runs two checks on one netlist and its chain list. The
netlist is ``build/flow/4_place.v`` unless ``SCAN_NETLIST`` names another,
such as the routed ``build/flow/6_final.v``. ``SCAN_CHAIN_LIST`` defaults to
the flow's list. Both must come from the same flow run, and the target never
starts the flow itself.

``scripts/scan_chains.py`` reads the netlist and the list and fails when:

- a listed flop is not a scan flop of the netlist, or a scan flop is in no
  chain or in two;
- a flop's clock, traced back through buffers, inverters and clock gates,
  reaches no port, or reaches another port than its chain's clock;
- a chain ends on a synchronizer first stage of the crossing note (section
  Synchronizer first stages), or such a stage is not followed by its own
  second stage;
- a first stage named in the note is missing from the netlist.

It then writes each chain's clock and length for the testbench.

``tb/scan_flush_tb.sv`` runs the netlist in two states from a random start
(kit cell models in functional mode, the project's SRAM model) and shifts
all 8 chains at once, each on its own clock. Every chain gets a 16-bit
marker (``1110 1ccc 0000 0101``, with c the chain number) followed by one
chain length of ``0011`` repeated. The marker matches no other 16-bit window
of any chain's stream. A chain passes when every bit of its stream appears
at its ``scan_out`` exactly its length in shifts after it went in, and the
last appearance of its marker gives that same length. Old contents that
happen to hold the marker only come out earlier, so they cannot spoil the
measured length.

Results
-------

=======================  =========  ======================================
Netlist                  Result     Figures
=======================  =========  ======================================
``4_place.v``, seed 1    pass       8 of 8 chains, 0 bits wrong, 6.9 s
``4_place.v``, seed 2    pass       8 of 8 chains, 0 bits wrong
``5_cts.v``, seed 1      pass       8 of 8 chains, 0 bits wrong, 6.0 s
``8_eco.v``, routed      pass       8 of 8 chains, 0 bits wrong
=======================  =========  ======================================

``5_cts.v`` was written with ``write_verilog`` from the clock tree checkpoint
of the same flow run (sha256 ``0aa34110c749d661``). The chain check traces
every flop's clock back to ``clk`` or ``pclk`` through the tree's 968 clock
buffers and the 9 clock gates.

The 6.9 s cover the chain check, the build and the 207 us of simulated
shift, at 380 MB. On the previous placement, a build with plain Verilator
instead of the simulator took 6 min 42 s and passed as well.

Each check was seen to fail on a broken copy of its input:

.. list-table::
   :header-rows: 1

   * - Broken input
     - Result
   * - netlist: SCD of chain 3's flop 901 taken from flop 899, so flop 900 is
       skipped
     - chain 3 shows its marker after 1,795 shifts, 907 of 1,812 bits wrong
   * - list: chain 7 ends on ``u_apb_reset.stage1_q``
     - chain 7 ends on the synchronizer first stage
   * - list: a ``pclk`` flop moved to chain 0
     - ``working_o[189]`` is clocked by ``pclk``
   * - list: last flop of chain 5 dropped
     - ``wb1_data_q[21]`` is in no chain
   * - list: the two flops after ``u_core_reset.stage1_q`` swapped
     - the first stage is not followed by its second stage
   * - netlist: ``u_core_reset.stage2_q`` clocked by a logic net
     - a clock that no port drives
   * - crossing note: ``u_request_sync`` renamed
     - the first stage is not a scan flop of the netlist
   * - crossing note: first-stage section heading removed
     - no synchronizer first stages found
   * - no netlist at the given path
     - the netlist is missing

Not covered
-----------

- No ATPG and no capture cycle. The flush shows that the chains shift, not
  that the logic between the flops is testable or that a capture with
  ``scan_en`` low works.
- No timing. The simulation has zero delay, so shift setup and hold, and the
  ``scan_en`` tree's delay, are left to the timing of the shift mode.
- Two states only. An unknown value on a chain shows as a wrong bit at best.
- The SRAM macros are not in the chains, so the flush does not test them.
- The routed netlist of the layout that passed sign-off (commit
  ``6996163``, 16,759 scan flops) flushed with chains of 2,099 on ``clk``
  and 2,066 on ``pclk``. The table of chains above is of an earlier,
  smaller netlist. ``make signoff`` runs the flush on the routed netlist.
