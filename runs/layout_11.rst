Release 1.1: first layout and the clock tree
============================================

The release 1.1 netlist differs from release 1.0 only in the sequencer's
program table. Synthesis gave 64,073 cells and 747,071 um2 without scan flops,
against 63,843 and 747,552. We laid it out with the floorplan, settings and
stage scripts of release 1.0 (``make signoff`` on the tree of commit
``0c4701d`` with the documents of ``a93cc1c``, build outside the repository).

First layout
------------

Placement and global routing matched release 1.0: band 65.0% and west region
60.3% after legalization, 0 congested gcells before and after repair. The
routed block missed setup at ss in functional mode::

    FLOW-SLACK 6_final func_slow max -0.101 min 0.497 tns -0.101
    FLOW-ECO round 3: setup -0.094 ns, hold 0.125 ns, 2 limit violations, 0 antenna nets

and sign-off failed two checks:

    fail setup/func/ss_100C_1v60: -0.19026 ns (at least 0), rst_n to antload8/X
    fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf23074/A 1.231 ns (at most 1)

Every other check that ran passed, among them equivalence, LVS, gate-level
simulation, IR drop and the hold corners. The DRC and record checks had not
reported when the run was stopped.

Diagnosis
---------

The failing path is the ``rst_n`` bound: 5.0 ns outside the block, counted
from the mean clock arrival, and 12.5 ns in all, so the buffers from the pin
to the synchronizers get what the clock tree leaves. The path itself is
the same as in release 1.0, four buffers over 940 um of the west strip, but
the tree had grown:

=====================  ===========  ===================
clk tree               Release 1.0  Release 1.1, first
=====================  ===========  ===================
path depth             12 to 15     16 to 17
clock buffers          1,527        1,285
latency at ss (ns)     4.54 - 4.76  5.50 - 5.65
mean at registers      4.88         5.89
rst_n slack (ns)       +1.376       -0.101
=====================  ===========  ===================

The timing-driven tree builder took the deeper form on this netlist, and
the reset path pays the extra nanosecond in full. The two slew misses were
left by the ECO stage, whose three rounds went 441, 25, 8 and 2.

We built the tree again on the same placement with the builder's options
that bear on depth and cluster size, and read the tree and the repaired
slack of the tree stage:

=========================  ============  =====  =========  ==============
Tree option                Latency (ns)  Depth  Skew (ps)  Worst (ns)
=========================  ============  =====  =========  ==============
as release 1.0             5.50 - 5.65   16-17  148        +0.406 (rst_n)
sink clusters of 12        4.49 - 4.70   12-15  212        +0.541
sink clusters of 10        4.98 - 5.30   13-15  319        +0.493
buffers 300 um apart       5.42 - 5.53   16-19  111        +0.414
target slew 0.12 ns        4.86 - 4.95   14-17  98         +0.478
without the data paths     3.89 - 4.10   10-13  211        +0.898
=========================  ============  =====  =========  ==============

The plain tree is the shallowest, its skew stays within ``-max_skew`` with the
routing reserve, and its worst path after repair is a register path of the
mixing unit. We routed it to the end: 0 congested gcells, ``6_final`` at
+0.541 ns setup and +0.126 ns hold, and the ECO stage clean in three rounds
(472, 35, 9, 0) at +0.541 / +0.128 ns.

Fix
---

- The clock tree is built without the data paths in view (commit
  ``a2ce8a9``, the tools' tree hook).
- The ECO stage may take five rounds in place of three (commit
  ``b764c96``). It stops as soon as nothing is left.

The sign-off of the rebuilt layout is in the release record.

Layout of the list-placed program
---------------------------------

The list-placed program (commit ``c4f7d65``) changes the sequencer's program
table again: 63,916 cells and 747,189 um2 without scan flops. With the flow
and floorplan of ``b764c96`` the block routed with 0 markers and passed every
sign-off check but the goal, at +0.972 ns setup and +0.107 ns hold. Its global
route had congestion, though, for the first time at this outline::

    FLOW-ROUTE first global route: 25 congested gcells
    FLOW-ROUTE global route after repair: 19 congested gcells
    [WARNING GRT-9014] 22 gcell edges have more wires than free tracks. Detailed routing has to find their way.

The congestion report places every overflowing edge in the top rows (y 1,262
to 1,310 um) at x 421 to 538 um, one or two tracks over on horizontal edges.
The nets through them are the sequencer's record nets, the return path and
the track buffer, which leave the west region for the ring strip at its west
end, and the top rows of the west region there were placed at 67 to 70%.

Fix: a soft blockage 120 um wide and 50 um deep over the strip's west mouth
during global placement (commit ``daf932a``). A partial blockage with a
maximum density of 45% was tried first and failed legalization, because the
fixed taps lie under it.

==============================  ================  ================
Figure                          No blockage       Mouth blockage
==============================  ================  ================
congested gcells, first route   25                0
congested gcells, after repair  19                0
detailed-route markers          0                 0
band / west after placement     65.0% / 60.6%     64.8% / 60.9%
ECO setup / hold (flow, ns)     +0.889 / +0.102   +0.173 / +0.119
sign-off setup ss (ns)          +0.972            +0.393
sign-off hold ff (ns)           +0.107            +0.118
cell area, routed (um2)         989,559           988,891
==============================  ================  ================

The blockage costs setup margin: the worst path at sign-off is a mixing-unit
path of the shared region (``u_mixing_unit.slope_4_q[2]`` to
``slope_5_q[22]``, +0.393 ns), and the hand-off SDC check reads it 0.220 ns
lower in the flow's extraction, against its limit of 0.250. The plan's bound
is a global route without overflow, so the blockage stays. Both runs were
whole sign-off runs on the build folder (``signoff run --record``), the
second of which wrote ``runs/signoff.csv``.
