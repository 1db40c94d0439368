Release 1.3 clock gating by group
=================================

The gates went in one group at a time on main, each commit with the locked
testbench (12 runs), the unit, infra and core benches passing. Each group's
commit was then laid out with the flow of release 1.2 in a folder of its own
(``make synth eco gds``) and measured with ``signoff run --only power`` on
the workload's scan window at tt_025C_1v80. The power check runs the workload
on the routed netlist, so gated clock pins count with their own activity.
Before is the folded design (commit ``4b551c0``), after is ``92f3a74`` (the
sign-off run ``so_x3``, with every check) and the final layout ``a5bf8d1``
(the sign-off run ``so_13``), which differs only in its synchronizer nets
and its routed clock tree.

Power and area
--------------

=====================================  ===========  =======  =====  =====  =====  =====  ============
Step                                   Commit       Total    Clock  Seq.   Comb.  Macro  Cells, um2
                                                    mW       mW     mW     mW     mW     (synthesis)
=====================================  ===========  =======  =====  =====  =====  =====  ============
folded design, no gating               ``4b551c0``  189.02   30.47  55.31  14.61  88.63  746,403
1 lane registers (128 gates)           ``7c70f50``  167.98   25.97  38.54  14.84  88.63  707,546
2 multiply-add, bank stages (64)       ``226fee8``  149.13   21.20  28.17  11.14  88.63  712,416
3 shared units (3, on issue)           ``fead130``  142.63   19.20  24.55  10.26  88.63  714,344
4 sequencer, stream buffers (11)       ``d7d2d3e``  135.32   17.55  18.83  10.31  88.63  714,554
5 APB registers (31, pclk)             ``35841e3``  132.82   16.06  17.74  10.40  88.63  705,263
6 SRAM port clocks (16), and the       ``92f3a74``  110.82   17.65  17.74  10.46  64.97  704,238
  sign-off follow-ups
final layout, routed tree evened out   ``a5bf8d1``  108.95   15.82  17.74  10.43  64.97  704,238
=====================================  ===========  =======  =====  =====  =====  =====  ============

Cell area is the synthesized standard-cell area without scan flops
(``cells_by_unit.rpt`` less the eight macros' 1,525,688 um2). Macro power
includes the limits' 8 mW for each SRAM (64 mW). The commits between
``35841e3`` and ``92f3a74`` (``084e1f0``, ``4b9095d``) were laid out as part
of the tree work in the release 1.3 layout record, not measured alone.

Measured gating
---------------

``make gating-check`` on ``92f3a74`` counts the edges each gate delivers in
the scan window (61,378 clk edges, 32 updates) and holds each gate to the
program's loads (verification plan, Clock gating check). It passed::

    GATING PASS

=====================  =====  ==================================
Group                  Gates  Edges delivered / edges of its clock
=====================  =====  ==================================
lane registers         128    0.86%
multiply-add stages    24     51.9%
bank stages            40     4.7%
SRAM port clocks       16     3.6%
shared units           3      8.3%
sequencer              4      0.42%
stream buffers         7      0.95%
lane control (busy)    4      99.9%
APB registers (pclk)   31     0 in the window
crossing               2      0 in the window
=====================  =====  ==================================

The largest steps are the lane registers (21.0 mW) and the multiply-add and
bank stages (18.9 mW), as the plan expected, and the SRAM port clocks, which
take the macros' Liberty power from 24.6 to 0.97 mW (22 mW, the
last step). The plan's estimate
of about 140 mW after the gates' own cost was pessimistic: the gated
registers also stop their fan-out toggling, so combinational power fell from
14.6 to 10.5 mW. The clock tree itself, now 2,422 buffers on ``clk``
against 1,263, draws 17.9 of the 46.8 mW of cells and macro Liberty power.
