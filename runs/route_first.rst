First routed layout
===================

We took the placed block through the clock tree, global and detailed
routing, fill, an ECO round and the GDS with ``make cts route finish eco
gds``. Every run below used one netlist, synthesized at 05:44 from commit
``2765256`` with ``rtl/schedule_pkg.sv`` modified in the work tree (not
clean): 56,662 cells, 14,639 registers. It was held in a copy for all runs
(``make FLOW_NETLIST=...``), so that the moving RTL did not re-synthesize it
between stages, and the flow keeps it beside the layout as
``build/flow/1_synth.v``.

Congestion at the first global route
------------------------------------

The first global route of the placement as committed (2,580 x 1,290 um,
channels of 40 um) ended with 38% of the die over capacity, up to 1,371% at
the west mouth of the street, and nets routed across the macros, which block
met1 to met4. Counting the nets whose pins lie on both sides of a macro row
showed 648 across the north row and 474 across the south row, against about
550 vertical tracks in the channels beside the north row. The guides at half
height of the north row then gave 150 to 200 nets in each column channel,
where the floorplan note counts 96. Four causes were found, one after the
other:

- The track buffer (128 bits in from the sequencer, 128 out to the
  north-east pins) sat in the street and the south channel, so both buses
  crossed the macro field.
- The placer keeps cells of no region out of every region, and the band is
  all regions. Every tree, repair and scan enable buffer was pushed out of
  the band into the channel mouths and the street, far from its loads
  (``scan_en_buffer_0_10`` stood at (520, 482) for loads at (150, 1010)).
- Synthesis moved the bank select into the PE, so both rows' transport
  registers (64 bits a column, not 32) went up the channel, and the bank's
  writeback stages, having no region, left the band and came back.
- A first attempt to put added cells into regions counted the clock and scan
  enable nets like data nets, which pulled street registers (the SRAM capture
  flops) into the west region, 2.4 mm from their macro. Routed and extracted,
  that layout had slews up to 10.5 ns and a setup slack of -5.2 ns.

Fixes
-----

- A region ``ring`` along the north edge of the band, 50 um high from the
  west region to the east edge, holds the track buffer and the return path.
- The bank's ``wb1``, ``wb2`` and ``north_pad`` stages join their PE's
  region, and the cells that read the transport registers stay in the
  street, so only the selected word goes up the channel.
- After every step that adds cells, a cell of no region joins the region that
  holds most of its nets, each net having one vote shared by its pins.
- Scan enable buffers are grouped within one part of the floorplan (band,
  west region, street, south channel).
- Placement is no longer timing-driven: that mode added 5,800 buffers, 1,100
  of them outside the regions.
- The outline grew to 2,660 x 1,330 um and the column channels to 56 um. The
  sequencer of this netlist had left the west region at 70% density at the
  old outline, and the wider channels carry 60 to 120 nets each now.

======================================  ============  ==========  ============
Layout                                  Congested     Worst       North-row
                                        gcells        gcell       nets, chan.
======================================  ============  ==========  ============
2,580 x 1,290, as committed             20,000+       1,371%      150 to 200
plus ring region                        8,505         1,066%      150 to 200
plus added cells into regions           5             144%        n/a
2,660 x 1,330, channels 56, all fixes   0             (none)      60 to 120
======================================  ============  ==========  ============

Clock tree
----------

``clk`` has 12,976 sinks and ``pclk`` 2,066. The clock report on
``build/flow/5_cts.odb`` (estimated wires)::

    CLOCK clk slow insertion           PASS  registers 3.146 to 3.618 ns, mean 3.393, spread 0.472
    CLOCK clk slow macro offset        PASS  16 macro pins, worst g_lane[2].u_bank.u_sram_north.u_macro/clk0 at +0.050 ns from the register mean, limit 0.500
    CLOCK clk fast insertion           PASS  registers 1.223 to 1.428 ns, mean 1.331, spread 0.205
    CLOCK pclk slow insertion          PASS  registers 1.927 to 2.189 ns, mean 2.031, spread 0.263

Hold was repaired with 692 buffers after the tree, in both modes at both
corners, to a margin of 0.15 ns where it could be had.

Routing
-------

The global route after repair had no congested gcell, detailed routing ended
with no marker in 112 s, and ``check_antennas`` found no violation. The
ECO stage, on extracted wires at both corners, found what the estimates had
hidden, and is recorded with the sign-off run.

What failed or went unchecked
-----------------------------

- Repair on global routes ran with ideal clocks in the first routed layout
  (the stage had not set the tree flag before reading the constraints). The
  layout recorded here has it.
- repair_design on global routes buffered thousands of nets that missed the
  slew limit by picoseconds, and refilled the channels, so slew and load are
  left to the ECO stage on extracted wires.
- The floorplan note still describes the outline and regions as placed first.
