Release 1.2.1, the metal-only change
====================================

Release 1.2.1 adds STATUS[3] ``core_idle`` and sets the revision to 0x02 on
the routed database of release 1.2 (layout of commit ``526349b``), from the
patches and scripts in ``eco/``. ``make eco eco-checks`` builds it in about
three minutes: the patched copy and its synthesis, the spare mapping, the
route of the changed nets, the splice into the start DEF, the checks and the
GDS. The figures below are from the build of the change's mapping of this
round (commit ``337912b``, which adds the driver buffer beside the new
flop), and the sign-off run ``signoff run -j 8
signoff/dulcimer_imm_eco.toml --record`` on it (out folder
``so_eco_final``).

Mapping
-------

``eco/map_spares.py`` maps the patched logic onto 27 spares
(``runs/eco_121_spares.txt`` gives each with its function):

- the cluster at the sequencer forms the idle term from the sequencer's
  three state bits and the detection buffer's valid register (two ``nor2``,
  a ``nand2``, an ``o21ai`` with B1 moved to the cluster's high tie) and
  registers it in its ``sdfrtp``, whose RESET_B moves to the core reset
  net; a ``buf_4`` of the same cluster drives its output;
- the track buffer's output register at the track ports reaches that
  cluster through 9 spare ``buf_4`` of the band and west clusters, no hop
  longer than 320 um, and core idle reaches the ``pclk`` pair of cluster
  ``spare_west_0`` through 3;
- the pair is the synchronizer, and five gates of that cluster add STATUS[3]
  to read data bit 3 (``nor2`` of the existing not-STATUS and not-read
  nets, ``mux2`` for the synchronized level and core out of reset, two
  ``nand2`` and an ``inv``);
- revision bits 0 and 1 swap their tie outputs, and each output left over
  keeps its via on a spare input of the cluster beside the ties, so that no
  pin is left open.

The three new registers' output nets take the patched RTL's names
(``core_idle_q``, ``u_config_crossing.u_idle_sync.stage1_q``,
``u_config_crossing.core_idle_seen``). Without that the sign-off equivalence
check found 3 registers of each side without partner and read data bit 3
different.

Route
-----

The changed nets are routed alone on met1 to met4 in a session where every
other net is special, with the touched pins presented as the met1 pads of
their existing vias. 57 nets changed; li1, mcon, via4 and met5 are the same
as a set of shapes (mcon 315,330 before and after), and the new wiring is
met1 +133, met2 +499, met3 +504, met4 +156 path elements, via +551, via2
+342, via3 +244. The router cures antennas by metal jumps only and adds no
cell; the antenna check of the changed nets found 0.

The first routes on this base left 5 and then 3 markers at clusters
``spare_band_2``, ``spare_band_3``, ``spare_band_14``, ``spare_band_15``
and ``spare_band_16``: each repeater's input leaves the cluster's low tie
net, whose rerouted trunk then has to pass the input's kept via on the same
met1 track between the held stubs of the cluster's other outputs. The script
now leaves out the buffers of a cluster with markers and maps again; with
hops up to 320 um the second attempt (``spare_band_2`` and
``spare_band_16`` left out) routed with 0 markers. At 240 um the third
attempt found no chain.

On the trial base of the same day (strip 50 um without the west blockage) the
same procedure used 34 spares with 17 and 3 repeaters and routed at the
first attempt; its frozen, routing, antenna, structure, placement, crossings
and equiv checks passed.

Checks of the change
--------------------

=======================  ===============================================================
Check                    Result
=======================  ===============================================================
floorplan (routed)       all pass; spares: 84 clusters, 27 used, farthest register 129 um
four-state reset         pass (patched RTL)
scan flush               pass through all 8 chains, 16,851 scan flops, 8 first stages
equivalence job          INCONCLUSIVE within its 1,800 s budget: 18 compare points of one
                         word undecided (listed in signoff/pending)
=======================  ===============================================================

Sign-off of the change
----------------------

The run gave SIGNOFF FAIL: 28 checks passed, ``electrical`` failed and
``goals`` failed on the update goal, whose pending row named only the
release's configuration (both now stand in signoff/pending). It wrote the
change's figures into runs/signoff.csv (``--record``).

===========================  =========================================================
Item                         Release 1.2.1 (so_eco_final)
===========================  =========================================================
frozen                       base layers, ports, pins, pin order, outline: 0 changes;
                             li1, mcon, via4, met5: 0 changes
equiv                        pass against the synthesized patched RTL (16,762 registers)
rtl                          pass; 73 of 50,906 points rest on random cycles
crossings                    pass, 8 of 8, with ``core_idle_q`` as a two-flop synchronizer
setup func ss / tt / ff      +0.491 / +3.291 / +4.532 ns, TNS 0
hold func                    ss +0.510, tt +0.250, ff +0.126 ns
electrical                   FAIL: 26 pins over the 1 ns slew limit at ss, worst
                             1.235 ns at ``spare_west_0_mux2_8/A1``
DRC, LVS, antenna, routing   0 markers (236 rules), clean, 0 nets, 0 opens and shorts
IR drop, power               0.389% / 0.384%, 187.8 mW (estimates)
bench, gatesim               12 of 12 patched runs; 24 of 24 gate-level items
coverage, mutants            pass, 28 of 30 and 18 of 20
===========================  =========================================================

The slew misses are on the net of ``u_config_crossing.u_core_state_sync``'s
out-of-reset flop (a ``dfxtp_1`` with many loads), which the change taps for
the ``mux2`` and therefore reroutes whole. Taking the inverted core-reset net
instead, or putting a spare buffer beside the flop, was not done in this
round.

The first sign-off run of this base, before the driver buffer, failed
``electrical`` at ss: 23 pins over the 1 ns slew limit (worst 1.504 ns at
the first repeater's input) and the spare flop's output at 116.4 fF against
115.4, because the ``sdfrtp_1`` drove the scan chain and 330 um of wire.
Its other checks up to then passed: frozen was not reached, slack, equiv,
crossings, antenna, placement, structure, bench and design passed.

Not run: the hand-off views of the change and their checks.
