Release 1.2 layout
==================

Release 1.2 lays out the netlist of release 1.1 with the revision wrapper
again, at the same outline, with 84 spare clusters and a new treatment of the
ring strip's mouth. The layout is that of commit ``526349b`` (the same DEF was
built twice, in a trial folder and in the build of that commit, with equal
checksums). The sign-off run is ``signoff run -j 8
signoff/dulcimer_imm.toml`` on the trial folder (``so12_dev``).

Spare cells
-----------

``flow/spares.tcl`` placed 84 clusters, 1,016 cells of 8,974 um2 (1.04% of
the cells) with 92 spare flops, 8 of the clusters with a ``pclk`` pair. The
starting utilization is 46.2% (859,658 um2). The floorplan check on the
routed database printed::

    CHECK spares       PASS  ok; 84 clusters, 840 gates, 92 flops, 846 stubs, 8974 um2, 0 used;
                             farthest register 129 um from a cluster, limit 150 um
    CHECK scan         PASS  ok; 0:clk:2109 ... 6:clk:2110 7:pclk:2082

On the database of release 1.1, which has no spares, the same check failed
(``CHECK spares FAIL 0 revision tie cells, not 8; no spare cells``).

Three faults came up on the way, each fixed at its cause:

- A stub of 0.6 x 0.23 um along the met1 track shut in 256 input pins of the
  spares (``inv_2`` A and ``o21ai_2`` B1) in the first detailed route. The
  stub now runs across the tracks, 0.14 um wide.
- The legality check reads special metal over a cell as a blocked layer
  (DPL-0010, 858 cells). It now runs with the stubs lifted.
- The sign-off placement check also failed a special stub
  (``check_placement: blocked layers``) but passed the same shape as
  ordinary wiring of the net, so the last stage turns the stubs into their
  nets' wiring once the router is done.

Setup margin
------------

Release 1.1 lost setup at ss from +0.972 to +0.393 ns. Comparing the layouts
with and without its mouth blockage (same netlist and tool) showed the cause:
the blockage emptied its box from 391 cells to 46, the timing-driven placer
then saw the strip's paths fail (-1.603 ns at placement against +1.062) and
moved the shared units (``u_cordic`` by a median 345 um, ``u_mixing_unit``
by 166 um), and repair at global route, which ended at -0.475 ns, left the
mixing and lane 0 paths at minimum sizes (six ``fa_2`` cut to ``fa_1``).
Giving the lane 0 path the sizes of the layout without the blockage moved its
slack from 0.163 to 0.892 ns. A rerun of the blockage with another placer
seed met at +1.051 ns, so +0.393 was a bad draw that the blockage allowed.

==============================================  ==========  ===========  ========
Variant (flow timer, func, ss)                  Congested   6_route      8_eco
                                                gcells      setup (ns)   (ns)
==============================================  ==========  ===========  ========
release 1.1, blockage across the mouth          0 / 0       +0.163       +0.173
release 1.1 netlist, no blockage                25 / 19     +0.889       +0.889
strip 50 um, no blockage, no spares             0 / 0       +0.976       +1.046
strip 50 um, no blockage, seed 2, no spares     0 / 2       +0.984       ..
strip 50 um, with spares                        7 / 6       +0.623       +0.638
strip 50 um, ring region 15 um further west     9 / 16      stopped      ..
strip 50 um, west-side blockage (release)       0 / 0       +0.532       +0.531
==============================================  ==========  ===========  ========

Congested gcells are the first global route and after repair. With the
spares in, the strip of 50 um still ran one track over at x 421 to 455 um,
the shared region's side of the mouth. The release keeps the strip at 50 um
and puts a soft blockage of 30 x 60 um on that side only; the global route
has no congested gcell, and the flow's setup at ss after its ECO stage is
+0.531 ns against +0.173 ns for release 1.1. The margin is recovered
partly: sign-off reads +0.491 ns at ss in func, on the ``rst_n`` input to
``u_config_crossing.u_core_state_sync``, against +0.393 ns in release 1.1.
The 1.0 figure of +0.97 ns is not reached.

Sign-off
--------

The whole sign-off run on this layout passed 28 checks. ``goals`` is open on
``bench_scan_cycles`` (61,377 against 28,225, in signoff/pending), and
``record`` failed on one figure, ``excepted_endpoints`` 13,818 against
13,806 recorded for release 1.1 (the spare flops add endpoints). That
figure was recorded with ``--only exceptions,record --record``.

===========================  =========================================================
Item                         Release 1.2 (so12_dev)
===========================  =========================================================
setup func ss / tt / ff      +0.491 / +3.292 / +4.533 ns, TNS 0
setup shift ss / tt / ff     +20.435 / +23.771 / +24.032 ns
hold func and shift          ss +0.510, tt +0.250, ff +0.126 ns
DRC, LVS, antenna            0 markers (236 rules), clean (244,816 instances), 0 nets
IR drop                      0.389% VDD, 0.384% VSS (estimate)
power                        187.8 mW at tt on the workload (estimate)
cells                        63,715 synthesized; cell area 995,370 um2 routed
coverage, mutants            97.7% / 95.8%; 28 of 30, 18 of 20
===========================  =========================================================

The clean-checkout ``make signoff`` of commit ``39615ef`` rebuilt this
layout (the flow's setup at ss after its ECO stage again +0.531 ns) and gave
SIGNOFF OPEN with 29 checks passed, only the update goal open, and record
19 of 19 (runs/release_12.rst), with the figures above. In shift mode at
ss the setup item reads +20.435 ns (``apb_paddr[8]``) and the recovery item
+15.687 ns (``rst_n``), which the run's setup figure for the mode takes. The hand-off views and
their checks passed there, and the worst register-to-register paths on the
hand-off views are +0.912 ns setup at ss and +0.120 ns hold at ff.
