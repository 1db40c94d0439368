First complete sign-off
=======================

We took the frozen netlist through the whole flow at the outline of
2,760 x 1,380 um and ran the complete sign-off on the routed block, both modes
(``func`` and ``shift``) at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The
first run failed six checks. Each failure was traced to its cause, the flow or
the RTL was changed, and the second run passed every check.

========  ===========  =============  ====================================
Run       Commit       Layout         Verdict
========  ===========  =============  ====================================
first     ``ab03be1``  build/flow     SIGNOFF FAIL, 23 checks passed
second    ``6996163``  build/flow3    SIGNOFF PASS, 29 checks passed
========  ===========  =============  ====================================

The first layout came from the RTL of commit ``29bb89a`` with the settings
of ``82dd2a6``; the sign-off configuration with the strap-end feed points was
committed as ``ab03be1``. Both runs used ``signoff run -j 8
signoff/dulcimer_imm.toml``, the second with ``-D layout=build/flow3
--record``.

Failures of the first run
-------------------------

antenna
    ``11 nets break an antenna rule``, met4 side-area ratios up to 4,013
    against 3,204, on nets that already had one diode. The router's own
    check had found none. The kit gives the diode's pin an ANTENNAGATEAREA
    equal to its diffusion area, and the router's check counted it as a gate,
    which divides every ratio on such a net by up to 4.5. The layout stages
    now read a run-time copy of the cell LEF without the diode's gate area.
    The router's check then found the same 11 nets on the old layout, and
    repair left none by either check.

electrical
    ``217 pins over`` the 1 ns slew limit at ss_100C_1v60 (worst 1.951 ns at
    ``scan_en_buffer_0_344/A``), 15 at tt_025C_1v80, one output over its
    capacitance limit (215.6 fF against 198.7), and ``36 ports meet logic
    with no buffer``. Case analysis holds ``scan_en`` and ``test_mode`` in
    each mode, so the flow's timer gave the scan enable tree and the nets
    rebuffered behind it no slew, while sign-off checks limits with every
    net switching. The ECO stage now counts and repairs limits with those
    pins free, keeps 10% of each slew and load limit in hand, and runs up to
    three rounds (414, 19, 2 and 0 violations by the flow's count).
    Placement puts a buffer at every port that is not a clock or under case
    analysis.

rtl
    ``34 of 16759 registers' next states differ from the RTL``:
    ``u_sequencer.initialised_q[0..31]``, ``state_q[1]`` and
    ``uninitialised_q``. The netlist's cones read the same registers as the
    RTL, and the equivalence check had proven the netlist equal to the RTL
    from reset. The flags were an unpacked array, reset in a loop and written
    at two indices. As a packed vector (commit ``291c291``) the same check on
    the same layout passed all 7 items, and the routed netlist of the
    previous RTL was proven equivalent to the changed RTL.

drc
    Six ``npc.2`` markers, each at an ``and2_0`` and the cell that abuts it in
    the next row. Synthesis and the layout stages no longer use ``and2_0``.

power, ir
    The activity run stopped at 947 ns: ``a clk-side output changed between
    clock edges``. Chain 7 of the routed netlist ends on a ``pclk`` flop, and
    its scan output follows that flop in functional mode, while the testbench
    judged every scan output on ``clk``. The testbench now judges
    ``scan_out[7]`` with the ``pclk``-side outputs, and the interface table
    says which clock each scan output follows.

record
    ``runs/signoff.csv`` had no row. The second run wrote it.

Figures
-------

======================  =================  =================
Figure                  First run          Second run
======================  =================  =================
setup, func, ss         +0.814 ns          +0.298 ns
hold, func, ff          +0.113 ns          +0.125 ns
TNS, every mode         0                  0
slew pins over, ss      217                0
antenna nets            11                 0
DRC markers             6 (npc.2)          0
LVS                     clean              clean
IR drop VDD / VSS       not run            0.363% / 0.354%
power, workload, tt     not run            184.9 mW
cells (synthesis)       64,446             63,843
cell area               995,720 um2        987,277 um2
wire length             5.264 m            5.262 m
======================  =================  =================

The worst setup path of the second run, +0.298 ns, runs from ``rst_n`` to
the core-state synchronizer of the crossing, which the constraints bound by a
maximum delay. The worst register-to-register path has more slack. Setup
and hold in ``shift`` have at least 20 ns and 0.125 ns in hand.

The project's own checks
------------------------

On the layout of the second run (build/flow3):

- the scan flush of the routed netlist passed: every chain shifted its
  marker out after exactly its length (7 chains of 2,099 on ``clk``, one of
  2,066 on ``pclk``), with 0 wrong bits;
- the floorplan check on the routed database passed (utilization 38.1%,
  orientation, channels, keep-outs, pins, layers of every wire and via,
  chains); density is judged on the placed database, where the band stood at
  54.0% and the west region at 49.5%;
- the routed netlist was proven equivalent to the RTL;
- the four-state reset check passed on the RTL.

What was not judged
-------------------

- The SRAM timing at ss and ff rests on estimated views (the typical tables
  scaled by the standard cells' ratio, with the 10% derate on top), and the
  macros' power on the 8 mW the limits give them. Timing on the macros, power
  and IR drop are therefore estimates.
- The DRC ran KLayout's deck without density, and neither DRC nor LVS looks
  inside the SRAMs, which are the kit's.
- The rtl check proves 16,683 of 16,759 next states. The other 76 (the mixing
  unit's table registers among them) rest on 64 random runs of 20,000 cycles.
- The activity comes from a zero-delay run, so glitch power is left out.
