Runs
====

One row a run that decided something. Timing is at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold) unless the stage is placement, where the flow reads the
slow corner with ideal clocks. Overflow counts congested gcells of the global
route, DRC the sign-off deck's markers (or the router's, where marked). Area
is standard-cell area as placed, or as sign-off reports it for routed runs.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 9 6 8 8 10 10 12

   * - Run
     - Commit
     - Outline (um)
     - Stage reached
     - WNS (ns)
     - TNS
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first netlist, three heights
     - ``de81876``
     - 2,320 x 1,160 to 2,580 x 1,290
     - global placement
     - +0.613 to +0.899
     - 0
     - n/a
     - n/a
     - n/a
     - 736,000
     - first placement
   * - pre-freeze netlist
     - ``2765256`` (not clean)
     - 2,660 x 1,330
     - ECO, GDS
     - +1.21
     - 0
     - +0.108
     - 0
     - 0 (router)
     - n/a
     - first routed layout
   * - frozen netlist, CI
     - ``f462996``
     - 2,660 x 1,330
     - placement
     - -0.988
     - -2.68
     - n/a
     - n/a
     - n/a
     - 854,400
     - this table; band 61.2%, floorplan check failed
   * - frozen netlist, new outline
     - ``82dd2a6``
     - 2,760 x 1,380
     - placement
     - +0.762
     - 0
     - n/a
     - n/a
     - n/a
     - 854,800
     - band 54.0%, west 49.7%
   * - first sign-off
     - ``ab03be1``
     - 2,760 x 1,380
     - sign-off, FAIL
     - +0.814
     - 0
     - +0.113
     - 0
     - 6
     - 995,720
     - first complete sign-off
   * - antenna fix
     - ``a4aea0b``
     - 2,760 x 1,380
     - ECO, GDS
     - +0.710 (flow)
     - 0
     - +0.120
     - 0
     - 0 (router)
     - n/a
     - first complete sign-off
   * - second sign-off
     - ``6996163``
     - 2,760 x 1,380
     - sign-off, PASS
     - +0.298
     - 0
     - +0.125
     - 0
     - 0
     - 987,277
     - first complete sign-off
   * - make signoff
     - ``48b6b98``
     - 2,760 x 1,380
     - sign-off, PASS
     - +0.298
     - 0
     - +0.125
     - 0
     - 0
     - 987,277
     - sign-off from make signoff
   * - A, ring strip 30 um
     - not committed: stage scripts of ``9c0a3de``, settings as named
     - 2,620 x 1,310
     - ECO, failed
     - +0.752
     - 0
     - +0.107
     - 10
     - 1,048 (router)
     - 1,019,803
     - floorplan at the frozen outline
   * - A0, placement without repair
     - not committed: stage scripts of ``9c0a3de``, settings as named
     - 2,620 x 1,310
     - finish
     - +0.668
     - 0
     - +0.114
     - 7
     - 0 (router)
     - n/a
     - floorplan at the frozen outline
   * - C2, street 50 um, south channel 20 um
     - not committed: stage scripts of ``9c0a3de``, settings as named
     - 2,620 x 1,310
     - ECO
     - +0.689
     - 0
     - +0.130
     - 0
     - 0 (router)
     - n/a
     - floorplan at the frozen outline
   * - C, frozen outline
     - ``9c0a3de``
     - 2,620 x 1,310
     - sign-off, FAIL (drop feed points, record)
     - +0.997
     - 0
     - +0.127
     - 0
     - 0
     - 991,946
     - sign-off at the frozen outline
   * - release 1.1, first layout
     - ``0c4701d``, documents of ``a93cc1c``
     - 2,620 x 1,310
     - sign-off, FAIL (slack, electrical); stopped before DRC
     - -0.190
     - -0.210
     - +0.125 (flow)
     - 0
     - n/a
     - n/a
     - release 1.1 layout
   * - release 1.1, tree without the data paths
     - not committed: stage scripts of ``a93cc1c``, tree hook with
       ``-no_timing``
     - 2,620 x 1,310
     - ECO
     - +0.541 (flow)
     - 0
     - +0.128 (flow)
     - 0
     - 0 (router)
     - n/a
     - release 1.1 layout
   * - release 1.1, make signoff
     - ``b764c96``
     - 2,620 x 1,310
     - sign-off, OPEN (goal)
     - +0.736
     - 0
     - +0.117
     - 0
     - 0
     - 983,545
     - release 1.1
   * - release 1.1, clean make signoff
     - ``0c6140b``
     - 2,620 x 1,310
     - sign-off, OPEN (goal)
     - +0.736
     - 0
     - +0.117
     - 0
     - 0
     - 983,545
     - release 1.1
   * - release 1.1, second clean make signoff
     - ``aeed5ca``
     - 2,620 x 1,310
     - sign-off, OPEN (goal)
     - +0.736
     - 0
     - +0.117
     - 0
     - 0
     - 983,545
     - release 1.1
   * - release 1.1, list-placed program
     - ``c4f7d65``
     - 2,620 x 1,310
     - sign-off, OPEN (goal)
     - +0.972
     - 0
     - +0.107
     - 19
     - 0
     - 989,559
     - release 1.1 layout
   * - release 1.1, mouth blockage
     - ``daf932a``
     - 2,620 x 1,310
     - sign-off, OPEN (goal)
     - +0.393
     - 0
     - +0.118
     - 0
     - 0
     - 988,891
     - release 1.1 layout
   * - release 1.1, clean make signoff
     - ``ff1f14e``
     - 2,620 x 1,310
     - sign-off, OPEN (goal)
     - +0.393
     - 0
     - +0.118
     - 0
     - 0
     - 988,891
     - release 1.1
   * - release 1.2 trial, spares, mouth blockage of 1.1
     - ``7a2c06b``
     - 2,620 x 1,310
     - routed (flow)
     - +0.838 (flow)
     - 0
     - +0.119 (flow)
     - 4
     - 0 (router)
     - ..
     - release 1.2 layout
   * - release 1.2, strip 50 um, no blockage
     - ``7a2c06b`` + strip
     - 2,620 x 1,310
     - routed (flow)
     - +0.638 (flow)
     - 0
     - +0.127 (flow)
     - 6
     - 0 (router)
     - ..
     - release 1.2 layout
   * - release 1.2, ring region 15 um west
     - trial
     - 2,620 x 1,310
     - global route, stopped
     - ..
     - ..
     - ..
     - 16
     - ..
     - ..
     - release 1.2 layout
   * - release 1.2, west-side blockage
     - ``526349b``
     - 2,620 x 1,310
     - sign-off, FAIL (record), goal open
     - +0.491
     - 0
     - +0.126
     - 0
     - 0
     - 995,370
     - release 1.2 layout
   * - release 1.2.1 trial, on the first 1.2 trial
     - ``690285f``
     - 2,620 x 1,310
     - partial sign-off: frozen, routing, equiv pass
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
     - release 1.2.1 change
   * - release 1.2.1, without driver buffer
     - ``4501f2b``
     - 2,620 x 1,310
     - sign-off, FAIL (electrical)
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
     - release 1.2.1 change
   * - release 1.2.1
     - ``337912b``
     - 2,620 x 1,310
     - sign-off, FAIL (electrical), goal open
     - +0.491
     - 0
     - +0.126
     - 0 markers
     - 0
     - 995,370
     - release 1.2.1 change
   * - CI of the release 1.2 round, stop after global placement
     - ``14194b0``
     - 2,620 x 1,310
     - floorplan check FAIL: a bank register over an SRAM read 194 um from
       its cluster (129 um legalized); the check now measures such a
       register from the halo edge (``5e21fe4``)
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
     - floorplan note, Spare cells
   * - release 1.2.1, out of reset through a buffer (``so_eco_elec``)
     - before ``78e845a``
     - 2,620 x 1,310
     - slack, electrical: FAIL, 15 slew pins at ss
     - +0.490
     - 0
     - +0.126
     - 0 markers
     - ..
     - ..
     - release 1.2.1 change
   * - release 1.2.1, idle term near its registers (``so_eco_elec2``)
     - before ``78e845a``
     - 2,620 x 1,310
     - slack, electrical: FAIL, 6 slew pins at ss
     - +0.490
     - 0
     - +0.126
     - 0 markers
     - ..
     - ..
     - release 1.2.1 change
   * - release 1.2.1, held word through a buffer (``so_eco_elec3``,
       ``so_eco_rec``)
     - ``78e845a``
     - 2,620 x 1,310
     - slack, electrical, exceptions, constrained, power, routing, record:
       pass
     - +0.490
     - 0
     - +0.126
     - 0 markers
     - ..
     - ..
     - release 1.2.1 change
   * - release 1.2, clean-checkout ``make signoff``
     - ``39615ef``
     - 2,620 x 1,310
     - sign-off, OPEN (goal only), 29 passed; hand-off checks pass
     - +0.491
     - 0
     - +0.126
     - 0 congested
     - 0 markers
     - 995,375
     - releases 1.2 and 1.2.1 sign-off
   * - release 1.2.1, the same ``make signoff``
     - ``39615ef``
     - 2,620 x 1,310
     - sign-off, OPEN (goal only), 30 passed; hand-off checks pass
     - +0.490
     - 0
     - +0.126
     - 0 markers
     - 0 markers
     - 995,375
     - releases 1.2 and 1.2.1 sign-off
   * - release 1.3 base, folded 1.2.1 (no gating)
     - ``4b551c0``
     - 2,620 x 1,310
     - ECO, GDS; power check: 189.02 mW
     - ..
     - ..
     - ..
     - 0 / 0
     - ..
     - ..
     - release 1.3 gating by group
   * - gating group 1, lane registers
     - ``7c70f50``
     - 2,620 x 1,310
     - ECO, GDS; power 167.98 mW
     - ..
     - ..
     - ..
     - ..
     - ..
     - 707,546 (synth.)
     - release 1.3 gating by group
   * - gating groups 1 and 2, stages
     - ``226fee8``
     - 2,620 x 1,310
     - ECO, GDS; power 149.13 mW
     - ..
     - ..
     - ..
     - ..
     - ..
     - 712,416 (synth.)
     - release 1.3 gating by group
   * - gating groups 1 to 3, shared units
     - ``fead130``
     - 2,620 x 1,310
     - ECO, GDS; power 142.63 mW
     - ..
     - ..
     - ..
     - ..
     - ..
     - 714,344 (synth.)
     - release 1.3 gating by group
   * - gating groups 1 to 4, sequencer, buffers
     - ``d7d2d3e``
     - 2,620 x 1,310
     - ECO, GDS; power 135.32 mW
     - ..
     - ..
     - ..
     - ..
     - ..
     - 714,554 (synth.)
     - release 1.3 gating by group
   * - gating groups 1 to 5, APB
     - ``35841e3``
     - 2,620 x 1,310
     - ECO, GDS; power 132.82 mW
     - ..
     - ..
     - ..
     - ..
     - ..
     - 705,263 (synth.)
     - release 1.3 gating by group
   * - first gated netlist, all groups
     - ``084e1f0`` without the SRAM enables' reset (not clean)
     - 2,620 x 1,310
     - sign-off: FAIL bench (two-state, 0 of 12), rtl, electrical (54 pins); 108.74 mW
     - +0.106
     - 0
     - +0.115
     - 0 / 0
     - 0 markers
     - ..
     - release 1.3 layout
   * - reset terms in clk gate enables
     - ``4b9095d``
     - 2,620 x 1,310
     - ECO; clk tree 16 to 21 levels
     - -1.022 (flow)
     - -2.925
     - +0.110 (flow)
     - 0 / 0
     - ..
     - ..
     - release 1.3 layout
   * - the same, rst_n buffer moved
     - ``4b9095d`` and the placement change
     - 2,620 x 1,310
     - clock tree; tree 15 to 19 levels
     - +0.243 (flow, after CTS)
     - 0
     - ..
     - ..
     - ..
     - ..
     - release 1.3 layout
   * - release 1.3, no reset term on clk gates
     - ``92f3a74`` (``so_x3``, recorded)
     - 2,620 x 1,310
     - sign-off, OPEN (update goal only), 27 passed; 110.82 mW
     - +0.726
     - 0
     - +0.106
     - 0 / 0
     - 0 markers
     - 983,351
     - release 1.3 layout
   * - synchronizer nets kept whole
     - ``7290f19`` (clean checkout)
     - 2,620 x 1,310
     - make signoff stopped at the clock report (clk spread 0.754 ns at ss)
     - +0.729 (flow)
     - 0
     - +0.073 (flow)
     - 0 / 0
     - 0 markers
     - ..
     - release 1.3 sign-off
   * - release 1.3, routed tree evened out
     - ``a5bf8d1`` (``so_13``, recorded)
     - 2,620 x 1,310
     - sign-off, OPEN (update goal only), 28 passed; 108.95 mW; clk spread 0.463 ns
     - +0.644
     - 0
     - +0.091
     - 0 / 0
     - 0 markers
     - 977,165
     - release 1.3 layout
   * - release 1.3, clean-checkout ``make signoff``
     - ``fabd1ae``
     - 2,620 x 1,310
     - sign-off, OPEN (update goal only), 29 passed, record 19 of 19; hand-off checks pass
     - +0.644
     - 0
     - +0.091
     - 0 / 0
     - 0 markers
     - 977,165
     - release 1.3 sign-off
   * - release 1.4 trial, unchanged RTL at 10.0 ns
     - ``d4d3c80``
     - 2,620 x 1,310
     - routed, no ECO
     - -1.878
     - -185
     - +0.118
     - 0 / 0
     - 0 markers (router)
     - n/a
     - release 1.4 trial
   * - release 1.4, calibrated wires, tree builder (run 7)
     - ``c101846``
     - 2,620 x 1,310
     - ECO; sign-off timing at 10.0 ns
     - +0.027
     - 0
     - +0.074
     - 0 / 0
     - 0 markers (router)
     - n/a
     - release 1.4 layout
   * - release 1.4, levelled clk tree (run 9)
     - ``5263268``
     - 2,620 x 1,310
     - ECO; sign-off timing at 10.0 ns
     - +0.151
     - 0
     - +0.119
     - 0 / 0
     - 0 markers (router)
     - n/a
     - release 1.4 layout
   * - release 1.4 (run 12)
     - ``b4720c3``
     - 2,620 x 1,310
     - sign-off at 10.0 and 12.5 ns, clock slew and update goal open
     - +0.315
     - 0
     - +0.077
     - 0 / 0
     - 0
     - 972,310
     - release 1.4 sign-off
   * - release 1.4, clean-checkout ``make signoff`` (run 12)
     - ``a09bcdd``
     - 2,620 x 1,310
     - sign-off OPEN at both grades (clock slew, update goal), 28 passed, record 19 of 19; hand-off SDC check failed (SPEF)
     - +0.315
     - 0
     - +0.077
     - 0 / 0
     - 0
     - 972,310
     - release 1.4 sign-off
   * - release 1.4 (run 13), leaf edges in the ECO stage
     - ``d9363aa``
     - 2,620 x 1,310
     - sign-off at 10.0 and 12.5 ns, OPEN (update goal only), 28 passed each
     - +0.314
     - 0
     - +0.023
     - 0 / 0
     - 0
     - 974,377
     - release 1.4 sign-off
   * - release 1.4, clean-checkout ``make signoff`` (run 13)
     - ``70f6896``
     - 2,620 x 1,310
     - sign-off OPEN at both grades (update goal only), 29 passed each, record 19 of 19; hand-off checks pass
     - +0.314
     - 0
     - +0.023
     - 0 / 0
     - 0
     - 974,377
     - release 1.4 sign-off
   * - release 1.5 trial: the 1.4 block at seven corners (``--only timing``)
     - ``70f6896``
     - 2,620 x 1,310
     - sign-off timing at seven corners
     - -1.260 at ss_n40C_1v60 (100 MHz); +1.240 (80 MHz)
     - -191 (100 MHz)
     - +0.022
     - n/a
     - n/a
     - 974,377
     - runs/trial_15.rst
   * - release 1.5, synthesis and repair at the cold corner (run 15b)
     - ``16365a9``
     - 2,620 x 1,310
     - global route
     - -2.136 (tree stage, cold)
     - -275.9
     - +0.053
     - 6,599
     - n/a
     - 1,178,000 (tree stage, estimate)
     - runs/layout_15.rst
   * - release 1.5 (run 15d)
     - ``a513596``
     - 2,620 x 1,310
     - ECO; sign-off timing, size, placement, routing, power (``--record``)
     - -0.995 at ss_n40C_1v60 (100 MHz); +1.505 (80 MHz); +0.291 at ss_100C_1v60
     - -180.9 (100 MHz); 0 (80 MHz)
     - +0.028
     - 0 / 0
     - n/a
     - 1,016,743
     - runs/layout_15.rst
   * - release 1.5, clean-checkout ``make signoff`` (run 15d)
     - ``5a99795``
     - 2,620 x 1,310
     - sign-off OPEN at both grades (80 MHz: update goal only, 29 passed; 100 MHz: update goal and two slack items at ss_n40C_1v60, 28 passed), record 19 of 19 each; hand-off checks pass at every corner; clock report fails its spread at three corners
     - -0.995 (100 MHz), +1.505 (80 MHz)
     - -180.9 (100 MHz); 0 (80 MHz)
     - +0.028
     - 0 / 0
     - 0
     - 1,016,743
     - runs/release_15.rst
   * - release 1.5.1, first layout (run 16a)
     - ``536618a``
     - 2,620 x 1,310
     - ECO; sign-off timing group only
     - -1.394 at ss_n40C_1v60, recovery -0.699 at ss_100C_1v60 (100 MHz); slack met (80 MHz)
     - n/a
     - +0.069
     - 0 / 0
     - n/a
     - n/a
     - runs/release_151.rst (slew fails at ss_n40C_1v60, ``scan_out`` unknown after reset)
   * - release 1.5.1, branch repeaters (runs 16b, 16c)
     - working tree of ``928577a``
     - 2,620 x 1,310
     - finish (trials from 16a's scan database)
     - routed recovery +0.192 (16b) and -0.656 (16c) at ss_100C_1v60
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/release_151.rst
   * - release 1.5.1 (run 16d)
     - ``95f9095``
     - 2,620 x 1,310
     - ECO; sign-off timing, size, placement, routing, power (``--record``)
     - -1.118 at ss_n40C_1v60 (100 MHz)
     - n/a
     - -0.013 at ff_n40C_1v95_rcmax (4 endpoints)
     - 0 / 0
     - n/a
     - n/a
     - runs/release_151.rst
   * - release 1.5.1 (run 16e)
     - ``eb08c1c``
     - 2,620 x 1,310
     - ECO; sign-off timing, size, placement, routing, power (``--record``)
     - -1.101 at ss_n40C_1v60 (100 MHz); +1.399 (80 MHz); +0.155 at ss_100C_1v60
     - -186.2 (100 MHz); 0 (80 MHz)
     - +0.088
     - 0 / 0
     - n/a
     - 994,807
     - runs/release_151.rst
   * - release 1.5.1, clean-checkout ``make signoff`` (run 16e)
     - ``eb08c1c`` to ``e5e14fc``
     - 2,620 x 1,310
     - sign-off OPEN at both grades (80 MHz: update goal only, 29 passed; 100 MHz: update goal and setup and recovery at ss_n40C_1v60, 28 passed), record 19 of 19 each; hand-off checks pass at every corner; clock report fails its spread at two corners
     - -1.101 (100 MHz), +1.399 (80 MHz)
     - -186.2 (100 MHz); 0 (80 MHz)
     - +0.088
     - 0 / 0
     - 0
     - 994,807
     - runs/release_151.rst
   * - release 1.5.2 (runs 17a to 17e, stopped or flow only)
     - 17e at ``fa6a6bf``; 17a to 17d uncommitted trials of the flow
     - 2,620 x 1,310
     - see the release record
     - flow's own figures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/release_152.rst
   * - release 1.5.2 (run 17f)
     - ``c82357b``
     - 2,620 x 1,310
     - ECO; sign-off timing, size, placement, routing, power (``--record``)
     - -0.718 at ss_n40C_1v60 (100 MHz); +1.159 (80 MHz); +0.353 at ss_100C_1v60
     - -66.0 (100 MHz); 0 (80 MHz)
     - +0.085
     - 0 / 0
     - n/a
     - 1,012,396
     - runs/release_152.rst
   * - release 1.5.2, trial (run 17g, not taken)
     - ``ecd81de``
     - 2,620 x 1,310
     - ECO with the clk tree sized against its spread; sign-off timing, size, placement, routing, power (``--record``, figures not committed); clock report 0.739 / 0.723 / 0.609 ns at the slow corners
     - -1.072 at ss_n40C_1v60 (100 MHz); +1.428 (80 MHz); +0.235 at ss_100C_1v60
     - -110.8 (100 MHz); 0 (80 MHz)
     - +0.076
     - 0 / 0
     - n/a
     - about 1,011,400
     - runs/release_152.rst
   * - release 1.5.2, trials of the tree stage (runs 17h and 17i, not taken)
     - uncommitted changes to the tree stage on ``01e39dc``
     - 2,620 x 1,310
     - 17h: tree stage, stopped; 17i: ECO; sign-off timing, size, placement, routing, power at 100 MHz and timing at 80 MHz (not recorded); clock report 0.696 / 0.755 / 0.619 ns at the slow corners; slew over the limit on 269 pins cold
     - 17i: -0.171 at ss_n40C_1v60 (100 MHz); 80 MHz met
     - 17i: -2.751 (100 MHz); 0 (80 MHz)
     - 17i: met
     - 0 / 0
     - n/a
     - n/a
     - runs/release_152.rst
   * - release 1.5.2, clean-checkout ``make signoff`` (run 17f)
     - ``c82357b`` to ``a2856d4``
     - 2,620 x 1,310
     - sign-off OPEN at both grades (80 MHz: update goal only, 29 passed; 100 MHz: update goal and setup at ss_n40C_1v60, 28 passed), record 19 of 19 each; hand-off checks pass at every corner; clock report fails its spread at three corners and one macro offset
     - -0.718 (100 MHz), +1.159 (80 MHz)
     - -66.0 (100 MHz); 0 (80 MHz)
     - +0.085
     - 0 / 0
     - 0
     - 1,012,396
     - runs/release_152.rst

At the frozen outline the placed run of commit ``9c0a3de`` had no negative
slack before the clock tree (ideal clocks, slow corner). The placed slack of
the first layout that passed sign-off was -0.139 ns (TNS -0.139
ns) before the clock tree, within the bound of -0.625 ns, on the path from
``u_return_path.stage_q[3]`` to ``u_sequencer.below_q`` (the same path gave
+0.762 ns before ``and2_0`` was left out and the ports were buffered). Repair
after the tree closed it.

Files
-----

- ``signoff.csv`` holds the figures of the recorded sign-off run, written by
  ``signoff run --record``: release 1.5.2, both configurations on run 17f's
  layout (flow of commit ``c82357b``, recorded with the timing, size,
  placement, routing and power groups, committed in ``a2856d4``; the bench
  figures are those of release 1.5, which the locked testbench gives again
  on the unchanged RTL and program). The rows of release 1.2.1's
  configuration went with release 1.3 (commit ``d2c6d38`` keeps them).
- ``layout.png`` is the routed block of release 1.5.2 at 2,620 x 1,310 um
  (run 17f, flow of commit ``c82357b``), made by the picture script of
  ``make readme-picture``.
- ``layout_12.rst`` and ``eco_121.rst`` record the layout of release 1.2 and
  the metal-only change of release 1.2.1; ``eco_121_spares.txt`` is the
  change's table of spares used, written by ``eco/map_spares.py`` (``make
  eco`` leaves it in build/eco/flow/spares_used.txt); ``release_12.rst``
  records the clean-checkout ``make signoff`` of both releases (the files of
  the metal-only change are at commit ``d2c6d38``).
- ``gating_13.rst`` records the power and area of release 1.3 after each
  gated group, ``layout_13.rst`` its layouts, clock trees and the floorplan
  check's outline test.
- ``place_first.png`` and ``route_first.png`` show the layouts of the first
  placement and the first routed layout.
- ``restate_14.rst`` shows the restated SDCs on the 1.3 layout,
  ``trial_14.rst`` the trial at 10.0 ns, ``calibration_14.rst`` the wire
  calibration, ``layout_14.rst`` the runs of release 1.4 with its track
  port, reset trees, clock tree and correlation, and ``release_14.rst`` its
  sign-off.
- ``trial_15.rst`` shows the 1.4 block timed at seven corners,
  ``layout_15.rst`` the runs of release 1.5 with its clock tree, reset tree
  and wire correlation by corner, and ``release_15.rst`` its sign-off.
- ``release_151.rst`` records release 1.5.1: the constant-turn fault and
  its test, the layouts 16a to 16e and the clean-checkout sign-off.
- ``release_152.rst`` records release 1.5.2: the causes read on run 16e,
  runs 17a to 17i, their sign-off and clock report, and the clean-checkout
  sign-off.
