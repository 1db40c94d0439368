Floorplan at the frozen outline
===============================

The die went back from 2,760 x 1,380 um to the outline fixed at RTL freeze,
2,620 x 1,310 um, on the frozen netlist. The macro field keeps its heights,
so the band is 412 um tall, and the width was taken from the column channels
(88.8 to 65.8 um) and the west region (535.4 to 464.1 um), which the region
areas in the floorplan note (Outline) balance at about 60% each. Four
arrangements were taken through the flow to the ECO stage, each from the same
netlist on eight threads. They ran in scratch checkouts with the stage
scripts that commit ``9c0a3de`` holds and the settings named in the table
(run A0 also changed the placement command). Run C's settings are the ones
committed in ``9c0a3de``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed band / west
     - Congested gcells, first global route
     - Setup ss after routing (ns)
     - Outcome
   * - A
     - ring strip 30 um
     - 65.0% / 60.2%
     - 10
     - +0.752
     - ECO route left 1,048 markers
   * - A0
     - A, global placement without netlist changes
     - 62.5% / 57.5%
     - 7
     - +0.668
     - not taken, same area and less slack
   * - C
     - ring strip 40 um
     - 65.0% / 60.4%
     - 0
     - +0.911 (ECO +0.916)
     - taken
   * - C2
     - C with a 50 um street and a 20 um south channel
     - 62.1% / 60.0%
     - 0
     - +0.689
     - not taken, less slack

Run A's congestion report put all ten gcells at the west end of the ring
strip, between x 435 and 570 um and y 1,255 and 1,290 um. There the
sequencer's 128-bit beat to the track buffer and the units' results into the
return path enter a strip of 30 um. The main route still finished with no
marker, but the ECO's repair of 458 slew and capacitance misses (10% margins)
placed buffers there, and the router ended the rerouted nets with 1,048
markers, all between x 300 and 700 um and y 1,200 and 1,310 um::

    FLOW-ECO before: setup 0.752 ns, hold 0.107 ns, 458 limit violations, 0 antenna nets
    FLOW-ECO round 1: 162 nets routed again
    FLOW-FAIL the ECO route leaves 1048 markers

Run C keeps the strip at 40 um, as on the larger die, and gives up 10 um of
PE region height. Global routing then found no congested gcell, before or
after repair, and the ECO's three rounds left no slew or capacitance miss::

    FLOW-ROUTE first global route: 0 congested gcells
    FLOW-ROUTE global route after repair: 0 congested gcells
    FLOW-ROUTE detailed markers 0 antenna nets 0
    FLOW-ECO after: setup 0.916 ns, hold 0.126 ns, 0 limit violations, 0 antenna nets

Run A0 asked global placement to leave the netlist alone. It placed 2.5
points lower, but repair after the tree then added 6,349 load-splitting
buffers (45,900 um2) where run A's placement had added 13,661 (76,600 um2).
Both ended near 1,020,000 um2 of cells, and A0 routed with 84 ps less slack.
Run C2 moved 20.7 um of height from the street and the south channel into
the band, which placed it 2.9 points lower but routed with 0.22 ns less
slack, since the bank's read path then crosses a tighter street.

Cell area by kind
-----------------

The area report (``flow/area_report.tcl``) of run C's routed block, taps
(30,541 um2) and fill aside, and the limit each kind serves. The block holds
1,022,487 um2 of cells with the taps, against 854,800 um2 at the floorplan.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Needed by
   * - netlist cells, as sized now
     - 63,316
     - 863,100
     - the function (852,600 um2 as synthesized, scan flops in)
   * - timing repair buffers
     - 14,870
     - 80,000
     - setup at ss_100C_1v60
   * - clock tree buffers
     - 1,786
     - 28,400
     - clock slew, skew and latency
   * - load splitting buffers
     - 991
     - 6,500
     - setup and slew
   * - hold buffers
     - 1,271
     - 6,100
     - hold at ff_n40C_1v95
   * - scan enable, reset and scan_out buffers
     - 609
     - 3,900
     - slew on the scan enable and reset nets
   * - antenna diodes and buffers
     - 489
     - 2,600
     - antenna ratio
   * - port buffers
     - 317
     - 1,300
     - port budgets and skew at port registers

The timing repair buffers are the largest addition. Run A0 showed that
without them at placement, repair after the tree adds about as much, so
they were kept.

Nothing in these runs was signed off. The sign-off of this floorplan is in
the README and in the table of runs.
