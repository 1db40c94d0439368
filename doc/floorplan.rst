Dulcimer-IMM floorplan
======================

Dulcimer-IMM is laid out flat on a die of 2,620 x 1,310 um, long edge east-west.
The eight operand SRAMs stand in two rows of four across the south of the die,
column p under PE p. The logic runs in a band along the north edge and in a
west region beside the macro field. The figures below are those of
``flow/settings.tcl``, which holds the die height and the channel widths and
derives the rest. The stage scripts find the macros, ports and supply pins by
query.

Outline
-------

The outline was fixed at RTL freeze from the frozen netlist (specification,
RTL freeze), and the floorplan is fitted inside it.

- Macro area: eight macros of 479.78 x 397.5 um, 1,525,688 um2.
- Cell area at the floorplan, scan flops in and taps out: 854,800 um2.
- At 46% starting utilization and 2:1, the core height is
  H = sqrt((1,525,688 + 854,800 / 0.46) / 2) = 1,300 um, and the die is
  2,620 x 1,310 um (3,432,200 um2).

The core is 2,610.5 x 1,297.44 um (477 rows), and its area less the macros
is 1,861,267 um2, so the frozen netlist's starting utilization is 45.9%.
Release 1.1's netlist comes to 852,764 um2 (45.8%), and release 1.2 with its
spare cells to 859,762 um2 (46.2%, Spare cells below). Release 1.3, whose
gated registers need no hold multiplexers, starts lower in the same outline
(44.0%, 818,432 um2 with its spares, layouts of commits ``92f3a74`` and
``a5bf8d1``). The floorplan check holds the die to exactly this outline and
reports the utilization beside the freeze's 45.9%.

The macro field, the street and the south channel fix every height but the
band's, which is 412 um. The widths follow from what each region holds. We
measured the cell area of every region on the scan netlist (scan flops in,
before placement adds buffers):

.. list-table:: Cell area by region, scan netlist
   :header-rows: 1

   * - Region
     - Contents
     - Cells (um2)
   * - ``pe_0`` to ``pe_3``, each
     - PE, its clock gate, the bank's writeback stages
     - 118,500 to 120,000
   * - ``shared``
     - sequencer, cordic, rsqrt_seed, mixing_unit, detection_buffer, clock
       gates
     - 208,100
   * - ``apb``
     - apb_registers, config_crossing
     - 108,300
   * - ``ring``
     - track_buffer, return_path
     - 36,800
   * - none
     - bank read path and select, south writeback stage
     - 20,700
   * - none
     - reset buffer trees, top-level gates
     - 6,400

With the east channel at 30 um, the west region's width W and the column
channel c share 2,610.5 - 4 x 479.78 - 30 = 661.4 um as W + 3c. A PE region
is one column pitch wide and as tall as the band less the ring strip, so it
grows by 370 um2 for each micron of c, while the west region loses 1,297 um2
for each micron of W. At c = 66 um (W = 464 um) the PE regions and the
shared region start placement at the same density, about 60% with taps.

.. list-table:: Regions at 2,620 x 1,310 um, at the start of global placement
   :header-rows: 1

   * - Region
     - Extent (um)
     - Area (um2)
     - Utilization
   * - ``pe_0`` to ``pe_3``, each
     - 545.56 x 370.0
     - 201,900
     - 60.3 to 60.7%
   * - ``shared``
     - 431.1 x 822.9
     - 354,700
     - 59.9%
   * - ``apb``
     - 431.1 x 474.6
     - 204,600
     - 54.6%
   * - ``ring``
     - 2,179.4 x 40.0
     - 87,200
     - 42.6%

Global placement with timing repair adds about 9% of buffers, and the band
placed at 65.0% and the west region at 60.4% (floorplan check of the placed
run). The column channel widths come from the nets that cross them. In the
routed block, 95 to 118 nets cross each column channel at the middle of the
north row and 47 to 49 at the middle of the south row, counted on met2 and
met4. A channel of 65.8 um has 143 met2 and 71 met4 tracks, less about five
for the straps, so it is about half used where it is busiest. The east
channel carries 32 nets in 29.9 um.

The ring strip is 50 um deep. At 30 um the strip's west end, where the
sequencer's 128-bit beat and the units' results meet the track buffer and
the return path, was congested, and the ECO route left 1,048 markers there
(table of runs). At 40 um the list-placed program of release 1.1 had 22
gcell edges one or two tracks over in the top rows at x 421 to 538 um: the
congested gcells offered 144 horizontal tracks where the global route wanted
155. Release 1.1 kept the strip at 40 um and put a soft blockage 120 um wide
and 50 um deep across its west end. That cleared the overflow, but the
timing-driven placer then saw the strip's paths fail by up to 1.6 ns, moved
the shared units (the mixing unit's centre by 166 um, the cordic's by 345
um), and repair at global route gave up the sizes of the paths that later
came out worst (setup at ss +0.393 ns in sign-off, against +0.972 without
the blockage; layout record of release 1.2 in runs/).

Release 1.2 makes the strip 50 um deep and drops that blockage. With the
spare clusters in, the mouth still ran one track over in six gcells on the
west side of the strip's end (x 421 to 455 um), so a soft blockage 30 um
wide and 60 um deep covers only the shared region's corner there. The
strip's own cells keep their places, the shared units stay where they are,
and the global route has no congested gcell. Other arrangements tried at
this outline are listed in the record of the floorplan at the frozen
outline in runs/.

.. list-table:: Vertical stack, south to north
   :header-rows: 1

   * - Part
     - Height (um)
     - Reason
   * - core margin
     - 5.44
     - two rows, room for the west pins' wires
   * - south channel
     - 32.56
     - last writeback stage of the south row, with rows and taps
   * - south row
     - 397.5
     - macros R0, read port north
   * - street
     - 57.9
     - capture flops, bank select, read-address registers
   * - north row
     - 397.5
     - macros MX, read port south
   * - band
     - 412.0
     - PEs (362 um), ring strip (50 um) with the track buffer and the
       return path; shared units and sequencer at its west end
   * - core margin
     - 7.12
     - rest of the die above 477 rows

.. list-table:: Horizontal stack, west to east
   :header-rows: 1

   * - Part
     - Width (um)
     - Reason
   * - core margin
     - 4.6
     - ten sites
   * - west region
     - 464.1
     - sequencer and shared units under the band's west end, then APB,
       crossing, reset synchronizers, detection buffer, column 0 writeback
   * - column 0 to 3
     - 4 x 479.78
     - macros
   * - column channels
     - 3 x 65.78
     - read address and data east of a column, writeback west of the next
   * - east channel
     - 29.94
     - read address and data of column 3 (at least 20 um)
   * - core margin
     - 4.9
     - rest of the die

The west region is no longer the narrow strip of the plan. At this cell area
the sequencer and the shared units do not fit in the band above column 0,
next to PE 0. They take the band's west end and the top of the west region,
close to both the detection pins and PE 0, and the APB side sits below them.

Earlier outlines
----------------

The first netlist was placed at 2,320 x 1,160, 2,540 x 1,270 and 2,580 x
1,290 um (record of the first placement), and the growing program moved the
outline to 2,660 x 1,330 um with 56 um column channels before RTL freeze
(record of the first routed layout). After the freeze the die was grown to
2,760 x 1,380 um with 88.8 um column channels, to keep the band under a
placement density of 56%, and that layout passed sign-off (record of the
first complete sign-off). The 56% bound was a guide from other blocks and no
requirement, and the die went back to the frozen outline. The band now places
at 65% and routes with no congested gcell, so the floorplan check holds the
band and the west region at or below 68% instead.

Macros
------

The macros are found by master name and placed by the numbers in their
instance names: the lane gives the column and ``north`` or ``south`` the row.

.. list-table::
   :header-rows: 1

   * - Row
     - Orientation
     - Lower edge (um)
     - Top edge (um)
     - Pins facing the street
   * - north (tracks 0 to 15)
     - MX
     - 493.4
     - 890.9
     - dout1, clk1, addr1[0]
   * - south (tracks 16 to 31)
     - R0
     - 38.0
     - 435.5
     - dout1, clk1, addr1[0]

Column p has its west edge at 468.7 + 545.56 p um, on the site grid. Both top
edges lie 0.8 um above a multiple of 6.9 um, an offset at which SRAM columns
routed on this kit and others overflowed. No macro edge is nearer than 14 um
to the core edge, so no row beside a macro is too short for a tap, and none
needs to be flush. Each macro has a halo of 2 um, and the tap step cuts the
rows at the halo.

The RW port's din0, wmask0, addr0[0] and clk0 sit on the macro's outer face,
so the north row's writeback enters from the band and the south row's from
the south channel. addr0[1:7], csb0 and web0 sit on the west face and csb1
and addr1[1:3] on the east face, with addr1[4:7] on the outer face.

Channels
--------

Every column has a channel on both sides. The read address of column p and
its read data run in the channel east of it, and the writeback of column p in
the channel west of it, so each column channel carries one column's reads and
the next column's writes.

.. list-table:: Vertical nets in a column channel beside the north row, as planned
   :header-rows: 1

   * - Traffic
     - Nets
   * - writeback of the south macro (din0, wmask0, addr0, csb0, web0)
     - 46
   * - west-face RW pins of the north macro
     - 9
   * - read address from the band to the street
     - 9
   * - read data from the street to the band, after the bank select
     - 32
   * - total
     - 96

A channel of 65.8 um has 143 met2 and 71 met4 tracks, of which the met4
straps take about five. The routed block carries 95 to 118 nets across each
at half the height of the north row (Outline). Synthesis
merges the bank select into the PE, so the cells that read the bank's
transport registers are kept out of the PE regions and are placed in the
street; otherwise both rows' words would go up the channel. The east
channel carries only the reads of column 3 (32 nets in the routed block) in 29.9 um. The west
region takes the writeback of column 0 along its east side.

The street holds the capture flops of both rows (64 a column), the bank
select and the read-address registers, so far-row read data crosses only the
street and one channel within the 4-cycle read. The south channel holds the
last writeback stage of the south row. Soft blockages cover the column
channels and the east channel during placement, so the placer spreads no
logic into them, while repair may still place buffers there.

Logic regions
-------------

The placement follows the data flow through regions. The placer keeps the
cells of each region inside it and keeps all other cells out, so every unit
that the plan places is given one, and what is left goes to the street and
the south channel. Glue logic and the scan stage's buffer trees join the
region that holds most of their nets. The regions are dropped after global
placement, because the band is all regions and every cell added later (tree,
repair and hold buffers) would be pushed out of them into the channels.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um)
     - Contents
   * - ``pe_0`` to ``pe_3``
     - band (y 892.9 to 1,262.9), x from the middle of the channel west of
       column p to the middle of the channel east of it
     - PE p and its clock gate, and the bank's writeback stages up to the
       north macro's pad registers, which reach its outer face from the band
   * - ``track_port``
     - x 1,744.0 to 2,615.1, y 1,252.9 to 1,302.9
     - track_buffer, under and beside the track pins
   * - ``ring``
     - x 435.7 to 1,744.0, y 1,252.9 to 1,302.9
     - return_path, which runs west along the band
   * - ``shared``
     - x 4.6 to 435.7, y 480 to 1,302.9
     - sequencer, cordic, rsqrt_seed, mixing_unit, detection_buffer and their
       clock gates, under the detection pins and next to PE 0, and the return
       path's copy of its last stage that they read
   * - ``apb``
     - x 4.6 to 435.7, y 5.44 to 480
     - apb_registers, config_crossing
   * - none
     - street, south channel, the gaps beside the regions
     - the banks' read path and south writeback stage, the bank select, the
       reset synchronizers

The track buffer takes 128 bits from the sequencer in the west and gives 128
bits to the pins in the north-east. In the street, where it stood at first,
both buses crossed the macro field, so it shares a strip along the north edge
with the return path.

Track port
~~~~~~~~~~

At 10.0 ns the track port leaves 4.0 ns inside the block between
``track_ready`` and the flops it loads (10.0 ns less 5.6 ns outside and 0.4 ns
of uncertainty, both counted from the mean clock arrival). Ready is the only
late term into those flops: it selects, at the last level of logic, between
each register's own value and the next beat, which comes from the store's
head or the incoming beat, both from flops. The 139 registers that read
ready (128 data flops, ``track_valid_o``, the head and tail pointers, the
stored count and the free count) are placed with the rest of the track
buffer in the ``track_port`` region, which starts under the track pins (20
to 376 um from the east edge) and reaches 500 um further west. The store
entries load on every push without ready. A first region that held only
the registers that read ready and their logic, reaching 150 um west, drew
the 512 store outputs into it, and the global route found 2,924 congested
gcells beside it.

=======================================  ============
Step (ss)                                Budget (ns)
=======================================  ============
pin to the input buffer                  0.3
fan-out to 139 loads, two levels         0.7
load select and multiplexer              1.0
wire inside the region                   0.3
scan flop setup                          0.7
clock skew to the mean arrival           0.4
total                                    3.4
=======================================  ============

Reset trees
~~~~~~~~~~~

The core reset leaves ``u_core_reset`` beside the ``rst_n`` pin on the west
edge, through the test-mode multiplexer, and reaches every asynchronous
clear on ``clk`` (3,876 pins), and the APB reset reaches 1,076 pins on
``pclk``. The scan stage groups these loads before placement, which serves
global placement only. Once the loads are placed each tree is taken down
and built again in fixed levels, as the ``clk`` tree is, every group within
one part of the floorplan (band, west region, street with the column
channels, south channel):

- leaves of at most 32 pins within 150 um, each with a ``buf_12``;
- a level of ``buf_16`` over at most six leaves within 500 um, and a top
  level of ``buf_16`` over at most six of those within 1,200 um;
- each buffer at the centre of what it drives, or beside the nearest of
  them where the centre falls on a macro;
- a spine of ``buf_16`` repeaters 600 um apart along the driver's row, from
  a ``buf_16`` beside the driver to the farthest top buffer; each top buffer
  hangs on the nearest spine repeater through a tap ``buf_16`` beside it,
  so that the spine carries only its next repeater and the tap;
- ``buf_16`` repeaters at most 600 um apart on every wire longer than that,
  along the row and then up or down, moved to a macro's edge where one
  falls on it.

The core tree has 262 leaves, 68 and 17 buffers above them and a spine of
five repeaters (366 buffers on the release netlist), and reaches its
farthest clear 5.6 ns after the synchronizer's clock edge on placement
estimates at ``ss_100C_1v60`` with ideal clocks. The tree of
release 1.5.1 split its loads at the median four ways a level, down to 8
levels, and took 7.5 ns there; its groups mixed the band with the street
and its centres ran back and forth.

The trees are kept from every repair, the ECO stage's included: they meet
the slew limit by construction (0.707 ns at worst, routed, at
``ss_n40C_1v60``). Left to the tree stage's repair, the tree's nets ahead of the clears were buffered against
crosstalk and its buffers sized down for area where recovery had slack,
which took the farthest clear from 4.8 to 8.3 ns on placement estimates,
through twice as many cells; routing slowed such chains further. The
``rst_n`` pin's cone (the synchronizer, the test-mode multiplexers and the
buffers between them) is moved beside the pin after global placement, so
that the spine starts there. The recovery check bounds the tree: 10.0 ns
less 0.4 ns of uncertainty, about 0.4 ns of recovery time and the OCV on
the clock's uncommon part leave about 8 ns from the synchronizer's clock pin
to the farthest clear at the 100 MHz grade. The placement stage and the
tree stage report the worst path from ``u_core_reset.stage2_q``
(``FLOW-RESET``).

Band and west region must stay at or below 68% density after placement,
before the clock tree. At the frozen outline the band placed at 65.0%, rose
to 67.0% with the tree and routed with no congested gcell, and the routing
runs are what judge a floorplan. The placement stage computes a density map
over bins of 50 um (cell area, taps included, over the row area of each bin)
and reports the density of each region as a whole, its worst bin and the
bins above 68%. The limit holds for each region as a whole. The global
placement target of 50% is below what the regions need, so the placer raises
it to each region's own utilization and spreads the cells evenly.

Pins
----

Signal pins sit on met2 and met3 only, on the north and west edges. The east
and south edges carry no signal pins.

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
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
       ``apb_pslverr``
     - y 460
     - 5.44

Each stream has bit 0 at its west end, matching the detection engine to the
north. The detection pins span x 20 to 376 um, over the west region where
detection_buffer and the sequencer sit. The track pins span x 2,244 to
2,600 um, in the north-east corner, where the track buffer belongs. The core clock and reset enter level with the
middle of the band, the test pins just below, and the APB pins from 20 um
under the top of the APB region downwards. ``flow/pins.tcl``
puts every pin on a routing track.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Extent
   * - met1
     - rails on the rows
     - 0.48
     - 2.72
     - rows
   * - met4
     - vertical straps
     - 1.6
     - 27.14
     - core, cut at the macros
   * - met5
     - horizontal straps
     - 3.2
     - 27.2
     - die edge to die edge, also over the macros

The nets are VDD and VSS. Every met5 strap ends in a supply pin 4 um long at
the west and at the east die edge, where the parent's ring meets it, and the
drop analysis feeds only those pins. The met5 straps cross the macros'
vccd1 and vssd1 pins on met4 and join them through a macro grid. Signals never
use met5. The grid stage fails on a supply pin without a net, on a net that
the grid check finds broken, and on a macro without met5 vias to both nets,
which the grid check does not look for. The scan and placement stages connect
the cells they add and stop on any supply pin left without a net.

A met5 strap of 3.2 um fed from both ends over 2,620 um has about 24 ohm
end to end. With 64 mW of SRAMs and an estimated 80 mW of logic spread over
the 50 straps of each net, a strap carries about 1.7 mA and drops about 5 mV
at its middle, a small share of the 3% limit. This is an estimate and the drop
analysis of the routed block is the figure that counts.

Clocks
------

``clk`` and ``pclk`` enter on the west edge. From release 1.3 the clocks are
gated by use (specification, Clock gating plan): 227 gates on ``clk`` and 32
on ``pclk``, 259 in all with the crossing's two. Each gate is a sink of its
clock's trunk with its flops or its macro port below it, and no gate drives
another. The SRAM port gates sit beside their macros' clock pins, since the
macro pins are balanced against the register mean like any sink.

Release 1.3 built both trees with the tree builder, balanced without the data
paths in view: 11 to 15 levels and about 5.1 ns of insertion at ss on
``clk``. At 10.0 ns that tree is too slow for the ``rst_n`` bound, which
counts from the mean clock arrival, and its OCV costs every port budget, so
release 1.4 builds ``clk`` in levels of its own.

Clock tree
~~~~~~~~~~

The ``clk`` tree is built by ``flow/5_cts.tcl`` in fixed levels that follow
from the floorplan, and the tree builder only builds ``pclk``. The port sits
on the west edge at y 1,117 um, level with the band. Its sinks are 14,802
registers and the 16 macro clock pins. 227 clock gates serve 13,203 of them,
and 1,615 registers hang on the port itself, 1,281 of these in the shared part
of the west region and 206 in the ring strip. The farthest sinks lie 2,600 um
east of the port, at the east end of the band, and 1,100 um south, in the
south channel.

At ss_100C_1v60 a ``clkbuf_16`` costs about 0.30 ns with 1.0 ns for each pF
it drives, and a ``clkinv_16`` 0.13 ns with 0.67 ns per pF, for five times the
input capacitance. The calibrated estimates (``flow/wire_rc.tcl``) price clock
wire at 0.22 to 0.25 pF per mm, so the spine from the port to the last
column's hub with its branches is about 0.68 pF. Driven in one step by an
inverter it costs 0.66 ns, while every repeater on it would add its own
intrinsic delay again. The trunk is therefore one root inverter that drives
the hubs, and every level below it drives a short net. Routed, that one net
gave the two eastern hubs 1.09 to 1.15 ns of slew against the 1.0 ns limit,
so the hubs of columns 2 and 3 hang on a ``clkbuf_16`` spine buffer beside
column 1's hub, and their registers are seven cells from the port.
Inverters are used in pairs (root and hub, branch and leaf), and the tap
and spine buffer are buffers, so that every gate sees the true clock.

.. list-table:: Levels of the ``clk`` tree, placed, delays at ss
   :header-rows: 1

   * - Level
     - Cell
     - Count
     - Place
     - Loads
     - Delay (ns), mean and range
   * - 1 root
     - ``clkinv_16``
     - 1
     - beside the port
     - the six hubs
     - 0.66
   * - 2 hub
     - ``clkinv_16``
     - 6
     - on the spine at the band's middle (y 1,071 um) over each column's
       centre, at the west region's taps, at the street's west end (x 434
       um)
     - 5 to 11 taps or wide gates
     - 0.63 (0.58 to 0.75)
   * - 3 tap
     - ``clkbuf_16``
     - 23
     - at its loads' centre, within one part of the floorplan
     - up to 12 gates or groups
     - 0.59 (0.51 to 0.95)
   * - 4 gate or group
     - ``sdlclkp``, or a group buffer
     - 227 and 44
     - the gate where placement put it, the group at its registers' centre
     - its branch
     - 0.55 (0.35 to 0.77) and 0.58 (0.41 to 0.84)
   * - 5 branch
     - ``clkinv_16``
     - 271
     - beside its gate
     - up to 10 leaves or sub-branches
     - 0.28 (0.07 to 0.59)
   * - 6 leaf
     - ``clkinv_8``
     - 1,568
     - at its registers' centre
     - up to 16 registers within 140 um
     - 0.20 (0.04 to 0.36)

Every register and macro pin is six cells from the port, seven behind the
spine buffer, with its gate counted. A group of up to 128 ungated registers within 400 um gets a group
buffer in the place of a gate, so that its branch has the same depth as a
gated one. A gate or group with more than ten leaves (25 of them, among them
the mixing unit's and the track buffer's, whose registers span 1,400 um of the
ring strip) drives its leaves through ``clkbuf_16`` sub-branches (76 in all,
0.54 ns) and hangs on its hub without a tap, which keeps it at six levels.
The leaf size bounds the slew at a register clock pin to about 0.20 ns at ss,
under 150 ps at tt. The sum of the mean stage delays and the 0.17 ns from the
port's driver to the root is 3.08 ns, and the wires bring the register mean
to 3.29 ns.

The levels are balanced by size from the hubs down. The target is the arrival
that 95% of the leaves reach as built (3.30 ns). Each cell takes the size of
its kind that brings the mean arrival at its leaves nearest the target, as
long as no leaf ends later than the target and the level's tolerance (0.15 ns
for the hubs down to 0.04 ns for the leaves) and its slew stays within limits.
The gates take ``sdlclkp_4``, ``sdlclkp_2`` or ``sdlclkp_1``, and a group
buffer takes clock delay buffers (``clkdlybuf4s18_2`` to ``clkdlybuf4s50_2``)
once ``clkbuf_2`` is not slow enough. A leaf starts at ``clkinv_8`` and only
gets smaller, since a larger leaf slows its siblings more than itself. The
clock nets are routed on met3 and met4 without wider rules, and the spine runs
east along met3.

Routing moves whole branches against the estimates. On the final layout the
street's groups and bank gates arrived about 0.3 ns earlier than the rest,
and some of lane 0's and lane 1's register gates 0.3 ns later, so the
registers spread over 0.842 ns where the placed tree had 0.380 ns. The
router's own tree repair could not retune this tree (its rounds were taken
back, once for a hold miss of 0.116 ns), so the ECO stage sizes the tree
again on the extracted wires, toward the median leaf, with the hubs allowed
down to ``clkinv_1`` and the taps to clock delay buffers. A late branch is
already at its fastest sizes, so the early ones are brought up to it.

That sizing slows early branches with smaller drivers, and the leaves under
the slowest of them pass slow edges on: on run 12, 204 register clock pins
read 151 to 176 ps at tt in sign-off, over the 150 ps limit, behind leaves
whose edge at ss on the flow's extraction was 0.232 to 0.306 ns (those at
0.224 ns and under read 141 ps at most). The ECO stage therefore takes each
leaf whose edge at its registers is over 0.20 ns at ss after the sizing, and
gives it a faster size, then its driver, then that driver's driver, until
the edge is within 0.20 ns (run 13: 136 leaves, none left over). The
branches brought up so arrive a little earlier, and the spread after the
stage fell from 0.530 to 0.515 ns.

.. list-table:: ``clk`` at ss (clock report, runs 12 and 13 of the layout record)
   :header-rows: 1

   * - Tree
     - Levels
     - Register mean (ns)
     - Register spread (ns)
     - Macro pins from the mean (ns)
   * - tree builder (trial of the unchanged RTL), placed
     - 15 to 19
     - 6.371
     - 0.240
     - within +0.094
   * - tree builder (trial), routed
     - 15 to 19
     - 6.645
     - 0.735
     - within -0.407
   * - levels above, placed (``5_cts``)
     - 6 to 7
     - 3.424
     - 0.380
     - within -0.182
   * - levels above, routed (``6_route``)
     - 6 to 7
     - 3.640
     - 0.842
     - within -0.529
   * - after the ECO stage's sizing (``8_eco``, run 12)
     - 6 to 7
     - 3.619
     - 0.530
     - within -0.395
   * - after sizing and leaf edges (``8_eco``, run 13, the release)
     - 6 to 7
     - 3.613
     - 0.515
     - within -0.386

The routed spread before the ECO stage misses the 0.4 ns that the plan
asked for, and the register mean misses 3.5 ns by 0.11 ns. Runs 12 and 13
are the same layout up to the ECO stage. The clock report
prints the mean against that target beside its checks.

At seven corners (release 1.5) the tree balanced at ``ss_100C_1v60`` is
skewed at ``ss_n40C_1v60``: the ungated groups are slowed to the gated
branches with clock delay buffers, whose delay grows more cold than that of
the long wires of other branches. On the 1.4 layout the spread was 0.515 ns
at ss and 0.780 ns cold. The ECO stage therefore sizes the routed tree
against the leaves' arrivals at both slow corners at once, each toward its
own median (``flow/clock_corners.tcl``), and afterwards gives a faster size
to any cell above the leaves whose edge is over 0.75 ns at any corner, which
the 1.0 ns slew limit needs cold. On the release 1.5 layout the spread after
the stage is 0.983 ns at ss, 1.153 ns cold and 0.827 ns at
``ss_100C_1v60_rcmin``, over the report's limit, and 0.381 to 0.483 ns at the
fast corners, with macro pins within 0.440 ns of the mean (layout record of
release 1.5). Sizing to every corner's bound before the balance, and groups
that match the gated branches in wire and buffer depth, are not yet done.

``pclk`` keeps the tree builder's tree: 7 to 9 levels, with a register mean
of 2.467 ns and a spread of 0.125 ns at ss placed (2.499 and 0.172 ns after
the ECO stage).

``scripts/clock_report.tcl`` gives the insertion delay, spread and levels of
each clock's registers at every corner and the offset of every macro clock
pin from the register mean. It fails on a clock without a tree, a spread over
0.6 ns, a register more than 9 cells from its port or not traced to it, or a
macro pin more than 0.5 ns from the mean, and it reports the register mean
at each corner against the 3.5 ns target.

Scan
----

After the floorplan every flop is swapped for the scan flop of the same
function and drive (``dfrtp_1`` becomes ``sdfrtp_1``), keeping its
instance name, and the list of swaps is written next to the checkpoint. A
first global placement without timing then gives each flop a place, and the
chains are stitched by place:

- each flop's clock port is found by the timer, and each clock gets its own
  chains, 7 on ``clk`` and 1 on ``pclk``;
- the flops of one clock are ordered along vertical stripes of 60 um, up one
  stripe and down the next, and the order is cut into chains of equal length,
  chain i running from ``scan_in[i]`` to ``scan_out[i]``;
- each synchronizer first stage (``stage1_q`` of ``sync_2ff`` and
  ``reset_sync``) is followed in its chain by its own second stage, so its
  output reaches no other flop and no chain ends on it;
- the last flop of a chain drives its ``scan_out`` port through an AND gate
  with ``test_mode``, which replaces the tie cell of the RTL. The chains end
  on flops without reset, so the gate holds ``scan_out`` at 0 in functional
  mode, where those flops are unknown after reset.

``scan_en`` reaches every SCE pin, the clock gates' included, through a buffer
tree built by place, and so does each asynchronous reset net with more than
200 pins: groups of 40 pins get a ``buf_4`` at their centre, groups of 12
buffers get another level, and a ``buf_16`` beside the driver drives the top
level. Groups stay within one part of the floorplan (band, west region,
street, south channel), so that no group's wires cross a macro row. The
trees are marked so that placement keeps them, and the clock tree stage
frees them to be sized.

Spare cells
-----------

Release 1.2 carries spare cells for metal-only changes. A cluster holds ten
gates, two ``nand2_2``, two ``nor2_2``, two ``inv_2``, an ``a21oi_2``, an
``o21ai_2``, a ``mux2_2`` and a ``buf_4``, with one ``sdfrtp_1`` scan flop
and the ``conb_1`` tie cell that holds every input: gate inputs and the
flop's D low, its RESET_B high. A cluster is about 104 um2 and 40 um long in
one row. ``flow/spares.tcl`` creates the clusters in the scan stage, after
its first placement, and fixes them at legal sites:

- Each logic area gets the grid of fewest points that keeps every place of
  the area within the reach of 130 um of a point, with the points at the
  middles of the grid's cells. The band (2,180 x 412 um) gets 2 rows of 14,
  the west region (430 x 1,297 um) 3 columns of 6, the street (2,180 x 58
  um) and the south channel (2,180 x 33 um) one row of 9 each, 64 clusters
  in all.
- The units that a late change most likely touches, ``apb_registers``,
  ``config_crossing``, ``sequencer``, ``detection_buffer`` and
  ``track_buffer``, get a cluster at the centre of their cells, so those
  parts of the west region and the ring strip are denser.
- A register that the grids leave beyond the reach, in the channels between
  the macro columns for example, gets a cluster at its own place.
- Clusters in the APB part of the west region (below ``west_split``) hold
  two flops side by side on ``pclk``, so that a synchronizer can be built of
  them. All others have one flop on ``clk``.

The flops are clocked by the ungated clock port of their cluster before the
tree is built, and they join their clock's chains like any other scan flop,
a pair in its order. The tree builder stops on a dont_touch flop, so only
the gates and ties are dont_touch. Every gate output gets an access via from
li1 to met1 and a met1 stub of 0.23 x 0.42 um across the met1 tracks as
special wiring, on a met1 track and where the pin allows on a met2 track. A
stub along the track shut in the input pins beside it (256 pins without an
access point in the first routing of the spares). So do the unused outputs of
the eight revision tie cells (``u_revision_id``), which sit fixed beside the
APB registers. A metal-only change then starts every new connection on met1
and leaves li1 and mcon as they are.

The check prints the largest distance from a register to the centre of its
nearest cluster; the limit is 150 um. Global placement can leave a register
over a macro, where legalization cannot keep it; the check measures such a
register from the nearest point of the macro's halo edge and prints how many
it moved so. Measured at its place over the north SRAM of lane 3, one bank
address register read 194 um in CI at the stop after global placement, and
was 129 um from its cluster once legalized. With 84 clusters (8,974 um2,
1.04% of the cell area) the farthest register is 129 um from a cluster both
after global placement (one register over a macro) and routed (none), in the
layout of release 1.2.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` runs in CI on the design after global
placement, in ``make signoff`` on the routed database (``make
check-routed``), and by hand on any other database or DEF. It fails when any of
these does not hold:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - utilization
     - reported, not judged, beside the freeze's 45.9%: release 1.3 starts
       lower because the gated registers lost their hold multiplexers, and
       the outline below stays the frozen one with nothing added to fill it
       (design review R46)
   * - outline
     - die of exactly 2,620 x 1,310 um with its origin at 0, the outline
       fixed at RTL freeze
   * - keep-outs
     - every macro has its halo and no row enters it
   * - pins
     - stream ports on the north edge in their halves, bit 0 at the west end,
       all others on the west edge, none on east or south, met2 to met4
   * - orientation
     - north row MX, south row R0, four in each
   * - channels
     - every gap beside a column at least 20 um, street 50 to 70 um, south
       channel none or at least 14 um
   * - scan
     - chains traced from ``scan_out`` to ``scan_in``: 7 on ``clk`` and 1 on
       ``pclk``, one clock each, no chain ending on a first stage, every scan
       flop on a chain
   * - layers
     - signals on met1 to met4 in the settings, the database and every wire
       and via of a routed database, met5 for supply only
   * - spares
     - every cluster holds the gates of the settings, one tie cell and one
       flop (two on ``pclk`` in the APB part), gates and ties dont_touch and
       their inputs tied, flops not dont_touch, D and RESET_B tied, clocked
       by their port and on a chain, every spare gate output and every
       unused revision tie output with an access via and met1 stub, eight
       revision tie cells, and every register within 150 um of a cluster
   * - density
     - band and west region each at or below 68% (worst 50 um bin reported),
       before the clock tree; a database with a tree is not judged, and the
       line says so
