Dulcimer-IMM integration
========================

Dulcimer-IMM is a flat hard block, ``dulcimer_imm``, of 2,620 x 1,310 um in
sky130hd, long edge east-west. It holds its eight operand SRAMs, its clock
trees and its scan chains, and the parent sees only its ports. Signal pins sit
on the north and west edges, and supply enters at the ends of the met5 straps
on the west and east edges. The core runs on ``clk`` at 80 MHz, or at
100 MHz in the faster speed grade, and the APB registers on ``pclk`` at
25 MHz, asynchronous to each other. Both grades are the same layout, signed
off once for each period.

Hand-off views
--------------

``make handoff`` writes the views into build/handoff/ from the ECO stage of
the routed block. The figures below are those of release 1.1 (record of the
release in runs/).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``dulcimer_imm.gds``
     - layout of the routed block, with the kit's standard-cell and SRAM
       layouts merged in
     - ``flow/stream_gds.py`` (KLayout)
   * - ``dulcimer_imm.lef``
     - abstract: outline, pins, met5 supply pins, obstructions (94 kB)
     - ``flow/abstract_lef.py``
   * - ``dulcimer_imm.v``
     - routed netlist
     - ECO stage
   * - ``dulcimer_imm_ss_100C_1v60.lib``, ``dulcimer_imm_ss_n40C_1v60.lib``,
       ``dulcimer_imm_ss_100C_1v60_rcmin.lib``, ``dulcimer_imm_tt_025C_1v80.lib``,
       ``dulcimer_imm_ff_n40C_1v95.lib``, ``dulcimer_imm_ff_100C_1v95.lib``,
       ``dulcimer_imm_ff_n40C_1v95_rcmax.lib``
     - timing models at the seven sign-off corners, functional mode, each
       from that corner's cell and SRAM views and the SPEF of its RC corner
       (table below)
     - ``flow/handoff.tcl``, one corner a session
   * - ``dulcimer_imm_max.spef``, ``dulcimer_imm_nom.spef``,
       ``dulcimer_imm_min.spef``
     - parasitics of the routed block at each RC corner, extracted from the
       routed DEF with the kit's maximum, nominal and minimum rules by the
       extraction that sign-off runs
     - ``flow/handoff_spef.tcl``, one RC corner a session
   * - ``func.sdc``, ``func_100.sdc``, ``shift.sdc``
     - the block's constraints of each mode, in plain SDC: functional mode
       at 80 MHz and at 100 MHz, and scan shift
     - ``flow/handoff_sdc.tcl``
   * - ``dulcimer_imm_pins.csv``
     - one line a pin: port, direction, layer, edge, x_um, y_um
     - ``flow/handoff.tcl``
   * - ``dulcimer_imm_scan_chains.txt``
     - scan order: each chain's clock, length and flops from ``scan_in`` to
       ``scan_out``
     - scan stage

The sign-off corners and the views that each one is timed with:

.. list-table::
   :header-rows: 1

   * - Sign-off corner
     - Cells and SRAM views
     - SPEF
   * - ss_100C_1v60
     - ss_100C_1v60
     - ``dulcimer_imm_max.spef``
   * - ss_n40C_1v60
     - ss_n40C_1v60
     - ``dulcimer_imm_max.spef``
   * - ss_100C_1v60_rcmin
     - ss_100C_1v60
     - ``dulcimer_imm_min.spef``
   * - tt_025C_1v80
     - tt_025C_1v80
     - ``dulcimer_imm_nom.spef``
   * - ff_n40C_1v95
     - ff_n40C_1v95
     - ``dulcimer_imm_min.spef``
   * - ff_100C_1v95
     - ff_100C_1v95
     - ``dulcimer_imm_min.spef``
   * - ff_n40C_1v95_rcmax
     - ff_n40C_1v95
     - ``dulcimer_imm_max.spef``

The pin file gives the centre of every pin shape in um and the die edge it
stands on. ``VDD`` and ``VSS`` have one line at each end of every met5 strap.

The abstract covers li1 to met4 over the whole die with obstructions, cut
back around each signal pin on its own layer by a strip from the die edge,
widened by the layer's largest spacing so that the parent's router reaches
the pin. On met5 the 4 um strap ends are the supply pins and the rest of
every strap is an obstruction, so the parent connects only where the drop
analysis feeds the grid. The abstract has no antenna figures.

The SDCs are the constraints of ``constraints/`` replayed on the routed
block, with the mean clock arrival resolved to one register clock pin for
each clock: the one whose arrival is nearest the mean at all seven sign-off
corners at once (the largest of its seven distances from the mean is the
smallest), each corner timed with its views and SPEF as in the table above.
Sign-off times each corner in a session of its own and takes the register
nearest that corner's mean, so its pin differs from corner to corner; on
release 1.4's layout the hand-off SDCs' slacks are within 0.021 ns of
sign-off's at every corner. On that layout the pins are
``g_lane[0].u_pe.u_fma.rows_q[3][4]$_DFF_P_/CLK`` for ``clk`` and
``u_apb_registers.g_word[7].value_q[9]$_DFF_PP0_/CLK`` for ``pclk``. The
pins follow the clock tree, so a new layout names others. They
hold no variable, condition, sourced file or machine path.

Each timing model is written in a session of its own, which reads only that
corner's libraries and its RC corner's SPEF, so the model holds that
corner's delays alone. The models
are made from the functional SDC with propagated clocks and without the
driving cells, which would otherwise count into every arc. Their
clock-to-output arcs are nominal, while their setup and hold arcs hold the
block's derates, so the parent applies its own 5% derate to the outputs.
Every port is registered and no port arc of the models runs through an SRAM
(checked at ss_100C_1v60 only), so the SRAMs' estimated views reach the
models only through the block's internal checks.

The reset ports' bound of one period from the port, which ignores clock
latency, cannot be held in a Liberty model. The models carry the clocked
recovery and removal checks of ``rst_n`` and ``presetn`` instead, and the
parent applies the bound from the hand-off SDC.

Checks
~~~~~~

``make signoff`` runs three checks on the views after the sign-off runs of
both speed grades, and then writes down the register paths:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Seen to fail on
   * - ``check-handoff-sdc``
     - reads each plain SDC (``func.sdc`` against the 80 MHz sign-off report,
       ``func_100.sdc`` against the 100 MHz one, ``shift.sdc``) at each of the
       seven sign-off corners, 21 fresh OpenSTA sessions, with only the
       hand-off netlist, the corner's SPEF and its Liberty views, and
       compares worst setup and hold with sign-off's figures of the same
       corner within 2% of the period. The Liberty files must be named by the
       corner's cells, and the SPEF's wire capacitance must be sign-off's at
       the corner within 0.1%, which tells the RC corners apart where the
       slacks do not (hold at ff_n40C_1v95 reads 0.023 ns at min RC and
       0.022 ns at max RC)
     - an SDC that calls ``at_mean_arrival`` without its source, a wrong
       reference pin, a changed budget (setup uncertainty 0.4 to 0.8 ns), the
       100 MHz report against the 80 MHz SDC, the ff_100C_1v95 views at
       ff_n40C_1v95, the min SPEF at ff_n40C_1v95_rcmax, a missing SPEF
   * - ``check-handoff-models``
     - times every port with each of the seven models and with the routed
       netlist, the corner's Liberty views and its SPEF under the same
       budgets; input setup and hold and output delays must agree within 5%
       or 50 ps, and the reset ports are compared as clocked recovery and
       removal. The model must be the one written for the corner (its
       library name) and the netlist's Liberty files named by the corner's
       cells
     - the fast model against the slow netlist, the ss_100C_1v60 model
       renamed and checked against the ss_n40C_1v60 netlist, the
       ff_100C_1v95 model at ff_n40C_1v95, a setup table raised by 0.5 ns, a
       renamed pin, an edited recovery table
   * - ``check-abstract``
     - reads the abstract back against the pin file and the routed DEF
       (names, directions, layers, positions within 0.01 um, size, supply
       pins), lets openroad read it and find access to every pin
     - a pin moved by 0.5 um, an unparsed line, a renamed pin

``make register-paths`` writes the worst register-to-register setup path at
ss_100C_1v60 and ss_n40C_1v60 and the worst hold path at ff_n40C_1v95,
ff_100C_1v95 and ff_n40C_1v95_rcmax, each in a fresh OpenSTA session on the
hand-off views of the corner, into ``register_paths.txt`` (80 MHz SDC) and
``register_paths_100.txt`` (100 MHz SDC); a session that cannot read its
views, such as a missing SPEF, fails it.

The model check times the routed netlist with the place-and-route tool's own
timer, the one that writes the models, because that timer lets inputs of one
gate that carry the same signal switch together, which shortens some early
delays. Read with OpenSTA, the netlist's hold requirement at
``apb_paddr[4]`` and ``apb_paddr[7]`` is 85 ps smaller than the slow model
gives, so the model is pessimistic there by that much.

Outline and pins
----------------

The die is 2,620 x 1,310 um (floorplan note, Outline). Signal pins are on met2
along the north edge and on met3 along the west edge, and the east and south
edges carry none (floorplan note, Pins).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, west to east or north to south
     - Start (um)
     - Pitch (um)
   * - north
     - met2
     - ``detection_data[0]`` to ``[127]``, ``detection_valid``,
       ``detection_ready``
     - x 20.0
     - 2.76
   * - north
     - met2
     - ``track_data[0]`` to ``[127]``, ``track_valid``, ``track_ready``
     - ends at x 2,600
     - 2.76
   * - west
     - met3
     - ``clk``, ``rst_n``
     - y 1,116.9
     - 5.44
   * - west
     - met3
     - ``test_mode``, ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - y 1,076.8
     - 5.44
   * - west
     - met3
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``,
       ``apb_pready``, ``apb_pslverr``
     - y 460
     - 5.44
   * - west and east
     - met5
     - ``VDD``, ``VSS``
     - both ends of every met5 strap
     - 27.2 for each net

The detection pins span x 20 to 376 um and the track pins x 2,244 to
2,600 um. Each stream has bit 0 at its west end, to match the detection
engine to the north. The ports and their behaviour are those of the interface
note, Ports. Every port is registered inside the block, and no combinational
path runs from an input to an output. ``apb_penable``, ``apb_paddr[1:0]`` and
``detection_data[127:106]`` have no load inside the block, as the interface
note gives them.

Supply
------

The supply nets are ``VDD`` and ``VSS``. The grid has met1 rails on the rows,
met4 vertical straps (1.6 um wide, 27.14 um pitch) and met5 horizontal straps
(3.2 um wide, 27.2 um pitch) that run from die edge to die edge, over the
macros too (floorplan note, Power grid). Every met5 strap ends in a supply
pin 4 um long at the west and at the east die edge. The parent's ring must
meet the straps there, on both edges, because the drop analysis of this level
feeds only those pins.

The macros' ``vccd1`` and ``vssd1`` are tied to ``VDD`` and ``VSS`` inside
the block, where the met5 straps join their met4 pins through a macro grid.
The block has no supply pins besides the strap ends.

The drop limit of this level is 3% per rail at tt_025C_1v80, with each SRAM
at 8 mW. The drop in the parent's ring and the package comes on top
(specification, Budgets). The sign-off of the routed block of release 1.1
measured 187.3 mW on the workload at tt_025C_1v80, with the SRAMs at 8 mW
each, and a drop of 0.391% on VDD and 0.386% on VSS (release 1.0: 186.8 mW,
0.384% and 0.381%). The workload's scan is shorter than in release 1.0, so
the same work draws more power. Both are estimates, since the SRAMs' power is assumed.

Layers
------

The block routes its signals on met1 to met4, and met5 carries supply only
(floorplan note, Power grid). The parent therefore routes no signal over the
block on met1 to met4. On met5 the block holds nothing but its supply straps,
so a parent signal may cross the block on met5 only where it avoids them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Registers
   * - ``clk``
     - 12.5 ns (80 MHz) or 10.0 ns (100 MHz)
     - 50 ns (20 MHz)
     - core, banks, stream buffers, core side of the crossing
   * - ``pclk``
     - 40 ns (25 MHz)
     - 50 ns (20 MHz)
     - APB registers, APB side of the crossing

``clk`` and ``pclk`` are asynchronous. The only signals between them cross
inside the block through the configuration crossing and its synchronizers,
and the constraints bound those paths by a maximum delay of one ``clk`` period
(crossing note, Design). The parent may treat the two clocks as unrelated.
In scan shift both clocks run at 50 ns (20 MHz), and the tester may skew one
against the other.

Both clocks have their own tree inside the block. The ``clk`` tree balances
the registers, the clock gates and the macros' clock pins together (floorplan
note, Clocks). The sign-off uses 0.4 ns of setup uncertainty and 50 ps of hold
uncertainty on every clock in every mode, with a 5% derate on cells and nets
and 10% on the macros.

Port budgets
------------

Each budget is the delay that the parent may spend outside the block,
counted from the mean arrival of the port's clock at the block's registers
once the tree is built. The minimum is 0 ns on every port, in both
directions.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional (ns)
     - Shift (ns)
   * - ``detection_valid``, ``detection_data``, ``detection_ready``
     - clk
     - 5.0
     - 20.0
   * - ``track_valid``, ``track_data``, ``track_ready``
     - clk
     - 5.6
     - 20.0
   * - ``apb_*``
     - pclk
     - 16.0
     - 20.0
   * - ``scan_in[0:6]``, ``scan_out[0:6]``
     - clk
     - 5.0
     - 20.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - pclk
     - 16.0
     - 20.0
   * - ``rst_n``
     - clk
     - 5.0, and the block's registers within 12.5
     - 20.0, and the block's registers within 50
   * - ``presetn``
     - pclk
     - 16.0, and the block's registers within 40
     - 20.0, and the block's registers within 50
   * - ``scan_en``, ``test_mode``
     - static
     - held at 0
     - held at 1

The hand-off SDCs give the mean arrival as a reference pin (Hand-off
views), so a parent timer reads them without any procedure of this
project's tools.

The block is timed with ``sky130_fd_sc_hd__clkbuf_4`` driving ``clk`` and
``pclk``, ``sky130_fd_sc_hd__buf_2`` driving every other input, and 20 fF on
every output. The timing models leave the drivers out, so the parent's timer
adds the delay of its own drivers.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low,
asserted asynchronously and released through a synchronizer on their own
clock, and either may be asserted alone at any time. Removal is not checked
at the pins, because the release is synchronized inside.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports while in reset
     - After release
   * - ``rst_n``
     - ``detection_ready`` and ``track_valid`` low. Beats held in the track
       buffer are lost, every track becomes uninitialised and the core
       configuration returns to its reset values.
     - No detection is taken until the first commit after the reset has
       been applied (STATUS.core_ready). The APB side refuses commits while
       it sees the core in reset.
   * - ``presetn``
     - ``apb_pready`` low. The working registers, ``pending`` and the
       generation clear. The core goes on with the configuration it holds.
     - The APB side leaves reset two ``pclk`` cycles after ``presetn``
       rises, so a transfer started at once sees at most two wait states.

The full rules are in the interface note, Resets. With ``test_mode`` high the
reset pins bypass their synchronizers and drive the clears of their domain
directly.

Scan
----

Every flop is a scan flop, stitched into 8 chains: chains 0 to 6 on ``clk``
and chain 7 on ``pclk``, chain i from ``scan_in[i]`` to ``scan_out[i]``. No
chain mixes clocks. ``scan_out[7]`` follows a ``pclk`` flop, so it is timed
against ``pclk`` like the APB outputs. In functional mode ``scan_en`` and
``test_mode`` are static and 0.

.. list-table:: Shift mode
   :header-rows: 1

   * - Port
     - Value
   * - ``test_mode``, ``scan_en``
     - 1
   * - ``rst_n``, ``presetn``
     - 1 for the whole shift, or the chains lose their contents
   * - ``clk``, ``pclk``
     - 50 ns (20 MHz)
   * - other inputs
     - 0

The chains are cut by place, so their lengths change with every placement.
The flow writes the order of every chain, with its clock and length, beside
the scan checkpoint, and ``make handoff`` copies it as
``dulcimer_imm_scan_chains.txt``. In the layout that passed sign-off the
chains on ``clk`` hold 2,099 flops each and the chain on ``pclk`` 2,066. The
flush simulation of the routed netlist shifted a marker through every chain
in exactly its length (record of the sign-off at the frozen outline). Capture and
ATPG are not covered (scan note, Not covered).

SRAM timing views
-----------------

The ``sky130_sram_1kbyte_1rw1r_32x256_8`` macro has a typical Liberty view
only. At every other corner we use views whose timing tables are the
typical ones scaled by the mean typical-to-corner ratio of the kit's buffer
and flop arcs, with hold and removal checks kept at no less than their typical
value. On top of that the macros take a 10% derate. All figures on macro paths
are therefore estimates at six of the seven corners, and so are the SRAM arcs
inside the block's hand-off models there (specification, Memories and
sizing). On the installed kit the technology set-up logs ratios of 1.7879
(``ss_100C_1v60``), 1.9527 (``ss_n40C_1v60``), 0.6506 (``ff_n40C_1v95``) and
0.6622 (``ff_100C_1v95``). The RC corners take the view of their cells. The SRAM's own estimated minimum period at the
slow corner is 3.20 ns, and the block's worst hold path at the slow corner
ends on an SRAM data input.

The kit's 0.04 ns transition limit on the macro's address and mask pins,
which no cell meets, is held to the block's 1.0 ns limit instead and is
listed with its reason in the sign-off configuration.

Open items
----------

The README lists what is not signed off yet.
