Wire estimates calibrated by layer
==================================

The placement and global-route estimates of the flow priced every layer from
met1 to met4 at 2.2e-4 pF/um with the LEF's resistance, signal wires as met2
and clock wires as met3. On the release 1.3 layout (``build/flow13``) the
first global route read func setup at -2.48 ns at ss where the routed block,
extracted with the kit's max rules, reads +0.76 ns, and the clk latencies
estimated after the tree correlated with the routed ones at 0.02. We measured
the routed wires against extraction, fitted new values and traced the
global-route pessimism net by net. No layout was rebuilt. Every figure below
comes from the 1.3 databases (``5_cts.odb``, ``6_route.odb`` and
``6_route_slow.spef``) at a clk period of 12.5 ns.

Measurement
-----------

``scripts/calibrate_wires.tcl`` walks the wires of the routed database and
writes each net's routed length by layer and its vias by cut layer.
``scripts/calibrate_wires.py`` reads each net's total capacitance (ground and
coupling) and the sum of its resistors from the SPEF and fits, by least
squares over the nets, capacitance per micron of each layer and resistance
per micron of each layer plus one resistance for each cut. Clock nets are
fitted apart, as leaves (nets that reach a register or macro clock pin) and
trunks. The generator printed::

    CALIBRATE signal nets 84640 missing_in_spef 0 wire_um 4686829 met1_share 0.301 met2_share 0.312 met3_share 0.215 met4_share 0.172
    CALIBRATE signal capacitance_pf_per_um met1 2.4082e-04 met2 1.9603e-04 met3 2.4720e-04 met4 2.1934e-04 r2 0.983 median_error 0.114 mean 2.3169e-04
    CALIBRATE signal resistance_kohm_per_um met1 1.6594e-03 met2 1.6622e-03 met3 2.3272e-04 met4 2.3262e-04 vias_kohm mcon 9.2068e-03 via 4.2257e-03 via2 3.2637e-03 via3 3.3565e-03 r2 1.000 mean 2.1247e-03
    CALIBRATE clock_trunk nets 1147 missing_in_spef 0 wire_um 206756 met1_share 0.019 met2_share 0.030 met3_share 0.543 met4_share 0.408
    CALIBRATE crowding nets 87625 lone 0.577 crowded 1.160 estimate_over_extraction 0.990 at_1_1 1.078 corr 0.984

=====  ===============  ===============  ===============  ===============
Layer  Resistance, LEF  Resistance, fit  Capacitance,     Capacitance,
       (ohm/um)         (ohm/um)         before (fF/um)   fit (fF/um)
=====  ===============  ===============  ===============  ===============
met1   0.893            1.659            0.220            0.241
met2   0.893            1.662            0.220            0.196
met3   0.157            0.233            0.220            0.247
met4   0.157            0.233            0.220            0.219
=====  ===============  ===============  ===============  ===============

The capacitance was right to within 12% on every layer. The resistance was
not: extraction gives 1.86 times the LEF's on met1 and met2 and 1.48 times on
met3 and met4, and the estimates priced no via, although the fitted cuts
(9.2, 4.2, 3.3 and 3.4 ohm for mcon to via3) make up about half of the signal
nets' resistance. Clock leaves and trunks fit the same layer values to within
7%, except met2 of the trunks (14% less, on 3% of their wire). Trunks run 95% on
met3 and met4 as routed, leaves 65% on met1 and met2.

Cause of the pessimism
----------------------

We compared the global-route estimate with extraction on the 78,918 signal
nets whose pins are the same in ``5_cts.odb`` and the routed block. The
estimate priced 1.29 times the extracted capacitance and 0.74 times the
resistance, at about the same total length (5.10 against 5.14 m of wire on
met1 to met4, with 22, 32, 27 and 17% by layer against 29, 30, 23 and 18%
routed). So layer assignment is not the cause. Two effects make it up:

- The estimator scales each layer's capacitance between a lone and a crowded
  factor by the use of its gcells, and its default factors added about 30%
  on a layer value that was itself fitted at the block's density. Setting both
  factors to 1 took the first estimate from -2.479 to -1.537 ns. Fitted
  against extraction they are 0.577 (lone) and 1.160 (crowded): a lone met3
  trunk along the south edge extracts at 0.14 fF/um, crowded signal wires at
  0.25.
- The global route detours nets around the overfull gcells of the west
  region and the north strip (15% of the die over what detailed routing can
  fill, up to 137% at (428, 1270) um), which the detailed router does not.
  On the worst path after calibration the net of ``rebuffer17409/Y`` (five
  loads in a 45 x 44 um box) has 1,111 um of global route, 0.195 pF and 950
  ohm estimated against 200 um, 0.051 pF and 206 ohm routed. Its inv_1 takes
  1.95 ns at a 2.5 ns slew on the estimate. Every other net on the path is
  within 15% of extraction.

The low resistance made the estimates optimistic and hid part of both. The
repair on global routes is a consequence, not a cause: in the routed block
the same inverter is an inv_4 that takes 0.30 ns on the routed wire, and on a
route without detours the repair changes the worst slack by 0.001 ns.

=================================================  ============  =================
Global-route estimate on ``5_cts.odb``             Flow's route  Route without
                                                                 capacity
=================================================  ============  =================
LEF resistance, 0.22 fF/um, default crowding       -2.479        -0.130
LEF resistance, 0.22 fF/um, crowding 1 and 1       -1.537        +0.760
Fitted layers and vias, default crowding           -1.908        -0.625
Fitted layers and vias, crowding 1 and 1           -1.003        +0.638
Fitted layers and vias, fitted crowding            -0.494        +0.721
=================================================  ============  =================

Func setup WNS at ss in ns. The routed block reads +0.765 ns, and the route
without capacity is ``global_route -infinite_cap``. On that route the LEF
values with both factors at 1 read as close as the fitted ones, because their
resistance is low by a third (0.64 of extraction on the matched signal nets,
against 0.76 fitted) and hides the rest. The fitted values are kept for the
resistance and the clock latencies, not for this figure.

Fix
---

``flow/wire_rc.tcl`` holds the fitted values, written by the generator. A
replacement body for ``set_wire_values`` sets each layer's resistance and
capacitance and each cut's resistance with ``set_layer_rc``, the signal and
clock wire values of placement estimates with ``set_wire_rc`` (the routed
totals over routed length, vias included: 2.12 ohm and 0.232 fF per um for
signals, 2.34 ohm and 0.219 fF for clock leaves), and the crowding factors
through a hook in tools/, since that option is the router's own. It stops the
stage if the file was fitted for other routing layers than the settings name.
Clock trunks are priced by the layer values of met3 and met4, not by the
clock wire values, so these apply to the leaves alone.

The fitted values alone leave the flow's first global-route estimate 1.26 ns
short of the routed block, which is the detour above. Estimating on a second
global route with ``-infinite_cap``, and repairing on that, brings it within
0.05 ns. The congestion-aware route must still make the guides and count the
overflow. This change to ``flow/6_route.tcl`` is proposed, not made.

Correlation
-----------

``scripts/wire_correlation.tcl`` prints one line a figure: the func setup WNS
at ss of each estimate, and for each clock and kind of sink the routed minus
estimated late clock arrival (mean, mean of its magnitude, range, standard
deviation and correlation)::

    CORRELATION routed setup_wns 0.765
    CORRELATION placed latency clk register count 14804 mean 0.215 abs_mean 0.219 min -0.210 max 0.445 std 0.110 corr 0.02
    CORRELATION placed latency clk register count 14804 mean 0.083 abs_mean 0.112 min -0.363 max 0.262 std 0.097 corr 0.41
    CORRELATION global_grt setup_wns -0.494

=========================================  ==============  ==============  ==============
Figure                                     Before          After           After, route
                                                                           without
                                                                           capacity
=========================================  ==============  ==============  ==============
Global route, setup WNS (ns)               -2.479          -0.494          +0.721
Global route after repair, setup WNS (ns)  -2.116          -0.187          +0.722
Placed clk registers (14,804): mean        +0.215          +0.083          n/a
Mean magnitude                             0.219           0.112           n/a
Range                                      -0.210, +0.445  -0.363, +0.262  n/a
Standard deviation                         0.110           0.097           n/a
Correlation                                0.02            0.41            n/a
Placed pclk registers (2,084): mean        +0.086          +0.049          n/a
Range                                      +0.025, +0.168  -0.015, +0.127  n/a
Standard deviation                         0.024           0.025           n/a
Placed macro clock pins (16): mean         +0.035          -0.112          n/a
Mean magnitude                             0.130           0.155           n/a
Standard deviation                         0.152           0.148           n/a
Global route clk registers: mean           -0.734          -0.152          -0.115
Standard deviation                         0.090           0.046           0.091
Correlation                                0.80            0.91            0.55
=========================================  ==============  ==============  ==============

Latencies are in ns, routed minus estimated. The placed clk registers now
meet 0.15 ns on average, but the scatter is as wide as before (0.625 ns from
end to end). It follows the tree's branches: by unit the mean runs from
-0.19 ns (lane 1's bank) to +0.21 ns (the track buffer), with a standard
deviation under 0.07 ns within each unit. Placement estimates cannot see how
the trunks are routed, and the ECO stage's routed balancing is still needed.

Checks
------

The generator stops on a missing input, an unparsed SPEF line, a net table
without wire and a fit with too few nets. Given a copy of the SPEF whose
first net ends in a resistor line without its value, it printed::

    CALIBRATE-FAIL .../6_route_slow_bad.spef:174811: line not parsed: 1 *169740:Q *1:1
    FLOW-FAIL the fit failed: child process exited abnormally

and ended with 1. A missing SPEF gave ``FLOW-FAIL calibration input ... is
missing``, and the correlation script without its routed latencies gave
``FLOW-FAIL correlation input .../latency_routed.tsv is missing``.

The runs, from the top of the repository, with ``PLACE_ROUTE`` as
tools/tools.mk sets it and ``WIRE_HOOK`` naming the crowding hook::

    FLOW_DIR=build/calibration TECH_DIR=build/tech CLK_PERIOD=12.5 SHIFT_PERIOD=50.0 \
        ROUTED_DB=build/flow13/6_route.odb ROUTED_SPEF=build/flow13/6_route_slow.spef \
        $PLACE_ROUTE -exit scripts/calibrate_wires.tcl
    FLOW_DIR=build/calibration TECH_DIR=build/tech CLK_PERIOD=12.5 SHIFT_PERIOD=50.0 \
        CORRELATION_STAGE=routed ROUTED_DB=build/flow13/6_route.odb \
        ROUTED_SPEF=build/flow13/6_route_slow.spef $PLACE_ROUTE -exit scripts/wire_correlation.tcl

then ``CORRELATION_STAGE=placed`` and ``global`` with
``TREE_DB=build/flow13/5_cts.odb``, and ``WIRE_VALUES`` naming the new
``set_wire_values`` for the figures after. ``GLOBAL_ROUTE_ARGS=-infinite_cap``
gives the route without capacity. Each run took about a minute on 4 threads.

Left open
---------

- The fast corner takes the slow values. Fitted on the routed block's min-rule
  extraction (``8_eco_before_fast.spef``) met1 and met2 give 0.93 ohm/um and
  the layers 0.15 to 0.19 fF/um. Hold on estimates was not compared.
- The tree was not rebuilt on the new values, and no layout was routed with
  them, so the fit is checked only on the layout it came from.
- Global-route estimates on a route without capacity read 24% less
  resistance than extraction on signal nets, because they count no via at
  the pins, and their clk latencies correlate at 0.55 against 0.91 on the
  flow's route.
- The scatter of the placed clk latencies is not improved, and the macro
  clock pins are now estimated 0.112 ns late on average (0.035 ns early
  before).
