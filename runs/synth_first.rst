First synthesis of the full block
=================================

We synthesized the whole block for the first time at commit ``de81876``, from
a clean export of that commit, with ``make synth check-memories
equiv-synth``. Synthesis ran at the slow corner (ss_100C_1v60) against the
functional constraints, with the slow estimates of the SRAM views, eight
threads and 21 s of wall time. The netlist holds the eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros and nothing else from the memory
list, and the memory list check passed. The equivalence checker proved the
netlist equal to the RTL in 38 s.

Cells by unit
-------------

Counts are standard cells, without the macros. A register is a flip-flop of
any kind. Buffers, inverters and tie cells that layout will add are not in
these figures, and neither are the scan flops, which replace the plain ones
after the floorplan.

====================  ========  ===========  ==========  ===========
Unit                  Budget    Cells        Registers   Area (um2)
====================  ========  ===========  ==========  ===========
PE (4)                26,000    28,214       6,284       316,039
cordic                3,000     3,794        405         31,549
rsqrt_seed            1,000     802          90          5,540
mixing_unit           3,000     5,411        612         46,013
sequencer             2,500     5,786        1,874       74,012
banks (4)             2,400     1,416        1,228       26,240
stream buffers        2,000     2,851        1,254       47,194
APB and crossing      2,000     4,982        3,084       88,357
return path           (array)   330          193         6,004
clock gates, top      ..        180          0           974
total                 41,900    53,766       15,024      641,923
====================  ========  ===========  ==========  ===========

The four processing elements differ by 36 cells at most (7,033 to 7,069).
The stream buffers are ``detection_buffer`` (562) and ``track_buffer``
(2,289), and the APB group is ``apb_registers`` (2,901), ``config_crossing``
(2,077, of which 2,044 are the snapshot and core configuration flops) and the
two reset synchronizers.

Worst paths
-----------

Synthesis reports two figures. Its estimate of the layout, which buffers the
wide nets as layout will, meets the 12.5 ns clock with 0.05 ns to spare. The
worst paths by that estimate are:

================================================================  ==========
Path                                                              Slack (ns)
================================================================  ==========
``u_cordic/count_q[4]`` to ``u_cordic/z_reg[2]`` (enable)         0.053
``g_lane[2].u_pe/u_fma/b_q[23]`` to ``exponent_2_q[8]``           0.070
``g_lane[0].u_pe/u_fma/sum_q[0]`` to ``magnitude_q[74]``          0.074
``g_lane[3].u_pe/u_fma/magnitude_q[70]`` to ``exponent_5_q[10]``  0.076
``track_ready`` to ``u_track_buffer/track_data_o[18]``            2.058
``u_track_buffer/track_data_o[4]`` to ``track_data[4]``           3.136
================================================================  ==========

Timed as written, with ideal clocks and no buffering of wide nets, the worst
slack is -4.75 ns and the total negative slack -1,514 ns. The worst path is
the CORDIC's angle register: the step count is decoded into the step selects,
which choose the arctangent constant and the operation of the 40-bit angle
adder ahead of ``z_reg``, and one ``o21ba_1`` drives 40 loads with a 3.9 ns
slew::

    0.9562   0.9562 v   5  u_cordic/count_q[1]$_DFFE_PP0P_/CLK -> Q (dfrtp_1)
    3.1527  14.6690 ^  40  u_cordic/_6652_/A2 -> X (o21ba_1) u_cordic/_3260_
            16.5083        arrival at u_cordic/z_reg[0]$_DFFE_PP_/D
            11.7582        required
            -4.7501        slack (violated)

The PE paths are the FMA's exponent and normalisation stages, which end in a
select net of 69 loads. Both kinds leave almost no margin once placement adds
wire, so the CORDIC angle table and the FMA's normalisation select are the
first candidates for another pipeline stage or a registered copy of the
select.

What failed or went unchecked
-----------------------------

- The count of 53,766 cells is above the 30,000 to 50,000 that keeps N_PE at
  4 by the plan's rule. The sequencer (2.3 times its budget), the mixing unit
  (1.8 times) and the APB registers with the crossing (2.5 times) account for
  most of the excess. Keeping every register by name is not the cause: the
  same script with the free register policy gave 54,943 cells, of them 13,441
  registers, and 7.9% less area.
- The standard-cell area of 641,923 um2, at 46% utilization beside the
  1,525,700 um2 of macros, gives a core height of about 1,209 um by the
  floorplan rule, against the 1,160 um of the trial outline, before scan and
  the clock tree are added.
- All slacks are estimates of synthesis. Nothing here has been placed, and
  every path through an SRAM rests on a scaled typical view.
- The equivalence check takes the x values of the RTL as don't-care. The
  reference names a constant x, a memory read and an index that can give x,
  among them a read past the end of the seven-entry store in
  ``track_buffer``. Without them the check could run register by register.
