Release 1.3 layout
==================

Release 1.3 lays out the gated netlist at the frozen outline (2,620 x 1,310
um) with the flow of release 1.2: spare clusters, revision ties (now drawn
for 0x02 by synthesis), the 50 um ring strip and the mouth blockage. Six
layouts decided something. Each was built by ``make synth eco gds`` in a
folder of its own, and timed by the flow at the slow corner (func) unless a
sign-off run is named.

=====================  ============================  ==============  ==============  =====================
Layout                 RTL                           clk tree depth  clk latency     setup at ss, func
                                                     (CTS)           (CTS, tt)
=====================  ============================  ==============  ==============  =====================
folded design (1.2     ``4b551c0``, no gating        14 to 15        5.30 to 5.59    (power run only)
flow, before)                                                        ns
first gated netlist    groups 1 to 6 as first        11 to 14        4.28 to 4.60    +0.106 ns sign-off
                       written (``084e1f0`` without                  ns              (``rst_n`` bound)
                       the SRAM enables' reset)
``4b9095d``            reset terms in the enables    16 to 21        6.43 to 6.75    -1.022 ns flow, 8_eco
                       of clk gates                                  ns              could not repair
``4b9095d`` and the    as above                      15 to 19        5.78 to 6.03    +0.243 ns after CTS
port buffer move                                                     ns
``92f3a74``            no reset term on clk gates;   11 to 16        4.30 to 4.63    +0.726 ns sign-off
                       port buffer move                              ns              (``so_x3``)
``7290f19``            as above; synchronizer nets   11 to 15        4.44 to 4.77    +0.729 ns flow, 8_eco;
                       kept whole                                    ns              clock report fails
``a5bf8d1``            as above; routed tree         11 to 15        4.44 to 4.77    +0.644 ns sign-off
                       evened out by the ECO stage                   ns              (``so_13``)
=====================  ============================  ==============  ==============  =====================

Gated tree and the reset bound
------------------------------

The worst path of release 1.2 is the ``rst_n`` bound, 12.5 ns from the port
with the input delay counted from the mean clock arrival. The gates add a
level of their own below the balanced point, so the tree's latency sets this
slack directly (design review R50, R54). The first gated netlist placed and
routed with sign-off reading +0.106 ns there::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: _3926_/A1 (internal path endpoint)
        4.9969 ^ g_lane[0].u_pe.registers_q[11][9]$_DFF_P_/CLK      (mean arrival reference)
        9.9969 v input external delay
       12.3941 v _3926_/A1 (sky130_fd_sc_hd__mux2_2)                 (nine buffers from the pin)
        0.1059   slack (MET)

The same run failed the two-state testbench build (0 of 12), the rtl check
(the gated lane registers, APB words and track entries read as a memory that
could not be mapped) and the slew limit at ss (54 pins, 1.326 ns worst, on a
repair buffer in lane 1's multiply-add stage 2). The first two were fixed in
the RTL (commit ``4b9095d``). That netlist, which also ran the gates of
registers with a reset through the reset, then built a tree 16 to 21 levels
deep, and the reset bound failed by 1.02 ns, which the ECO stage cannot
repair::

    FLOW-SLACK 6_route func_slow max -1.022 min 0.469 tns -2.925
    FLOW-ECO round 5: setup -1.024 ns, hold 0.110 ns, 0 limit violations, 0 antenna nets

A run of the tree with gate cloning allowed copied no gate and built the same
tree, so that option was dropped. Taking the reset terms out of the clk gate
enables (commit ``92f3a74``) gave back a tree of 11 to 16 levels. The same
commit puts the buffer that timing-driven placement leaves on the ``rst_n``
net beside the pin, and the bound now reads +1.39 and +1.15 ns at the flow's
slow corner. We have not shown which of the reset terms deepened the tree;
the record is the three netlists above, built with the same flow.

Clock tree before and after
---------------------------

From ``scripts/clock_report.tcl`` on the ECO database (register latency at
each corner; before: the folded design; after: ``92f3a74`` and the final
layout ``a5bf8d1``):

=========================  ===================  ===================  ===================
Figure                     Before (4b551c0)     After (92f3a74)      Final (a5bf8d1)
=========================  ===================  ===================  ===================
clk gates                  7 (4 lane, 3 unit)   227                  227
clk tree buffers (CTS)     1,263                2,422                2,269
clk levels (CTS)           14 to 15             11 to 16             11 to 15
clk insertion at ss        5.511 to 6.053 ns,   4.454 to 5.020 ns,   4.925 to 5.388 ns,
                           mean 5.848           mean 4.799           mean 5.128
clk spread at ss / ff      0.542 / 0.196 ns     0.566 / 0.177 ns     0.463 / 0.128 ns
clk macro pins from the    (not recorded)       (not recorded)       +0.246 / +0.073 ns
register mean, ss / ff
pclk gates                 1                    32                   32
pclk tree buffers, levels  154, 7               454, 7 to 8          455, 7 to 8
pclk insertion at ss       2.357 to 2.450 ns    2.462 to 2.657 ns    2.324 to 2.580 ns
pclk spread at ss / ff     0.093 / 0.040 ns     0.194 / 0.068 ns     0.256 / 0.102 ns
=========================  ===================  ===================  ===================

The gates were sized by the tree builder: 181 ``sdlclkp_1``, 50
``sdlclkp_2`` and 28 ``sdlclkp_4`` in the routed netlist of ``92f3a74``, and
181, 40 and 38 in that of ``a5bf8d1``. The sign-off run ``so_13`` read the
clk tree's mean arrival at ss as 5.218 ns with a skew of 0.492 ns, port
register skew 0.152 ns on clk (limit 0.5) and 0.184 ns on pclk (limit 1.2),
and the largest clock slew at tt 126.6 ps (limit 150).

Routed tree evened out
----------------------

The layout of ``7290f19`` (synchronizer nets kept whole) built a tree of 11
to 15 levels whose registers spread over 0.237 ns at ss as estimated after
the tree, and over 0.754 ns (4.379 to 5.133 ns) routed and extracted, which
failed the clock report. Each register's routed latency differed from its
latency at the tree stage by -0.21 to +0.43 ns. The latest were the track
buffer's entries and lane 2's lane registers in the north band, on paths
whose trunk nets carried 20 to 30% more capacitance routed than estimated;
the earliest were spare flops and lane 1's bank registers to the south. By
first-level branch the change was +0.26 ns on average (-0.05 to +0.43) for
the 5,795 registers under ``clkbuf_1_0_0_clk`` and +0.16 ns (-0.21 to +0.35)
for the 9,009 under ``clkbuf_1_1_0_clk``. The latencies
estimated after the tree correlate with the routed ones at 0.02, those
estimated on the first global route at 0.79 (spread 0.841 ns there), so the
imbalance is made by routing and seen only once routes exist.

Commit ``a5bf8d1`` has the ECO stage even out the routed trees on extracted
wires before its repair rounds, aiming at 0.35 ns of skew, and settles the
spares' access stubs as wiring first, since legalization read them as
blocked layers and the step was undone. The flow then printed::

    FLOW-ECO before: setup 0.764 ns, hold 0.077 ns, 493 limit violations, 0 antenna nets
    FLOW-ECO clock trees: setup 0.553 ns, hold 0.084 ns, 494 limit violations, 0 antenna nets
    FLOW-ECO round 5: setup 0.563 ns, hold 0.084 ns, 0 limit violations, 0 antenna nets

and the clock report of the ECO database passed::

    CLOCK clk slow insertion           PASS  registers 4.925 to 5.388 ns, mean 5.128, spread 0.463
    CLOCK clk slow macro offset        PASS  16 macro pins, worst g_lane[0].u_bank.u_sram_north.u_macro/clk1 at +0.246 ns from the register mean, limit 0.500

The step costs setup slack (+0.729 to +0.644 ns at sign-off), still above
the +0.4 ns that design review R50 keeps. The same build twice gave the same
figures.

Two placings of the step were tried first, in a trial folder on the same
tree:

- After the first global route, on global-route estimates: the spread there
  fell from 0.841 to 0.402 ns, and to 0.463 ns on the route after it. Those
  estimates read clk latencies about 0.8 ns later than extraction and func
  setup at -2.48 ns where the routed block reads +0.76 ns, so the step was
  not judged on them.
- On the finished ECO database: 0.754 to 0.479 ns in 32 s, setup +0.729 to
  +0.603 ns, hold +0.073 to +0.083 ns, no marker. Placed after the rounds,
  nothing would repair what it leaves, so the stage runs it before them.

The first run of the step in the stage, with the stubs still special, undid
its round (DPL-0033 on the stubs) and left the tree as it was.

Floorplan check
---------------

The check now reports the starting utilization beside the freeze's 45.9% and
keeps the frozen outline (design review R46). On a copy of the first gated
netlist's placed DEF with the die set to 2,760 x 1,380 um it failed, as it
must::

    CHECK utilization  PASS  48.2% as placed (...), 45.9% at freeze
    CHECK outline      FAIL  die 2760.00 x 1380.00 um, frozen outline 2620.00 x 1310.00 um
    CHECK pins         FAIL  detection_data[0] on the east edge, west half; ...

The same DEF at its own outline passed outline and pins. Read from a DEF the
check also reports the spares as not dont_touch, which a DEF cannot carry;
``make check-routed`` reads the database.
