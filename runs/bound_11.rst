Release 1.1: update bound and levers
====================================

Release 1.1 aims at a track update of 880 cycles. Before any design change we
counted where the 2,158 slots of release 1.0 go, placed the program under
each lever of the plan, and built only what the placement showed to pay.
Every figure below comes from the program writer, ``model/bound.py``,
``model/search_order.py`` and ``model/list_placer.py`` at the commit of this
record. The placements are programs that the executor runs, not estimates.

Bound of release 1.0
--------------------

``cd model && python3 bound.py --placement written --order default``::

    phase         slots   ops/4       placed  path to end
    start            51    45.8     0-   99           94
    mixing          147   117.0    99-  271          139
    ...
    finish           52    41.5  1908- 2158         1344
    program 2158 slots, 2184 cycles an update
    bound: issue slots 1368, lane operations / 4 1009.0, critical path 1344; 1368 slots

The issue slots alone are 60% over the 854 slots that 880 cycles leave. We
then placed the same program with one rule of the placer at a time, to see
which rule costs the most (a placer with the other rules switched off, run
outside the repository):

==============================  =======
Rules kept                      Slots
==============================  =======
none (critical path)            1,344
one instruction a slot          2,028
register and bank write order   1,485
ring values and entries         1,403
shared-unit interval and hold   1,344
all (release 1.0)               2,158
==============================  =======

One instruction a slot costs 684 slots of the 814 lost to the rules, so the
program is bound by issue slots.

Attempts
--------

1. Shorter shared-unit and flag latencies: a cordic at two iterations a
   cycle (latency 21, one operation per 20 slots), flag tests read 12 slots
   after the test and a mixing unit of latency 4. Placed in the default order
   they give 2,193 and 2,155 slots; in an order searched with seed 3, 2,049
   and 2,019 against 2,017 for the unchanged latencies. No gain beyond the
   search's spread, so neither unit was changed.
2. Copies on a move path beside the multiply-add, and a third register
   window for CV. Placed in the default order: 1,799 and 1,987 slots, and
   1,459 with both; the bound falls to 969, set by the critical path through
   CT, the start and the finish. Both need new hardware, the window at least
   53,800 um2 of flops against a band of +10,700 um2, and neither reaches 854.
   Not built.
3. Order of the two windows' steps. ``search_order.py`` flips one to three
   window choices of the best order so far in 24 candidates a generation and
   keeps the shortest program. Seeds 1, 2 and 3 ended at 2,023, 2,018 and
   2,017 slots after 67, 95 and 91 generations of a few seconds each on 7
   to 12 workers.
   The order of seed 3 is committed: 2,017 slots, 2,043 cycles an update,
   65,441 a scan. Built, laid out and signed off (record of release 1.1).
4. List placement by critical path. The written placement puts each kernel
   at its first free slot in the order written, so a window's later kernels
   take slots that the other window's critical chain needs. The program
   writer now records each of its 475 top-level calls as an item, ties the
   items by their register, bank-word and flag accesses in the written
   order, and places them again by height, the longest weighted path to the
   end, less 50 times a slot of delay beyond the earliest candidate. The
   registers stay as written. Built: 1,890 slots, 1,916 cycles an update,
   61,377 a scan.

The fourth attempt is the one lever of the plan that costs no hardware. Its
own limits, from ``bound.py`` and ``make placement-sweep``::

    program 1890 slots, 1916 cycles an update (list placement)
    list placement: critical path 1543 slots through the items' registers, bank words and flags as written
    fewest: 1890 slots at delay weight 50 (DELAY_WEIGHT is 50)

==============================  ========  =======
Delay weight                    Slots     Note
==============================  ========  =======
0 (height only)                 2,015
22                              1,934
26                              1,898
50 and 52                       1,890     taken
100                             1,931
==============================  ========  =======

The dependences through the written registers give a path of 1,543 slots,
199 above the 1,344 of the operands alone. The list placement ends 347
slots above that path, because both windows compete for one instruction a
slot and CA alone fills about four slots in five along its own chain. We
also placed the levers that need hardware with list placement:

=====================================  =======  =====  ===============
Lever                                  Written  List   Path as written
=====================================  =======  =====  ===============
none                                   2,017    1,890  1,543
third register window (CV alone)       1,987    1,666  1,080
copies on a move path                  1,799    1,716  1,545
both                                   1,459    1,367  1,081
flag test distance 12, mixing unit 4   2,019    1,875  1,509
cordic two iterations a cycle          2,049    1,912  1,542
=====================================  =======  =====  ===============

The written column is the searched order for the first row and the
latency levers, and the default order for the others. No combination comes
near 854 slots.

Every lever at once
-------------------

The block plan asks for the bound with every lever that fits the band.
``make bound-levers`` places the program's kernels under each lever of the
plan alone and all together, in its most favourable form (specification,
Update bound), and takes the critical path without slot, ring, unit or
write-order rules, with the program's two register windows and with a third
for CV. The block's program is unchanged by the options (``make
schedule-check`` passes). Last lines of its output::

    == windows 2 --all-levers
    critical-path placement: at most 27 values live in a lane, more than 32 in 0 slots
    bound: issue slots 798, lane operations / 4 667.2, critical path 1021; 1021 slots
    == windows 3 --all-levers
    critical-path placement: at most 40 values live in a lane, more than 32 in 89 slots
    bound: issue slots 798, lane operations / 4 667.2, critical path 760; 798 slots

With the two windows the bound stays at 1,021 slots, above the 854 that 880
cycles leave. With a window for each model it falls to 798, but that
placement holds more values in a lane than two windows' 32 registers in 89
slots, and the window costs more area than the band. Without copies off
the issue path, the other levers together leave 1,276 issue slots
(``--refined-seeds --lane-sum-tree --loop-distance 6 --accumulate 1
--test-distance 7`` with the faster units). A register-allocating
scheduler over two windows, which would land between the two figures, was
not written. Of the levers, only the list placement (attempt 4), which
needs no hardware, was built.

Result
------

==========================  ===========  =============  ==============
Figure                      Release 1.0  Searched       List placement
                                         order          (release 1.1)
==========================  ===========  =============  ==============
program slots               2,158        2,017          1,890
kernels                     741          753            748
update cycles               2,184        2,043          1,916
scan cycles (32 tracks)     69,953       65,441         61,377
issue slots                 1,368        1,368          1,368
lane operations / 4         1,009        1,009          1,009
critical path               1,344        1,344          1,344
==========================  ===========  =============  ==============

Neither placement changes an operation, so the beats of every case except
the two that carry update counts are the same bit for bit. The target of
880 cycles stays open in signoff/pending with the figure of 61,377 scan
cycles. What 880 would take is in the specification (Update bound).
