Releases 1.2 and 1.2.1: clean-checkout sign-off
===============================================

``make signoff`` ran from a clean clone of commit ``39615ef``, with an
empty build folder, on 2026-12-23 from 16:36 UTC. It
built release 1.2 from the committed files (synthesis, the layout stages,
the spares), ran the project's checks of the routed block, signed off the
release's configuration, wrote and checked the hand-off views and named the
worst register-to-register paths; then it applied the patches of ``eco/``,
built the metal-only change on release 1.2's routed database, ran the
change's checks, signed off the change's configuration and wrote and checked
the change's hand-off views. The log lines below are excerpts of that run.

Release 1.2
-----------

Project checks of the routed block::

    CHECK spares       PASS  ok; 84 clusters, 840 gates, 92 flops, 848 stubs, 8974 um2, 0 used;
                             farthest register 129 um from a cluster (u_mixing_unit.a_q[4]), limit 150 um;
                             0 registers over a macro measured from its halo edge
    CHECK floorplan: all checks passed
    SCAN CHAINS PASS
    Verdict: EQUIVALENT (exit 0)     (routed netlist against the RTL)

Sign-off (``signoff run -j 4 signoff/dulcimer_imm.toml``, 29 minutes)::

    PASS  lock         3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    OPEN  goals        5 of 6 items passed
            fail bench_scan_cycles: 61377 (at most 28225) [open: ...]
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN dulcimer_imm (not signed off): 29 passed; open: goals;
          not applicable: frozen, rebuilt, levels, faults

==============================  ==============================================================
Item                            Release 1.2
==============================  ==============================================================
setup func ss / tt / ff         +0.491 / +3.291 / +4.532 ns, TNS 0; worst at ss ``rst_n`` to
                                ``u_config_crossing.u_core_state_sync``
setup shift ss / tt / ff        +20.435 / +23.771 / +24.032 ns, TNS 0 (recovery at ss +15.687)
hold func and shift             ss +0.510, tt +0.250, ff +0.126 ns, TNS 0
worst register to register      setup at ss +0.912 ns, ``g_lane[1].u_pe.u_fma.sum_q[34]`` to
(hand-off views)                ``magnitude_q[74]``; hold at ff +0.120 ns,
                                ``g_lane[2].u_bank.south_capture_q[28]`` to
                                ``south_transport_q[28]``
electrical                      0 pins over; worst slew 0.939 ns at ss
DRC, LVS, antenna               0 markers (236 rules); clean, 244,816 instances, 85,646 nets;
                                0 nets
IR drop                         0.389% VDD, 0.384% VSS (estimate)
power                           187.8 mW at tt on the workload (estimate)
cells                           63,707 synthesized, 82,808 placed; cell area 995,375 um2
clocks                          skew 0.428 ns, port skew 0.180 ns (clk, ss), slew 125.6 ps
coverage, mutants               97.7% / 95.8%; 28 of 30, 18 of 20
spares                          84 clusters, 1,016 cells, 8,974 um2 (1.04%), 92 flops;
                                starting utilization 46.2%
global route                    0 congested gcells before and after repair
==============================  ==============================================================

Hand-off views (``build/handoff``), bytes: ``dulcimer_imm.gds`` 162,651,406,
``dulcimer_imm.lef`` 93,458 (abstract), ``dulcimer_imm.v`` 17,089,904,
``dulcimer_imm_slow.lib`` 811,584, ``dulcimer_imm_fast.lib`` 959,797,
``dulcimer_imm_slow.spef`` 196,740,840, ``dulcimer_imm_fast.spef``
184,807,646, ``func.sdc`` 6,850, ``shift.sdc`` 6,375,
``dulcimer_imm_pins.csv`` 24,839, ``dulcimer_imm_scan_chains.txt``
761,440. Their checks::

    HANDOFF-SDC func  ss_100C_1v60 setup    0.461 ns, sign-off    0.491, difference 0.030 (at most 0.250) PASS
    HANDOFF-SDC func  ss_100C_1v60 hold     0.466 ns, sign-off    0.510, difference 0.044 (at most 0.250) PASS
    HANDOFF-SDC func  ff_n40C_1v95 setup    4.548 ns, sign-off    4.532, difference 0.015 (at most 0.250) PASS
    HANDOFF-SDC func  ff_n40C_1v95 hold     0.120 ns, sign-off    0.126, difference 0.006 (at most 0.250) PASS
    HANDOFF-SDC shift ss_100C_1v60 setup   15.632 ns, sign-off   15.687, difference 0.055 (at most 0.250) PASS
    HANDOFF-SDC shift ff_n40C_1v95 setup   24.034 ns, sign-off   24.032, difference 0.002 (at most 0.250) PASS
    HANDOFF-MODEL PASS slow: 668 figures of 334 ports within 5.0% or 0.05 ns, 2 reset ports as clocked recovery/removal
    HANDOFF-MODEL PASS fast: 668 figures of 334 ports within 5.0% or 0.05 ns, 2 reset ports as clocked recovery/removal
    ABSTRACT 1125 items, 0 failed, abstract 93458 bytes

Release 1.2.1
-------------

The change, built again from the clean build's release 1.2 database, mapped
the same 29 spares as the development build (the table in
runs/eco_121_spares.txt is equal to the run's), routed 61 nets with 0
markers at the first attempt, and left li1, mcon, via4 and met5 identical::

    ECO-INFO 29 spares used, 91 edits; 8 repeaters on the track beat, 4 on core idle,
             0 on core out of reset (driver in spare_west_3); idle term in spare_west_11,
             word held from spare_west_8; pclk pair of spare_west_0
    ECO-ROUTE markers 0
    CHECK spares       PASS  ok; 84 clusters, 840 gates, 92 flops, 846 stubs, 8974 um2, 29 used;
                             farthest register 129 um from a cluster
    CHECK floorplan: all checks passed
    PASS reset-x
    16851 scan flops in build/eco/flow/9_eco.v, 8 synchronizer first stages
    SCAN CHAINS PASS        (chains 0 to 7, marker out after each chain's length, 0 bits wrong)
    Verdict: EQUIVALENT (exit 0)     (patched RTL against its synthesis)
    Verdict: EQUIVALENT (exit 0)     (that synthesis against the change's netlist)

Sign-off (``signoff run -j 4 signoff/dulcimer_imm_eco.toml``, 35 minutes)::

    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  frozen       9 of 9 items passed
    PASS  lvs          10 of 10 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        5 of 6 items passed
            fail bench_scan_cycles: 61377 (at most 28225) [open: the same update goal as release 1.2 ...]
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN dulcimer_imm-eco (not signed off): 30 passed; open: goals;
          not applicable: rebuilt, levels, faults

==============================  ==============================================================
Item                            Release 1.2.1
==============================  ==============================================================
frozen                          base layers, ports, pins, pin order, outline: 0 changes; li1,
                                mcon, via4, met5: 0 changes; 0 cells added, removed, resized
                                or moved; 61 nets rerouted
layers changed                  met1 to met4 and via to via3 only (path elements met1 +127,
                                met2 +477, met3 +514, met4 +142; via +526, via2 +318, via3
                                +233)
equiv, rtl                      16,762 of 16,762 registers against the synthesized patched RTL;
                                against the patched RTL 16,686 proven and 76 of 50,906 compare
                                points on 20,000 random cycles
crossings                       8 of 8, ``core_idle_q`` into a two-flop ``pclk`` synchronizer
setup func ss / tt / ff         +0.490 / +3.291 / +4.532 ns, TNS 0
setup shift ss / tt / ff        +20.426 / +23.771 / +24.032 ns, TNS 0 (recovery at ss +15.686)
hold func and shift             ss +0.510, tt +0.250, ff +0.126 ns, TNS 0
worst register to register      setup at ss +0.912 ns, hold at ff +0.120 ns, the same paths as
(hand-off views)                release 1.2
electrical                      0 pins over; worst slew 0.976 ns at ss (``spare_west_0_nor2_2/A``)
DRC, LVS, antenna               0 markers (236 rules); clean, 244,816 instances; 0 nets
IR drop, power                  0.389% / 0.384%, 187.8 mW (estimates)
bench, gatesim                  12 of 12 patched runs; 24 of 24
coverage, mutants               97.7% / 95.8%; 28 of 30, 18 of 20 (patched RTL)
==============================  ==============================================================

Hand-off views of the change (``build/handoff_eco``), bytes:
``dulcimer_imm.gds`` 162,796,790, ``dulcimer_imm.lef`` 93,458,
``dulcimer_imm.v`` 17,090,036, ``dulcimer_imm_slow.lib`` 811,446,
``dulcimer_imm_fast.lib`` 960,490, ``dulcimer_imm_slow.spef`` 197,340,311,
``dulcimer_imm_fast.spef`` 185,403,391, ``func.sdc`` 6,836, ``shift.sdc``
6,365, ``dulcimer_imm_pins.csv`` 24,839, ``dulcimer_imm_scan_chains.txt``
761,440. Their checks::

    HANDOFF-SDC func  ss_100C_1v60 setup    0.460 ns, sign-off    0.490, difference 0.030 (at most 0.250) PASS
    HANDOFF-SDC func  ss_100C_1v60 hold     0.466 ns, sign-off    0.510, difference 0.044 (at most 0.250) PASS
    HANDOFF-SDC func  ff_n40C_1v95 setup    4.547 ns, sign-off    4.532, difference 0.015 (at most 0.250) PASS
    HANDOFF-SDC func  ff_n40C_1v95 hold     0.120 ns, sign-off    0.126, difference 0.006 (at most 0.250) PASS
    HANDOFF-SDC shift ss_100C_1v60 setup   15.630 ns, sign-off   15.686, difference 0.056 (at most 0.250) PASS
    HANDOFF-SDC shift ff_n40C_1v95 setup   24.034 ns, sign-off   24.032, difference 0.002 (at most 0.250) PASS
    HANDOFF-MODEL PASS slow: 668 figures of 334 ports within 5.0% or 0.05 ns, 2 reset ports as clocked recovery/removal
    HANDOFF-MODEL PASS fast: 668 figures of 334 ports within 5.0% or 0.05 ns, 2 reset ports as clocked recovery/removal
    ABSTRACT 1125 items, 0 failed, abstract 93458 bytes

End
---

``make signoff`` exited 0 after 94 minutes (16:36 to 18:10 UTC). Neither
configuration is signed off: both end SIGNOFF OPEN with only the update
goal open, which stands in signoff/pending with its figure and cause.
``signoff run --release`` was not run, because a release run admits
nothing open. Release 1.0 (commit ``b8bf981``) remains the last release
with SIGNOFF PASS.
