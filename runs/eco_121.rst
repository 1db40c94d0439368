Release 1.2.1, the metal-only change
====================================

Release 1.2.1 adds STATUS[3] ``core_idle`` and sets the revision to 0x02 on
the routed database of release 1.2 (layout of commit ``526349b``, rebuilt
unchanged since), from the patches and scripts in ``eco/``. ``make eco
eco-checks`` builds and checks it in about three minutes: the patched copy
and its synthesis, the spare mapping, the route of the changed nets, the
splice into the start DEF, the checks and the GDS.

The figures below are from the mapping of commit ``78e845a`` in the
development build (sign-off runs ``so_eco_elec3`` with ``--only
slack,electrical`` and ``so_eco_rec`` with ``--only
exceptions,constrained,power,routing,record``) and from the clean-checkout
``make signoff`` of commit ``39615ef`` (section Sign-off of the change),
which rebuilt the same change with the same spares, nets and layers.

Mapping
-------

``eco/map_spares.py`` maps the patched logic onto 29 spares
(``runs/eco_121_spares.txt``, the mapping's own table, gives each with its
function):

- the ``clk`` cluster nearest the registers of the idle term
  (``spare_west_11``, 33 um from the sequencer's state register) forms the
  term from the three state bits and the detection buffer's valid register
  (two ``nor2``, a ``nand2``, an ``o21ai`` with B1 moved to the cluster's
  high tie) and registers it in its ``sdfrtp``, whose RESET_B moves to the
  core reset net; a ``buf_4`` of the same cluster drives its output;
- the valid register lies 190 um from the state register, so a ``buf_4`` of
  the cluster nearest it (``spare_west_8``) takes that term;
- the track buffer's output register at the track ports reaches the idle
  cluster through 8 spare ``buf_4`` along the band and the west region, no
  hop longer than 320 um, and core idle reaches the ``pclk`` pair of
  cluster ``spare_west_0`` through 4;
- core out of reset, the last flop of the core-state synchronizer (a
  ``dfxtp_1`` with many loads), is taken by a ``buf_4`` of the cluster
  nearest it (``spare_west_3``);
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
other net (85,421) is special, with the touched pins presented as the met1
pads of their existing vias; detailed routing takes 8 s. 61 nets changed;
li1, mcon, via4 and met5 are the same as a set of shapes (mcon 315,330
elements before and after), and the new wiring is met1 +127, met2 +477,
met3 +514, met4 +142 path elements, via +526, via2 +318, via3 +233. The
router cures antennas by metal jumps only and adds no cell; the antenna
check of the 58 new and changed nets found 0, and the route left 0 markers
at the first attempt.

Slew at the slow corner
-----------------------

The metal-only route reroutes a tapped net whole around the held wires, so
a tap grows its net by more than its straight length (the valid register's
net went from 77 to 287 um for a tap of about 120 um). Nets of small flops
then broke the 1 ns slew limit at ss (design review R45):

===========================================  ===================================================
Mapping                                      Sign-off electrical at ss
===========================================  ===================================================
idle term at the sequencer's unit cluster,   26 pins over, worst 1.235 ns, on the out-of-reset
out of reset tapped directly (``337912b``)   net (run ``so_eco_final``)
out of reset through a buffer beside its     15 pins over, worst 1.114 ns, on the state
flop                                         register's and the valid register's nets, 160 um
                                             from the unit cluster (``so_eco_elec``)
idle term in the cluster nearest its         6 pins over, worst 1.026 ns, on the valid
registers                                    register's net, rerouted to 287 um
                                             (``so_eco_elec2``)
valid register through a buffer of the       0 pins over, worst 0.976 ns at
cluster nearest it (``78e845a``)             ``spare_west_0_nor2_2/A`` (``so_eco_elec3``)
===========================================  ===================================================

The first sign-off run of this base, before the driver buffer beside the
new flop, had also failed on the spare flop's own output (116.4 fF against
115.4, 23 slew pins), because the ``sdfrtp_1`` drove the scan chain and
330 um of wire.

Checks of the change
--------------------

=======================  ===============================================================
Check                    Result (``make eco-checks``, development build)
=======================  ===============================================================
floorplan (routed)       all pass; spares: 84 clusters, 29 used, farthest register 129 um
four-state reset         pass (patched RTL)
scan flush               pass through all 8 chains, with the new first stage named
equivalence, chained     patched RTL to its synthesis: EQUIVALENT; that synthesis to the
                         change's netlist: EQUIVALENT (about 30 s); release 1.2's netlist
                         against the same synthesis: NOT-EQUIVALENT on read data bits 0
                         and 1, as it must be
=======================  ===============================================================

The direct equivalence job of the change's netlist against the patched RTL
ended INCONCLUSIVE after its 1,800 s budget (one compare point open with
the synthesis stages as hints, read data bit 3 whose logic lies on spares;
without them 16 points of the mixing unit's ``scaled_2_q`` undecided). It
is no longer run; the chained proof stands in its place.

Sign-off of the change
----------------------

The clean-checkout run signed off the change's configuration with SIGNOFF
OPEN: 30 checks passed, only the update goal open. Its frozen check found 0
changes on the base layers, ports, pins, pin order and outline and on li1,
mcon, via4 and met5, 0 cells added, removed, resized or moved, and 61 nets
rerouted; crossings passed 8 of 8 with the new synchronizer; electrical
passed with the worst slew 0.976 ns at ss; setup at ss +0.490 ns and hold
at ff +0.126 ns; DRC, LVS and antenna clean. The hand-off views of the
change and their checks passed. runs/release_12.rst gives the excerpts and
all figures.
