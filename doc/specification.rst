Dulcimer-IMM specification
==========================

Dulcimer-IMM updates the 32 tracks of a corner radar once per scan with an
interacting-multiple-model filter. Every track carries three extended Kalman
filters, constant velocity (CV), constant turn (CT) and constant acceleration
(CA), whose states and covariances live in eight 256x32 SRAMs. The block is
one flat level, ``dulcimer_imm``, in sky130hd at 80 MHz, of about 40,000
cells. Flat timing is therefore the sign-off timing.

The port-level behaviour is in the interface note, the filter's arithmetic in
the algorithm note, the instruction set and the program in the schedule note,
the number formats and shared units in the arithmetic note, the configuration
crossing in the crossing note and the layout in the floorplan note. This
document holds the plan that ties them together.

Operation
---------

A detection word names a track, a scan tag and a polar measurement. For each
word the block:

- mixes the three models' states and covariances with the Markov transition
  probabilities and the track's mode probabilities;
- predicts each model over ``dt = k * T``, where k follows from the scan tags;
- forms the predicted range, azimuth and range rate and their Jacobian, the
  innovation covariance S and its factors, the Mahalanobis distance d2 and
  log det S;
- gates each model on its own, updates the models inside their gates, and
  lets the others only predict and take the likelihood floor;
- forms the log-likelihoods, normalises them by log-sum-exp into new mode
  probabilities with a floor, and writes everything back;
- sends a record of three beats with the combined estimate, the mode
  probabilities, the status word and the combined covariance diagonal.

A track that has no measurement in a scan gets a coast word from the
detection engine, so it is predicted and output every scan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 20

   * - Unit
     - Function
     - Clock
     - Cell budget
   * - ``detection_buffer``
     - 128-bit valid/ready skid buffer at the detection pins
     - clk
     - 1,000
   * - ``track_buffer``
     - 5-beat output buffer; a record starts only with three free beats
     - clk
     - 1,000
   * - ``sequencer``
     - hardwired state machine with loop counters; steps through the
       program's kernels, issues bank reads and writebacks, PE and shared
       unit operations; keeps the per-track flags and scan tags
     - clk
     - 2,500
   * - ``pe`` (x4)
     - FP32 fused multiply-add, fully pipelined (5 cycles), 32 local registers,
       west input and east output of the linear array
     - clk, gated
     - 6,500 each
   * - ``operand_bank`` (x4)
     - two 256x32 macros; 4-cycle operand read and 3-cycle writeback, the
       same for both rows
     - clk
     - 600 each
   * - ``return_path``
     - registered path from the east end of the array to the shared units,
       to PE 0 and to every bank's writeback
     - clk
     - in the array
   * - ``cordic``
     - range and azimuth by vectoring, sine and cosine by rotation, angle
       wrap
     - clk, gated
     - 3,000
   * - ``rsqrt_seed``
     - reciprocal and inverse-square-root seeds from tables
     - clk, gated
     - 1,000
   * - ``mixing_unit``
     - log-domain helpers with exponent and log tables
     - clk, gated
     - 3,000
   * - ``apb_registers``
     - APB3 slave, working registers, status
     - pclk
     - 2,000 with the crossing
   * - ``config_crossing``
     - snapshot and four-phase handshake to the core
     - pclk, clk
     - in the line above

The budget adds up to about 41,900 cells. The first synthesis counted 53,766
cells (synthesis record in runs/), above the band of 30,000 to 50,000 cells
in which the plan keeps N_PE at 4. The overrun lies in the PEs' local
registers and FMA (7,050 cells each against 6,500), the three copies of the
configuration that the commit rules need (working registers, snapshot and
applied copy, about 3,000 flops), the sequencer's program table and the
mixing unit's tables. We keep N_PE at 4 all the same. The plan's size is
eight macros and about 40,000 cells together, and N_PE = 3 would need nine
macros and N_PE = 5 ten, so no other value comes nearer to it. The locked
ceiling of 80,000 cells holds.

The netlist of the frozen RTL with the changes after freeze (RTL freeze
below) counts 63,843 standard cells and the eight macros, 16,759 of the cells
registers, and 747,552 um2 of standard cells before the scan flops:

====================  ========  ===========  ==========  ===========
Unit                  Budget    Cells        Registers   Area (um2)
====================  ========  ===========  ==========  ===========
PE (4)                26,000    34,935       8,372       412,882
cordic                3,000     3,710        405         31,116
rsqrt_seed            1,000     807          90          5,643
mixing_unit           3,000     5,390        612         45,668
sequencer             2,500     9,967        1,909       97,132
banks (4)             2,400     1,413        1,228       26,235
stream buffers        2,000     2,160        866         33,675
APB and crossing      2,000     5,000        3,084       88,400
return path           (array)   333          193         6,078
clock gates, top      ..        128          0           723
total                 41,900    63,843       16,759      747,552
====================  ========  ===========  ==========  ===========

The figures are those of ``flow/count_cells.tcl`` on the synthesized netlist
(``build/synth/cells_by_unit.rpt``), for the commit of the signed-off layout.
The PEs grew from the first synthesis with the second window of 16 lane
registers, and the sequencer with the program table. The count lies above
the plan's band; N_PE stays at 4 for the reason above, and the ceiling of
80,000 holds.

Memories and sizing
-------------------

N_PE is planned at 4. Each PE owns a bank of two
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, so eight macros keep the 32
tracks of 64 words. The rule of the plan keeps N_PE at 4 unless the first
synthesis falls outside 30,000 to 50,000 cells. The withdrawn 512x32 shape
is used nowhere. The technology set-up builds the memory list from the
installed kit without it, and the build stops when a netlist names it.

Bank p holds 16 words of every track. The bank word address is
``{track[4:0], word[3:0]}``. Its top bit selects macro 0 (north row, tracks 0
to 15) or macro 1 (south row, tracks 16 to 31). The R port serves operand
reads and the RW port takes writeback only.

.. list-table:: Operand read, both rows
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 0
     - address register
     - street
   * - 1
     - macro samples the address, data after the falling edge
     - macro
   * - 2
     - capture flop
     - street, at the macro
   * - 3
     - transport flop
     - street or channel
   * - 4
     - PE input register, bank select in front of it
     - band, under the PE

The read takes exactly 4 cycles from the address register to the PE input
register for both rows, as in the 512-word design. Writeback takes 3 cycles
from the bank's input register to the macro's write edge: input register,
transport flop, and a last stage that sits in the south channel for the south
row and is a padding flop for the north row. The 512-word reference
organisation (one 512x32 macro per PE) has the same 4-cycle read and 3-cycle
writeback, taken from the single-macro bank, so the program and every
record's cycle count are the same in both organisations.

The program never reads a bank word at the edge at which it is written. An
assertion in the bank checks this.

Each macro is taken at 8 mW when active. The macro has a typical Liberty
view only. At every other corner we use a view whose tables are the typical
ones scaled by the ratio that the kit's standard cells show between that
corner's cells and the typical ones, and add the 10% derate of the limits on
top, so all figures on macro paths are estimates. The ratio is the mean over
490 table points of five arcs (``buf_2``, ``buf_4`` and ``clkbuf_4`` A to X,
``dfxtp_1`` and ``dfrtp_1`` CLK to Q, both edges), each corner's table read
at the typical table's slew and load by bilinear interpolation; hold and
removal checks keep the larger of the typical and the scaled value:

=================  =======  ===================================
Cells              Ratio    Corners that take the view
=================  =======  ===================================
``ss_100C_1v60``   1.7879   ``ss_100C_1v60``, ``ss_100C_1v60_rcmin``
``ss_n40C_1v60``   1.9527   ``ss_n40C_1v60``
``ff_n40C_1v95``   0.6506   ``ff_n40C_1v95``, ``ff_n40C_1v95_rcmax``
``ff_100C_1v95``   0.6622   ``ff_100C_1v95``
=================  =======  ===================================

The flow's technology step writes the views and prints these ratios. The 0.04 ns transition limit on the macro's
address and mask pins, which no cell meets, is listed in the sign-off
configuration with its reason.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Registers
   * - ``clk``
     - 12.5 ns
     - 50 ns
     - core, banks, stream buffers, core side of the crossing
   * - ``pclk``
     - 40 ns
     - 50 ns
     - APB registers, APB side of the crossing

``clk`` and ``pclk`` are asynchronous. The only signals between them are the
request and acknowledge of the configuration crossing, each through a
two-flop synchronizer, the synchronized resets, and the snapshot, which is
held stable from request to acknowledge. The constraints bound these paths by
a maximum delay and do not time them as synchronous paths.

Each reset is asserted asynchronously and released through a synchronizer on
its own clock. ``test_mode`` bypasses the reset synchronizers. What each reset
alone does is specified in the interface note.

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and
both clocks run at 50 ns. Every flop is a scan flop. There are 8 chains, 7 on
``clk`` and 1 on ``pclk``, stitched by placement. No chain mixes clocks or
ends on a synchronizer's first stage. The clock gates
(``sky130_fd_sc_hd__sdlclkp``) serve each PE, ``cordic``, ``rsqrt_seed``,
``mixing_unit`` and the configuration shadow, and take ``scan_en`` as test
enable. SRAMs, clock gates and synchronizers are instantiated only inside
their wrappers.

Floorplan
---------

The outline is a 2:1 rectangle, long edge east-west, 2,620 x 1,310 um, fixed
from the frozen netlist (RTL freeze below; floorplan note, Outline). The
plan's trial outline of 2,320 x 1,160 um was sized for 440,000 um2 of cells,
and the frozen netlist brings 854,800 um2 with scan flops. The macros stand in
two rows of four, column p under PE p. The north row is mirrored (MX) and the
south row is R0, so the read ports of both rows face a street between them.
Every column has a channel on both sides, 65.8 um between columns and 29.9 um
east of column 3. The logic band runs the full width along the north edge:
PE p above column p, and a strip of 50 um along the north edge that holds the
track buffer and the return path, which run east and west. The extra width of
the larger outline went to the west, so the plan's narrow west strip is a west
region of about 535 um. It holds the sequencer and the shared units under the
band's west end, then the APB registers, the crossing, the reset
synchronizers and the detection buffer. Both streams leave on the north edge,
detections on the west half and tracks on the east half, each with bit 0 at
its west end. APB, clocks, resets and scan pins sit on the west edge. The
derivation of the outline, the channels and the grid is in the floorplan
note.

Signals use met1 to met4. The grid has met1 rails, met4 vertical straps and
met5 horizontal straps over the whole die, and met5 straps tie the macros'
met4 supply pins. Supply enters where the parent's ring meets the met5
straps' ends on the west and east edges, and the drop analysis feeds only
those points.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - Setup
     - 12.5 ns at ss_100C_1v60
     - 0.4 ns uncertainty, 5% derate on cells and nets, 10% on the macros on
       top of their estimated slow view
   * - Hold
     - 50 ps uncertainty
     - at ss_100C_1v60 and ff_n40C_1v95
   * - Macro read data
     - half a cycle
     - data leaves after the falling edge, so the capture flop sees 6.25 ns
       less the macro's clock-to-data, uncertainty and derate
   * - Track update
     - 880 cycles (release 1.1); 2,184 in release 1.0
     - program slots plus 26 cycles of intake and record, identical to the
       512-word reference. Release 1.1 reaches 1,916 (1,890 slots). The
       bound below shows why 880 is out of reach of this program on this
       array within the area band.
   * - Scan of 32 tracks
     - 28,225 cycles (release 1.1); 80,000 (1 ms) in the limits
     - 32 (U + 2) + 1 cycles for an update of U cycles, as the testbench's
       workload run measures it: 69,953 in release 1.0, 61,377 in
       release 1.1
   * - IR drop
     - 3% per rail at tt_025C_1v80
     - each SRAM at 8 mW, fed at the west and east strap ends. The limit is
       this level's share; the parent's ring and package drop come on top.
   * - Density
     - 68% in band and west region after placement
     - release 1.1 placed the band at 64.8% and the west region at 60.9%,
       release 1.2 with its spare cells at 64.8% and 60.6% (floorplan check
       after global placement), both with no congested gcell at global
       route; global-route overflow and sign-off judge the floorplan

Update bound
------------

Every lane executes the instruction of its slot, so a record cannot take
fewer slots than the largest of three figures: the slots that issue an
instruction, the lane operations divided by four, and the critical path of
the dataflow. ``model/bound.py`` places the program as the program writer
does and reports them by phase. The critical path is the same placement
with any number of instructions a slot and no ring, unit or write-order
rule, so that every kernel waits only for its operands and its bundle's
fixed distances. For the program of release 1.0 (``bound.py --placement written
--order default``):

=============  ======  ==========  ===========  ==================
Phase          Slots   Ops / 4     Placed       Path to its end
=============  ======  ==========  ===========  ==================
start          51      45.8        0-99         94
mixing         147     117.0       99-271       139
predict CA     144     69.5        3-545        243
update CA      263     199.2       492-1342     625
predict CV     65      24.5        1269-1427    703
update CV      191     162.2       1231-1899    1,070
predict CT     207     156.0       4-827        337
update CT      242     189.5       666-1537     695
likelihoods    6       3.8         1887-1904    1,100
finish         52      41.5        1908-2158    1,344
total          1,368   1,009.0     2,158        1,344
=============  ======  ==========  ===========  ==================

An update of 880 cycles leaves 854 slots. All three figures exceed it. The
issue slots exceed it by 60%, so the program is bound by instructions and
not by the accumulate latency. The path of 1,344 slots runs through CA and
then CV in window 0. With a window per model it would be 969 slots, through
CT, and the start and finish chains alone take 94 and 240 of it.

We placed the program under each lever of the plan with the options of
``model/bound.py`` (``--placement written``), first in the default order and then, for the two
latency levers, in an order searched by ``model/search_order.py`` with the
same options (seed 3, as for the committed order). A lever that needs new
hardware was only placed, not built:

======================================  ========  ========  ======  =============================
Lever                                   Default   Searched  Bound   Cost and decision
======================================  ========  ========  ======  =============================
none (release 1.0 program)              2,158     2,017     1,368
cordic two iterations a cycle           2,193     2,049     1,368   not built: no gain
(latency 21, one operation per 20)
flag test distance 12, mixing unit      2,155     2,019     1,368   not built: no gain
latency 4
copies on a move path beside the        1,799     ..        1,344   instruction format, a
multiply-add                                                        register read and a
                                                                    register write of its own
                                                                    (below); not built
third register window (CV alone)        1,987     ..        1,368   at least 53,800 um2 of
                                                                    flops, beyond the area band;
                                                                    not built
move path and third window together     1,459     ..        969     both costs
======================================  ========  ========  ======  =============================

Faster shared units do not shorten the placed program beyond the spread of
the search itself, which is about 20 slots from seed to seed (seeds 1, 2 and
3 of the unchanged program end at 2,023, 2,018 and 2,017). The placement
waits mostly on issue slots: with only the rule of one instruction a slot
the default order places in 2,028 slots, against a critical path of 1,344.

The levers of the plan that change the lanes' latencies or the program's
kernels cannot all be placed under the placer's ring and unit rules, which
are written for the block's distances. For them ``model/bound.py`` counts
the issue slots and lane operations of the program's kernels and takes the
critical path from the same placement without slot, ring, unit or
write-order rules (``make bound-levers``). Each lever is taken in its most
favourable form: copies and ring moves off the issue path, the seed unit's
reciprocal and inverse square root used without Newton steps, a dependent
accumulate one slot after the term before it, four-lane sums by a tree of
two ring steps, the loop back to lane 0 as short as one ring step (6 slots
for 14), a select that reads its test 7 slots after it (for 24), and the
faster cordic and mixing unit of the first attempt. The critical path is
given with the program's two register windows, in which CA and CV run one
after the other, and with a third window for CV, which the area band does
not hold:

======================================  ======  =======  =========  ===========
Lever                                   Issue   Ops / 4  Path, two  Path, three
                                        slots            windows    windows
======================================  ======  =======  =========  ===========
none (release 1.0 program)              1,368   1,009    1,344      969
copies and ring moves off the issue     894     754      1,344      969
path
refined seeds, no Newton steps          1,306   956      1,220      895
select 7 slots after its test           1,368   1,009    1,344      969
loop to lane 0 in 6 slots               1,368   1,009    1,256      913
dependent accumulate 1 slot apart       1,368   1,009    1,283      923
four-lane sums by a tree                1,338   979      1,332      963
cordic latency 21, mixing unit 4        1,368   1,009    1,320      949
all of the above but the first          1,276   926      1,021      760
all of the above                        798     667      1,021      760
======================================  ======  =======  =========  ===========

Only copies off the issue path take the issue slots under 854: without
them the other levers together leave 1,276. That lever was not synthesized.
In its plain form, a copy issued beside a multiply-add reads and writes a
register of its own: a fourth read of each lane's 32 registers costs at
least 4 x 32 multiplexers of 32 to 1 (35,100 um2 in ``mux4_1`` and
``mux2_1`` cells) and a second write at least 4 x 1,024 two-input
multiplexers (41,000 um2 in ``mux2i_1``), against a band of +10,700 um2, or
+37,300 um2 with the configuration snapshot given up (design review, R21).
A move path that borrows the multiply-add's read and write ports where
they are idle was not worked out.

With every lever at once and the program's two windows, the bound is 1,021
slots, set by the critical path through CA and then CV in window 0; an
update of 880 cycles leaves 854. With a window for each model it is 798,
set by the issue slots, and the critical path is 760. That placement holds
40 values live in one lane at its peak, and more than the 32 registers of
two windows in 89 of its slots, so it does not run in two windows as it
stands. ``bound.py`` counts a value from its landing to its last read before
the register's next landing; that placement keeps no write order, so the
count can fall short of what a real schedule of it would hold.
A scheduler that allocates all 32 registers of a lane to the three models
together would land between 798 and 1,021; that figure was not computed.
The list placement of release 1.1 places by critical path but keeps the
written registers.
The third window itself costs at least 53,800 um2 of flops against a band
of +10,700 um2 (design review, R21).

So 880 cycles would need every lever of the plan at once, each of them new
hardware (a move path with its own register read and write, a refining
seed unit, an accumulate path that does not round each term, a sum tree, a
shorter ring loop, selects), together with either a third window beyond the
band or a register-allocating scheduler whose result is unknown. The move
path in its plain form and the third window each exceed the band alone.
These figures count the kernels of this program; a formulation of the
filter with fewer operations or shorter chains could do better. The placed program (1,890
slots) lies far above its bound with all levers (1,021 with the program's
windows), so the levers other than the third window would still shorten
the update. None of the hardware levers was built in release 1.1, and the
target of 880 cycles stands open with its figure in the pending list.

Release 1.1 keeps the array and changes only the program. Its first
program placed the two windows' steps in an order searched by
``model/search_order.py`` (2,017 slots, 2,043 cycles). The program of the
release is placed by critical path (schedule note, List placement): 1,890
slots, so an update takes 1,916 cycles and a 32-track scan 61,377. The
registers stay as the writer assigns them, and the dependences through
them give a path of 1,543 slots, so the list placement ends 347 slots above
that path and 522 above the issue slots. The same placement with a third
window gives 1,666 slots, with copies off the issue path 1,716 and with
both 1,367 (record of the release 1.1 bound in runs/). The operand read,
the writeback latency, every timing rule of the schedule note and the
behaviour at the ports are those of release 1.0, and the 512-word
reference runs the same program with the same counts.

RTL freeze
----------

The RTL is frozen at commit ``b1896b7``. Every later change to rtl/ names,
in its commit, the report, review finding or failing test that asks for it.

The outline is fixed from the frozen netlist. At the floorplan it holds
854,800 um2 of standard cells with scan flops and without taps (64,454 cells
as synthesized before the changes after freeze, 63,843 after them), and the
eight macros take 1,525,688 um2. At 46% starting
utilization the plan's formula gives a core height of
sqrt((1,525,688 + 854,800 / 0.46) / 2) = 1,300 um, and the outline is
2,620 x 1,310 um (3,432,200 um2), which the limits hold as a goal on the die
area. Its starting utilization is 45.9% (854,800 um2 over 1,861,267 um2 of
core less macros). The floorplan is fitted inside it: the west region's width
and the column channels are set from the measured area of each region, and
the band and the west region place at 65.0% and 60.4% (floorplan note,
Outline).

The first layout that passed sign-off had a die of 2,760 x 1,380 um (38.1%),
grown after the freeze to keep the PE regions under a placement density of
56%. That bound was a guide, not a requirement, and the die went back to the
frozen outline (design review, R12).

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Evidence that the function is unchanged
   * - The sequencer's threshold test compares signs and magnitudes apart,
       in place of negated 33-bit keys (commit ``29bb89a``)
     - placed timing report of the frozen netlist: worst setup slack -0.988
       ns, return path to ``u_sequencer.abs_below_q``, beyond the 5% bound
     - the placed netlist of the frozen RTL proven equivalent to the changed
       RTL; bench, coverage and mutant runs pass; placed slack +0.762 ns
   * - Release 1.1: the program package ``schedule_pkg`` generated from the
       searched step order, 753 kernels and 2,017 slots in place of 741
       and 2,158 (the sequencer's program table)
     - the release 1.1 target of the update cycles (Update bound above)
       and design review R23
     - the function at the ports changes only in the update cycles, so no
       equivalence with the frozen netlist applies. Every case but the two
       that carry update counts gives the same beats bit for bit; bench,
       coverage and mutant runs pass; synthesis gives 747,071 um2 of cells
       without scan flops against 747,552 (sequencer 96,938 against
       97,132), inside the area band; the layout at the frozen outline and
       the sign-off run are in runs/
   * - Release 1.1: ``schedule_pkg`` generated by list placement, 748
       kernels and 1,890 slots in place of 753 and 2,017 (commit
       ``c4f7d65``)
     - the release 1.1 bound record: a scheduler that places all three
       models by critical path was a lever of the plan not yet worked out
     - the same operations, registers and windows in another order. Every
       case but the two that carry update counts gives the same beats bit
       for bit; model tests, both core runs and the twelve testbench runs
       pass; synthesis gives 63,916 cells and 747,189 um2 without scan
       flops (sequencer 97,111 against 96,938), and 852,764 um2 with them
       at the floorplan (45.8%), inside the area band
   * - The sequencer's track-initialised flags are a packed vector in place
       of an unpacked array (commit ``291c291``)
     - sign-off rtl check of the routed block: 34 registers' next states
       reported different from the RTL
     - the routed netlist of the previous RTL proven equivalent to the
       changed RTL; bench, coverage and mutant runs pass; the rtl check
       passes
   * - Release 1.2: ID[7:0] from ``revision_id``, eight ``conb_1`` tie
       cells, one a bit, kept through synthesis (commit of this release)
     - the metal-only change of release 1.2.1 (Release 1.2 below) needs a
       revision that metal alone can set
     - the synthesized netlist of release 1.1 proven equivalent to the
       changed RTL; the locked testbench, coverage and mutant runs pass
       unchanged
   * - Release 1.2.1: STATUS[3] ``core_idle`` and revision 0x02, as a patch
       in ``eco/`` that the build applies to a copy; ``rtl/`` stays as
       released
     - software needs to know when the core holds no work, to apply a
       configuration between scans and to stop the clock
     - the ECO database proven equivalent to the synthesized patched RTL by
       the ECO configuration's sign-off, and the patched testbench
   * - Release 1.3: the 1.2.1 patch folded into ``rtl/`` and ``tb/`` as it
       was (commit ``4b551c0``)
     - release 1.3 builds from the RTL with no patch
     - the folded files equal the patched copy; the locked testbench passes
       12 of 12
   * - Release 1.3: no APB transfer starts while the APB side is in reset
       (commit ``7c9519a``)
     - design review R47
     - unit bench ``apb_reset`` passes and fails on release 1.2's RTL; the
       locked testbench passes
   * - Release 1.3: clock gating by use, in six groups with two follow-ups
       for sign-off (commits ``7c70f50`` to ``92f3a74``)
     - the power goal of release 1.3 (Release 1.3 above)
     - the locked testbench, its two-state build and the unit benches pass
       after each group; the gating check; sign-off equivalence of the routed
       netlist against the RTL
   * - Release 1.4: every push writes the free store entry at the tail,
       ready meets only the load select of the track buffer's 139
       registers (commit ``47c41ab``)
     - the trial at 10.0 ns: ``track_ready`` to ``track_data_o`` -1.929 ns
       on the 1.3 block, -0.444 ns after the tree; design review R58, R62
     - the entries differ from 1.3 only while unused, so the change is not
       register by register; the locked testbench at 12.5 and 10.0 ns, the
       track buffer unit bench at both periods, coverage and mutant runs
       pass, and the routed netlist is proven equivalent to the new RTL
   * - Release 1.4: the sequencer and shared units read ``ring_q``, a copy
       of the return path's last stage (commit ``47c41ab``)
     - the trial: return path into the sequencer -1.347 ns on the 1.3
       block; design review R66
     - an assertion holds the copy equal to ``stage_q[3]`` in every
       testbench run; the same runs as above

Release 1.2
-----------

Release 1.2 has the function of release 1.1 (program, ports, pin file,
register map, macros, 4-cycle read, 1,916-cycle update) in a new layout that
can take a late functional change in metal only. It adds two things to the
base layers:

- Spare cells, about 1% of the cell area, in clusters of ten gates, a scan
  flop and a tie cell, within 150 um of every register (floorplan note,
  Spare cells). Every spare gate output has an access via and a met1 stub,
  and every spare flop is clocked, reset inactive, D tied and on a chain,
  so full scan and the flow's checks hold with the spares in.
- A metal-programmable revision: ID[7:0] comes from eight tie cells behind
  the ``revision_id`` wrapper, each with both outputs drawn, so any
  revision can be set by moving met1 wires (interface note, ID).

Release 1.2 also recovers the setup margin that release 1.1 lost to the
soft blockage at the ring strip's mouth (+0.972 to +0.393 ns at ss), at its
cause, with no global-route overflow. That blockage made the timing-driven
placer move the shared units and repair give up the sizes of two paths. The
strip is now 50 um deep and a smaller blockage covers only the shared
region's side of the mouth: the global route has no congested gcell, and
sign-off reads +0.491 ns at ss (floorplan note, Channels; release 1.2 layout
record in runs/).

Release 1.2.1 is the first metal-only ECO on release 1.2: STATUS[3]
``core_idle`` (interface note, STATUS; crossing note, Core idle) and ID
0x494D4D02. The frozen RTL, testbench and flow stayed as they were, so the
build made release 1.2's database, and ``eco/`` held the RTL patch, the
testbench patch and the ECO script. Both releases build at commit
``d2c6d38``; from release 1.3 the change is in ``rtl/`` and ``tb/``. The build applies the patches to a copy,
synthesizes the patched RTL (the ECO configuration's reference netlist),
maps the changed logic onto spare gates, spare flops and the revision ties
on the routed database of release 1.2, and routes only the changed nets on
met1 to met4 while every other wire and the layers li1, mcon, via4 and met5
are held. The change can add no antenna diode, so new nets are cut by spare
gates into pieces that the antenna ratio of their sinks allows on the layers
the router takes (side-area ratio 400: about 280 um of met1 or met2 into an
``inv_2`` input, 140 um into a ``buf_4`` and 80 um into a flop's D), flop D
pins are fed from a gate of their own cluster, and the script stops on an
antenna violation instead of repairing it. The track buffer's term of
``core_idle`` is its output register at the track ports, about 2,300 um
east of the sequencer, so that net runs west along the band through spare
inverters of the band clusters used as repeaters.

==========================  =========================================  ===========================================
Target                      Release 1.2                                Release 1.2.1
==========================  =========================================  ===========================================
Function                    as release 1.1, ID 0x494D4D01              STATUS[3] ``core_idle``, ID 0x494D4D02
Spare cells                 about 1% of cell area, every register      spares used listed with their function
                            within 150 um of a cluster
Outline, utilization        2,620 x 1,310 um; 46% within half a        unchanged
                            point with spares
Setup at ss, func           slack >= 0, margin recovered towards       slack >= 0
                            release 1.0's +0.97 ns
Layers                      new layout                                 only met1 to met4 and via to via3 change;
                                                                       no cell added, removed, moved or resized
Sign-off                    every check but the update goal            the same limits and goals, the new
                                                                       crossing and the frozen table
==========================  =========================================  ===========================================

At commit ``d2c6d38`` each release has its own sign-off configuration:
``signoff/dulcimer_imm.toml`` for release 1.2 and
``signoff/dulcimer_imm_eco.toml`` for release 1.2.1, which starts its frozen
table from release 1.2's routed database.

Release 1.3
-----------

Release 1.3 has the function of release 1.2.1, built from ``rtl/`` with no
patch, and recovers power at the same outline and timing. The 1.2.1 change
is folded into ``rtl/`` and ``tb/`` exactly as its patches made them, and
the testbench of 1.2.1 is the locked testbench. ID stays 0x494D4D02, since
ID[7:0] counts revisions of the register-visible function and a new mask set
with the same function keeps it (interface note, ID; design review R48).

Two further changes:

- No APB transfer starts while the APB side is in reset, so no write
  strobe, commit or pclk gate enable fires then (interface note, Resets;
  design review R47).
- Clocks are gated by use. Every clock gate of releases 1.0 to 1.2.1 but the
  crossing's was enabled by ``busy``, which is 1 for the whole power window
  (the workload's 32-track scan), so almost every flop was clocked on every
  cycle whether or not it loaded.

Power before gating
~~~~~~~~~~~~~~~~~~~

The sign-off power check of the folded design (commit ``4b551c0``, laid out
with the release 1.2 flow) reads 189.0 mW on the workload window at
tt_025C_1v80. ``scripts/power_split.py`` splits its instance table:

=======================  ==========  ==========  =============  ==========
Unit                     Clock mW    Seq. mW     Comb. mW       Macro mW
=======================  ==========  ==========  =============  ==========
clock trees, top level   31.6        0.3         5.4
lane registers and        0.0        20.9        0.1
control (four PEs)
multiply-adds (four)      0.1        13.3        6.3
banks (four)              0.0         4.2        0.1            24.6
sequencer                             7.3        0.7
track, detection buffer               3.4        0.0
cordic, seed, mixing                  4.0        0.8
APB registers                         1.2        0.0
return path, crossing                 0.9        0.0
all                      31.7        55.3        13.4           24.6
=======================  ==========  ==========  =============  ==========

The sign-off adds the limits' 8 mW for each SRAM (64 mW) to the macro
Liberty power, so macros come to 88.6 mW. This differs from the plan in one
place that matters. The SRAM's Liberty charges the same 9.6 pJ on every edge
of each port clock whether the port is selected or not, so the eight macros
draw 24.6 mW from their clock pins alone. The port clocks are therefore
gated too (last group below).

Clock gating plan
~~~~~~~~~~~~~~~~~

Every gate is the ``clock_gate`` wrapper (one ``sdlclkp_4``) with
``scan_en`` on its test enable, so every gate is open in shift. Loads are
counted per track update (1,916 cycles, 1,890 program slots) by
``model/gate_loads.py`` from the program, as the most (every conditioned
kernel runs) and the least (none runs).

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Flops
     - Loads per update
     - Enable, where it comes from
   * - lane registers, 4 x 32 x 32 bits
     - 128, one a register
     - 4,096
     - 6 to 35 writes a register, 521 to 562 a lane
     - busy and the register's write in the last destination stage
       (``destination_q``, flops), a 6-input decode
   * - multiply-add stages
     - 24, one a stage
     - about 3,400
     - 959 to 1,067 active slots a lane
     - busy and the stage's input valid (``valid_q``, or the lane bit of
       ``op_q`` for stage 1)
   * - bank read and write stages, bank input register
     - 40, ten a lane
     - about 1,320
     - 162 to 187 reads, 64 to 80 writes a bank
     - the valid and row bit of the word arriving at the stage (flops):
       capture on ``macro_valid_q``, transport on ``capture_valid_q``, the
       PE input on ``rd_valid``, the first write stage on ``wr_en``
   * - shared units
     - 3
     - 1,107
     - cordic 308, seed 62, mixing 107 cycles from issue to result
     - busy and the unit's issue (a decode of the sequencer's ring
       stage) or its own in-flight flops
   * - sequencer record fields, per-track state, held word and threshold
     - 4
     - 650
     - 12, 3, 1 and 16
     - state decode or ring stage (flops)
   * - track and detection buffers
     - 7
     - 852
     - 3 pushes, 1 word
     - push and pointer, head and spare valid, take (flops); the port terms
       are left out, so each enable covers its load
   * - APB registers (pclk)
     - 31, one a 32-bit register
     - 992
     - none in the window
     - the register's write strobe, from the bus and out of reset
   * - SRAM port clocks
     - 16, one a port
     - 8 macros
     - a read port on each read, a write port on each write and the edge
       after it
     - the read select (flops), the write select and its delay (flops)

Each PE keeps one gate on ``busy`` for its instruction, destination and east
registers, beside the gates by use. No gate drives another, and every
enable of a core gate includes ``busy`` so that the lanes stay frozen while
the sequencer waits, as under the one gate of 1.2.

Expected saving at the measured power per flop (4.4 uW in the PEs, 3.9 uW
in the multiply-adds, 3.4 uW in the banks): lane registers 17.8 mW,
multiply-add stages 6.3 mW, bank stages 3.5 mW, SRAM port clocks 20.6 mW,
shared units 3.5 mW, sequencer and buffers 5.5 mW, APB 1.1 mW, about 58 mW
gross. The 250 new gates (259 with the crossing's two, the units' three and
the lanes' four on busy, 227 on ``clk`` and 32 on ``pclk``) cost about 36 uW
each on clk, about 8.6 mW, which leaves about 49 mW, or about 140 mW in all
against the goal of 160 mW. The sign-off runs of the gated block measured
110.8 mW and, on the final layout with the routed tree evened out, 108.9 mW
(run records of release 1.3 in runs/).

Rules for the gates:

- A gate serves at least 8 flops (a 32-bit register typically), since a gate
  costs more on its own clock pin than a few flops save.
- An enable comes from flops or a shallow decode of them, never from the
  end of a long path. The latch of a gate closes at the rising edge that the
  gate sees, earlier than its flops by the tree below it. The APB gates take
  the bus decode, which has the port budget of a 40 ns clock.
- A gate is a leaf of the tree in place of a buffer, with its flops below
  it, not a stage in front of a buffer tree.
- A stage gated by its valid holds data that nothing reads while it is
  invalid, so a stage gate held open changes no port. The project's gating
  check (verification plan, Clock gating check) counts the edges each gate
  delivers over the workload against these loads.

Release 1.3 targets
~~~~~~~~~~~~~~~~~~~

==========================  ===========================================  ===========================================
Target                      Release 1.2.1                                Release 1.3
==========================  ===========================================  ===========================================
Function                    STATUS[3] ``core_idle``, ID 0x494D4D02       identical at the ports, from ``rtl/``; the
                                                                         APB side starts no transfer in reset
Power (workload, tt)        187.8 mW                                     at most 160 mW, a goal of the configuration
Setup at ss                 +0.490 ns                                    slack >= 0 in both modes, at least +0.4 ns
Hold, gating checks         +0.126 ns at ff                              slack >= 0 in every mode and corner
Outline                     2,620 x 1,310 um, 46.2%                      the same outline; utilization reported
Spares, revision ties       1% of cell area, 150 um                      kept, ties drawn for 0x02
Scan                        8 chains, flush passes                       every gate open in shift, flush passes
==========================  ===========================================  ===========================================

A gate replaces a register's hold multiplexer only where its enable equals
the register's load (lane registers, APB words, multiply-add stages, bank
registers). Where an enable covers more edges than the register loads (the
sequencer's fields and per-track state, the stream buffers), the register
keeps its load condition (design review R51). Valid, pointer and count flops
stay on the free clock or the lane's busy clock. The cell area falls and the starting utilization with it (about 43 to 44%
against the freeze's 45.9%). The outline stays the one fixed at freeze and
nothing is added to fill it (floorplan note, Floorplan check; design review
R46).

Release 1.4
-----------

Release 1.4 adds a 100 MHz speed grade of the same block. The function,
cycle counts, outline, pins, memories and interfaces are those of release
1.3, and one layout is closed with ``clk`` at 10.0 ns. That layout is signed
off twice, by the configuration ``dulcimer_imm`` (the 80 MHz limits, ``clk``
at 12.5 ns) and by ``dulcimer_imm_100`` (``clk`` at 10.0 ns, the 32-track
scan within 100,000 cycles). A 32-track scan takes 61,377 cycles, 0.614 ms at
100 MHz.

Each mode keeps one SDC. The configuration sets its period (``CLK_PERIOD``
for ``func``, ``SHIFT_PERIOD`` for ``shift``), and every bound that follows
the period is derived from it in the file: the 40% budget of the other
ports (4.0 ns at 100 MHz), the ``rst_n`` bound and the crossing bounds of one
``clk`` period. The detection (5.0 ns), track (5.6 ns) and APB (16 ns)
budgets are the neighbours' own timing and stay in nanoseconds. Synthesis
and the layout flow run at ``CLK_PERIOD`` = 10.0 ns. The grade's testbench
runs put ``pclk`` edges at five offsets from the ``clk`` edges (0.4, 2.3,
4.8, 7.1 and 9.6 ns, by ``+pclk_phase_ns``), because at 10 and 40 ns every
``pclk`` edge otherwise lands 2.3 ns after a ``clk`` edge.

Release 1.4 targets
~~~~~~~~~~~~~~~~~~~

==========================  ===========================================  ===========================================
Target                      Release 1.3                                  Release 1.4
==========================  ===========================================  ===========================================
Function                    update 1,916 cycles, scan 61,377             identical at the ports, no cycle count
                                                                         changes, testbench at 12.5 and 10.0 ns
Setup at ss                 func +0.644 ns at 12.5 ns                    >= 0 at 10.0 ns in both modes and every
                                                                         corner; 80 MHz margin not below 1.3's
Hold, recovery, removal     +0.091 ns at ff, recovery +1.207 ns          >= 0 everywhere under both configurations
Core reset distribution     about 10 ns to the farthest RESET_B          a sized, timed tree, about 7 ns at ss
Clock tree at ss            11 to 15 levels, 4.9 to 5.4 ns               at most 9 levels with gates, insertion at
                                                                         most 3.5 ns, routed spread at most 0.4 ns
Wire estimates              global route -2.48 ns against +0.76 routed   within 0.3 ns of routed; register latency
                                                                         within 0.15 ns on average
Power (workload, tt)        108.95 mW                                    at most 160 mW at both periods
==========================  ===========================================  ===========================================

Trial at 10.0 ns
~~~~~~~~~~~~~~~~

Two trials were timed at 10.0 ns before any change. The first is the
release 1.3 routed block (commit a5bf8d1, final database and its slow
extraction). The second is the unchanged RTL synthesized, placed, given its
clock tree and repaired by the 1.3 flow with every target at 10.0 ns, and
timed on placement estimates. The failing setup endpoints at ss, grouped by
unit and cause by ``scripts/endpoint_table.tcl`` and
``scripts/endpoint_table.py``, are:

======================================  ===========  =========  ==========  =========
Class (endpoint unit, from)             1.3 routed   worst ns   10 ns tree  worst ns
======================================  ===========  =========  ==========  =========
``rst_n`` bound (pin to synchronizer    2            -0.294     4           -1.459
and test multiplexers)
``track_ready`` to ``track_data_o``     424          -1.929     449         -0.444
``track_data_o`` to the pins            3            -1.472     0
multiply-add, inside (``u_fma``)        1,043        -1.550     2           -0.076
sequencer, inside                       80           -1.545     0
``mixing_unit``, inside                 139          -1.486     18          -0.366
``cordic``, inside                      233          -1.439     13          -0.105
return path into the sequencer          3            -1.347     1           -0.152
core reset recovery (``stage2_q`` to    135          -1.433     0
RESET_B in banks, PEs, buffers)
``detection_valid`` to the detection    53           -0.412     0
buffer
PE into the multiply-add                2            -0.020     0
total                                   2,117                   487
======================================  ===========  =========  ==========  =========

Before its tree the placed trial had 138 failing endpoints with ideal
clocks, led by the return path into the sequencer (-1.254 ns), the track
port (-0.615 ns) and ``mixing_unit`` (-0.216 ns). Synthesis at 10.0 ns
reported the clock met on its own estimate, with 64,919 cells and 16,802
registers. The clock tree of the placed trial had 14,804 registers on
``clk`` 16 to 17 levels deep (12 buffer levels before the leaf buffer, the
gate, then 2 or 3 more), with about 5.9 to 6.5 ns of insertion at ss on the
late derate. Routed and extracted without the ECO stage, the same trial had
647 failing endpoints: the ``rst_n`` bound (-1.878 ns), ``mixing_unit``
(40, -1.055 ns), the track port (531, -0.827 ns), ``cordic`` (41, -0.580
ns), the return path into the sequencer (3, -0.529 ns) and the detection
inputs (28, -0.254 ns). Its global-route estimate read -4.63 ns.

The 1.3 routed block fails by about 1.5 ns in every arithmetic unit because
its flow stopped optimizing at 12.5 ns. Synthesized and repaired at 10.0 ns
the same RTL is within 0.4 ns inside every unit, so the arithmetic needs no
new cycle. The misses that remain are of three kinds:

- The clock insertion. The ``rst_n`` bound leaves the pin one period minus
  4.0 ns outside and the mean insertion, 10.0 - 4.0 - 4.68 = 1.32 ns, and the
  path from the pin to the synchronizer and the test multiplexers takes more.
- The track port. Ready passes the load condition, the store select and a
  four-entry multiplexer before it reaches the 128 output flops, and the
  flops lie along the ring strip, away from the pins.
- Wires between units. The return path's last stage at column 0 reaches the
  sequencer's compare through about 4.5 ns of buffered wire.

The 1.3 routed figures also show the core reset tree, 10 ns long, failing
recovery by 1.4 ns. The placed trial does not see that miss, because its
estimates are far from extraction (R60 and the calibration below).

Plan at 10.0 ns
~~~~~~~~~~~~~~~

Each fix is placed at its cause, and none changes a cycle count.

- Clock tree. A tree designed from the floorplan in its own stage script,
  with at most 9 levels from the port to any register (gates counted) and an
  insertion of at most 3.5 ns at ss. The ``rst_n`` budget then leaves
  10.0 - 4.0 - 3.5 = 2.5 ns from the pin, and the synchronizer and the test
  multiplexers are placed beside the pin. Every port budget and the OCV on
  the tree's uncommon part shrink with it. The floorplan note derives the
  structure.
- Wire estimates. Resistance and capacitance per micron are calibrated by
  layer, and for clock nets, against the extraction of the 1.3 routed block,
  so that repair at placement and global route works on real misses. The
  tree is also judged routed (spread at most 0.4 ns before the ECO stage's
  tree step), because calibration removes the mean error and not the
  scatter.
- Track port (R58, R62). ``track_ready`` is the only late term into the
  output register's load. The next beat (the store's head, else the
  incoming beat) and its select come from flops, so ready meets only the
  load multiplexer in front of each output flop. Every push writes the free
  store entry at the tail, and only the tail pointer decides whether the
  beat stays there, so the 512 entry flops load without ready and no
  register is added. The registers that read ready are the 128 data flops,
  ``track_valid_o``, the head and tail pointers, the stored count and the
  free count (139 flops). They, their logic and ready's buffer tree are
  placed with the rest of the track buffer in a region under the track pins
  (x 2,244 to 2,600 um, reaching 500 um further west). The 4.0 ns inside the block cover the input buffer,
  the fan-out tree, the multiplexer and the flop's setup (floorplan note,
  Track port).
- Core reset (R57). The tree from ``u_core_reset.stage2_q`` to every RESET_B
  is built after global placement as a sized tree from a central driver,
  with a target of about 7 ns at ss to the farthest pin. The release stays
  on the synchronizer's second edge.
- Return path into the sequencer (R66). The sequencer and the shared units
  take a copy of the return path's last stage, ``ring_q``, loaded from
  ``stage_q[2]`` on every edge with the same reset and placed in the west
  region beside them. The ring, the taps, the entry and the hold register
  keep the original stage. An assertion checks that the two are equal.
- ``mixing_unit``, ``cordic`` and the multiply-add. These are short by 0.1
  to 0.4 ns on estimates. They are judged again on the calibrated estimates
  of the first 10.0 ns layout. A unit still short then gets a named change
  inside its latency: for the multiply-add, leading-zero anticipation beside
  the stage-3 add; for ``cordic``, a registered copy of the step select; for
  ``mixing_unit``, a split of its scaling product at the existing stage
  boundary. A class is a miss of the grade only after three different
  attempts (placement and regions, wire estimates and clock tree, a named
  RTL change), and its setup miss is then listed with the best period
  reached, while the 80 MHz grade signs off on the same database (R67).

Release 1.5
-----------

Release 1.5 signs the release 1.4 block off over the kit's characterized
range, -40 to 100 C at both voltage extremes, with the extraction rules' RC
extremes. Function, cycle counts, outline, pins, memories and interfaces are
those of release 1.4, and one layout is still closed with ``clk`` at 10.0 ns
and signed off at both grades. Every mode is timed at seven corners:

========================  ===========  =======  ====================================
Corner                    Cells        RC       Binds
========================  ===========  =======  ====================================
``ss_100C_1v60``          slow, hot    max      setup where wire delay dominates
``ss_n40C_1v60``          slow, cold   max      setup, slew and the reset's recovery
``ss_100C_1v60_rcmin``    slow, hot    min      setup and hold with short clock wires
``tt_025C_1v80``          typical      nominal  power, IR drop, clock-pin slew
``ff_n40C_1v95``          fast, cold   min      hold
``ff_100C_1v95``          fast, hot    min      hold with the hot scan-flop hold time
``ff_n40C_1v95_rcmax``    fast, cold   max      hold where clock wire dominates skew
========================  ===========  =======  ====================================

The SRAM views of the new corners are estimates, as at the others (Memories
and sizing).

Release 1.5 targets
~~~~~~~~~~~~~~~~~~~

==========================  ===========================================  ===========================================
Target                      Release 1.4                                  Release 1.5
==========================  ===========================================  ===========================================
Function                    testbench at 12.5 and 10.0 ns, update 1,916  the same testbench, no cycle count changes
Setup, func and shift       +0.314 ns (10 ns), +2.814 ns (12.5 ns) at    >= 0 and TNS 0 at every corner, both grades
                            ss_100C_1v60
Hold, recovery, removal     hold +0.023 ns at ff_n40C_1v95, recovery     >= 0 at every corner, both grades
                            +0.847 ns at ss_100C_1v60 (10 ns)
Core reset tree             about 8.3 ns from the synchronizer's clock   about 1 ns less at ss_n40C_1v60 than 1.4's
                            to the farthest RESET_B at ss_100C_1v60      10.0 ns there, release on the second edge
Clock tree                  spread 0.515 ns at ss after the ECO stage    spread and macro offsets within the clock
                                                                         report's limits at every corner
Power, IR drop (tt)         118.41 mW at 10.0 ns, 107.62 mW at 12.5 ns;  at most 160 mW, below 3%, both grades
                            IR 0.242%
Hand-off                    Liberty at ss and ff, SPEF at max and min    Liberty at every corner, SPEF at max,
                                                                         nominal and min RC, SDC checked at every
                                                                         corner
==========================  ===========================================  ===========================================

Release 1.5.1
~~~~~~~~~~~~~

Release 1.5.1 keeps the targets of release 1.5 and its cycle counts. The
program reduces CT's turn angle before the rotation (algorithm note,
Prediction), and the block is laid out again with three changes to the
flow: ``scan_out`` leaves through an AND with ``test_mode``, so that it is
known after reset in functional mode (floorplan note, Scan), the core reset
tree gets repeaters on its long branches (floorplan note, Reset trees), and
the ECO stage repairs hold up to 0.03 ns on its own extraction.

Release 1.5.2
~~~~~~~~~~~~~

Release 1.5.2 keeps the targets, cycle counts, RTL and program of release
1.5.1 and lays the block out again with four changes to the flow, the
first three against causes read on the 1.5.1 layout at ``ss_n40C_1v60``
(release record 1.5.2 in runs/):

- Synthesis maps with the cold slow cells and SRAM views first
  (``ss_n40C_1v60``). The 100 MHz grade's setup misses are in the gates
  there (8.5 of the mixing unit's 10 ns), mapped for ``ss_100C_1v60``
  alone. Placement and the tree stage's repair still time the hot slow
  corner, and the ECO stage all six, as in release 1.5: repaired cold from
  placement on, the block of release 1.5 overflowed.
- The reset trees are built in fixed levels within each part of the
  floorplan, on a spine of repeaters from the driver (floorplan note, Reset
  trees), where release 1.5.1 split the loads four ways a level down to 8
  levels.
- The reset trees are kept from every repair after they are built: the
  tree stage's repair had buffered their nets ahead of the clears and sized
  their buffers down where recovery had slack, and the ECO stage's slew
  repair did the same on the routed block.
- The ECO stage's route takes a second pass, and the cells around markers
  that outlast it are padded apart and their nets routed anew.

Trial at seven corners
~~~~~~~~~~~~~~~~~~~~~~

Before any change the release 1.4 routed block (the clean-checkout layout
of 70f6896) was timed by sign-off at the seven corners, timing group only,
under both configurations (run trial_15, runs/trial_15.rst). At 12.5 ns
every slack is met at every corner, with setup at +1.240 ns at
``ss_n40C_1v60``. At 10.0 ns:

========================  ===========  ===========  =========  ==========
Corner                    func setup   shift setup  hold       recovery
========================  ===========  ===========  =========  ==========
``ss_100C_1v60``          +0.314       +17.683      +0.312     +0.847
``ss_n40C_1v60``          -1.260       +15.883      +0.101     -0.632
``ss_100C_1v60_rcmin``    +0.520       +18.744      +0.299     +1.514
``tt_025C_1v80``          +2.198       +23.301      +0.099
``ff_n40C_1v95``          +2.871       +24.304      +0.023
``ff_100C_1v95``          +2.875       +24.273      +0.035
``ff_n40C_1v95_rcmax``    +2.840       +24.296      +0.022
========================  ===========  ===========  =========  ==========

Both grades also fail the slew limit (1.0 ns in the SDC) at
``ss_n40C_1v60`` on 561 pins, up to 1.241 ns, while no pin is over at the
other corners. The 820 failing endpoints at ``ss_n40C_1v60`` in functional
mode at 10.0 ns, grouped by ``scripts/endpoint_table.tcl`` and
``scripts/endpoint_table.py`` on sign-off's cold parasitics, are:

======================================  =====  =========  ====================================
Class (endpoint unit, from)             Count  Worst ns   Worst path
======================================  =====  =========  ====================================
sequencer, inside                       71     -1.262     ``kernel_q[232]`` to ``next_q[171]``
``mixing_unit``, inside                 108    -1.002     ``slope_5_q`` to ``total_6_q``
``cordic``, inside                      153    -0.806     ``x_q`` to ``align_y_q``
multiply-add, inside (four lanes)       283    -0.728     ``shift_q`` to ``carry_q``
PE into the multiply-add                7      -0.233     ``op_q`` to ``c_q``
sequencer to the track buffer           8      -0.787     ``beat_q`` to ``track_data_o``
track buffer, inside                    5      -0.619     ``stored_q`` to ``track_data_o``
``track_ready`` to the track buffer     27     -0.548     to ``track_data_o[88]``
return path and track buffer into the   18     -0.383     ``ring_q`` to ``abs_below_q``
sequencer
detection inputs                        4      -0.181     ``detection_data[27]``
core reset recovery (banks, crossing,   136    -0.633     ``stage2_q`` to a bank's RESET_B
stream buffers, sequencer, PEs)
total                                   820
======================================  =====  =========  ====================================

The register-to-register classes are the 1.4 paths, which met 10.0 ns at
``ss_100C_1v60`` with 0.3 ns or more, slowed by the colder cells (measured
below). Synthesis and every repair
of the 1.4 flow saw only the hot corner, so nothing was bought at the cold
one. The reset's recovery miss has a second cause, found in the routed
path: timing repair after the tree stage had taken out the core reset
tree's trunk and upper levels, and its lower buffers, strung with slew
buffers, formed a chain of 28 cells from the synchronizer to the farthest
clear, 9.99 ns from the synchronizer's clock pin at ``ss_n40C_1v60``. The tree as built
had 8 levels and a trunk repeater. Hold is met at every corner, closest at
``ff_n40C_1v95_rcmax`` (+0.022 ns, lane 1 multiply-add stage 3 to 4).

Removal is met at every corner. The endpoint script times the sign-off
parasitics in the flow's own session, so its worst figures are 1 to 2 ps
from sign-off's (-1.262 against -1.260 ns).

The slowdown by arc class was measured on the same database with sign-off's
parasitics of every corner (``scripts/arc_slowdown.tcl``). The 500 worst
setup paths at ``ss_n40C_1v60`` were timed again through the same pins at
each corner, and each stage's delay summed by class. The SRAM rows come from
the 25 worst paths launched by the SRAMs and the 25 worst SRAM input checks.
Ratios are against ``ss_100C_1v60`` for the slow corners and
``ff_n40C_1v95`` for the fast ones:

========================  ======  =======  =====  ==========  =====  ======  ============
Corner                    Gates   Buffers  Flops  Scan setup  Wires  Launch  SRAM clock
                                                                     clock   to ``dout``
========================  ======  =======  =====  ==========  =====  ======  ============
``ss_n40C_1v60``          1.166   1.171    1.041  1.381       0.967  1.113   1.089
``ss_100C_1v60_rcmin``    0.969   0.930    0.980  0.997       0.651  0.890   0.993
``ff_100C_1v95``          1.012   1.001    1.050  0.961       1.020  1.011   1.019
``ff_n40C_1v95_rcmax``    1.034   1.071    1.021  1.009       1.526  1.138   1.007
========================  ======  =======  =====  ==========  =====  ======  ============

The paths hold 7,796 gate, 2,236 buffer and 494 flop arcs, 500 scan-flop
setup checks and 10,532 nets. On these paths the gates and buffers are about
17% slower cold, where the tables give about 9% at equal slew and load. The data path of an average failing path gains about
1.4 ns cold and its capture clock about 0.4 ns, so a path needs about 1.0
ns more than at ``ss_100C_1v60``. The SRAM's estimated views scale with the
cells' ratio by construction (1.089 against the table ratio 1.092).

The clock report on the same database gives the register spread of
``clk`` at each corner: 0.515 ns at ``ss_100C_1v60``, 0.780 ns at
``ss_n40C_1v60`` (over its 0.6 ns limit), 0.483 ns at
``ss_100C_1v60_rcmin`` and 0.224 to 0.280 ns at the fast corners. The
groups of ungated registers are slowed by delay cells to meet the gated
branches at ``ss_100C_1v60``, and their cell delay grows more cold than the
wire-long branches' does.

Plan at seven corners
~~~~~~~~~~~~~~~~~~~~~

- Corners in the flow. From the clock tree on, every corner but the typical
  one is a scene in both modes. The stages from the tree to the finish
  repair slew, setup and hold at five of them, every one but
  ``ss_n40C_1v60``, and the ECO stage repairs at all six on the routed and
  extracted block, so the last violations at the cold corner are fixed
  there.
- Synthesis and placement at the cold corner were tried first and given up.
  Mapped at ``ss_n40C_1v60`` the netlist grew by 2.6% of cells (67,883
  against 65,039) and 58,000 um2, and with repair at that corner from
  placement on the block grew by 181,000 um2 of cells (19%) by the end of the
  tree stage. The band's density after the tree rose from 65.4% to 74.8%
  and the first global route left 6,599 congested gcells. Release 1.5
  mapped at ``ss_100C_1v60`` again; release 1.5.2 maps at ``ss_n40C_1v60``
  with placement and the tree stage's repair at ``ss_100C_1v60`` (Release
  1.5.2 above).
- Wire estimates for each RC corner (R75). The calibrated values are fitted
  at max RC, and a min-RC scene takes them scaled by the ratio of the kit's
  rules on the 1.4 block: resistance x0.7661, capacitance x0.7933. The
  routed stages extract each RC corner once with the kit's rules and read it
  into every scene of that corner.
- Clock tree. The levelled tree is kept, and the ECO stage sizes its routed
  cells against the leaves' arrivals at ``ss_100C_1v60`` and
  ``ss_n40C_1v60`` at once, each toward its own median leaf, so that the
  register spread holds at both. The clock report gives spread and macro
  offsets at every corner, before and after the ECO stage.
- Core reset (R74). The synchronizer's output buffers are placed beside the
  pin with it. On the first cold-corner placement a buffer that also feeds
  the APB side had been left near its other load, and repair put 13 slew
  buffers between the synchronizer and the test-mode multiplexer. Holding
  the tree from timing repair after its slew repair was tried and read
  -2.136 ns of recovery at the tree stage at ``ss_n40C_1v60``, so in
  release 1.5 timing repair kept the tree as in release 1.4. Release 1.5.2
  builds a faster tree and holds it from every repair (Release 1.5.2
  above). The release stays on the second synchronizer edge.
- ``track_ready`` (R73). Ready stays unregistered (R58). Its fan-out is
  repaired with the rest. The output flops without reset (about 0.39 ns less
  setup cold) are not taken, because the track buffer's unit testbench holds
  ``track_data`` clear in reset.
- Register to register at 10.0 ns. The failing paths need about 1.0 ns more
  at ``ss_n40C_1v60`` than at ``ss_100C_1v60`` (arc classes above), against
  +0.3 ns of slack there, and no cycle may be added. The ECO stage's repair
  at the cold corner is the attempt of this release. A miss that remains is
  listed in the pending file with its figure.
