.. ===========================================================================
.. r19_branch_guides.rst: run 19, cclk branches hung again on the guides
.. ===========================================================================

=====================================================
Run 19: cclk branches hung again on the guides
=====================================================

Run 19 is the RTL of ``9b19c0f`` with run 17's placement and clock-tree
stage (``build/flow19`` began as a copy of ``build/flow17`` up to
``5_cts`` with its stamps, and every stage up to the tree read "inputs
unchanged"), then the global route stage of ``f633bb6``, the detailed
route, the ECO round, the swaps, finish, sign-off, own checks and views:
``make signoff FLOW=build/flow19 THREADS=8 ROUTE_THREADS=10
SIGNOFF_FLAGS=--record`` at ``f633bb6``, alone on the machine, from 02:09.
The global route stage ran before it at the same commit, from 01:34 to
02:06, with the same thread counts.

1. Where the change acts
========================

On run 17 every cclk register clocked after 420 ps at slow sat below one
level-3 buffer of the tree, whose level-2 net the global route sent around
the congested channel by bank 0's tag RAM; the detailed route followed
those guides (record "Run 18: cclk branches hung on the routed wires",
section 1). Run 18 hung the late level-1 buffers again on the routed wires,
and its ECO route then gave the nets it repaired wires of up to 627 um.
Run 19 does the same earlier, on the guides' parasitics, before any repair
and before the detailed route, so that the route and every repair start
from the changed tree. On run 17's placement the guides put the latest
cclk register at 481.8 ps at slow, 100.4 ps after the median register
(381.4 ps): the same subtree as on the routed wires.

2. The change
=============

``flow/branches.tcl`` holds the steps, and ``flow/guides.tcl`` runs them
after the global route of the tree database (settings in the "Routing"
section of ``flow/config.tcl``): a level-1 buffer whose latest register
reads more than 12 ps after the median moves onto the tree net above the
level-1 buffers whose estimate brings it nearest the median, straight or
through a BUFx12f beside the net's driver, within 70 um, if that gains 10
ps; a tree net takes at most two new loads. Each pass is routed again
incrementally and timed, and a move that left its registers no earlier is
taken back. Three passes, then tree buffers left without loads are removed
and the database is saved (``6_branches``). ``flow/grepair.tcl`` loads it
in a new session for the repairs.

Three versions ran on the same start; the figures are the stage's
(``reports/branches.txt``, kept of the third as ``runs/r19_branches.txt``),
registers only, slow corner, on the guides:

==============================================  ========================  =================================
Version                                         Passes: latest register   Outcome
==============================================  ========================  =================================
``80a0b2c``: through a buffer only, no cap on   481.8, 417.0, 427.2       the repair after it stopped on
new loads, two passes                                                     EST-0104 (inconsistent
                                                                          parasitics state)
straight or through a buffer, two loads per     481.8, 467.3, 448.0,      a 54 um move came 19.8 ps later
net, three passes                               426.7                     than before it; stopped
``f633bb6``: as above, moves that left their    481.8, 416.9, 414.2,      kept
registers no earlier taken back                 413.9
==============================================  ========================  =================================

In the first version the second pass hung eight level-1 buffers in all on
one level-3 net, whose driver then came later for every register below it.
In the second, several new wires through the same channel detoured too
(``cclk_root_level1_394`` 54 um straight onto a level-2 net: estimate
319.0 ps at its input, 373.5 ps on the new guides). With moves taken back
(5 of 18, 3 of 16 and 2 of 6 in the three passes), 36 moves stayed, two
level-2 buffers and one branch buffer were left without loads and
removed, and the latest register reads 413.9 ps against a median of 385.5
ps (first 347.5 ps). A probe of the same steps on the saved guides
(``6_groute``, loaded in a new session at four threads) gave 400.5 ps; the
guides loaded from the database and the router's state in the stage's own
session route the changed nets differently, and the stage's figure is the
one that counts.

The repair that used to follow in the same session stopped on EST-0104
once the tree had been changed there, whether or not a net had been
removed, and estimating the parasitics again did not clear it; the
repairs therefore run in their own session on the saved guides.

The repair on the guides took setup at slow from -182.2 to -31.5 ps and
hold at fast from -36.4 to +5.1 ps, and left the latest register at 413.7
ps. The global route overflowed on 16 gcell edges (3 horizontal at most in
one), as run 17's.

3. Detailed route
=================

0 violations after eight passes (36,107 after the first, 8,193, 7,218,
269, 9, 4, 3, 0) in 1 h 18 min at ten threads, 34.1 GB at most.

4. ECO round, swaps and finish
==============================

On the extracted wires before the round, func read setup -58.1 ps at SS
and hold -10.6 ps at FF (run 17: -80.6 and -13.2 ps); after its repair
-32.7 and +5.1 ps (177 cells added, 1,937 nets changed). The shift round
brought shift hold from -41.7 to +3.0 ps at FF on the extracted wires after
its route from the guides, which ended at 0 violations (1 h 15 min, 36.9 GB
at most). The swaps moved 1,302 cells to SLVT and left func setup at
-25.1 ps at SS on the flow's own timer, with 65 endpoints within 15 ps and
no cell left to swap. The make ran from 02:09 to 06:08.

5. Sign-off
===========

The sign-off command (``build/signoff/full``, moved to
``build/signoff/full19``) gave **SIGNOFF FAIL**, 24 groups passing; excerpt
``runs/r19_signoff_excerpt.txt``:

==========================  ===================================================  =================================
Group                       Run 19                                               Run 17 with its ECO round
==========================  ===================================================  =================================
slack                       fail: output setup -4.6 ps at SS at 4 of 1,163       fail: setup -11.5 ps at 5
                            output endpoints (func and capture), u_asm.          endpoints
                            read_slot[1] to attr_data[490]; setup at SS +15.9
                            ps; hold passes everywhere, worst +4.1 ps at FF
electrical                  open: 5 pins over 0.32 ns at SS, worst 0.3457 ns     4 pins, 0.383 ns
clocks                      fail: clock slew 70.8 ps at TT at 6 pins; cclk port  77.1 ps at 6; port skew 66.0 ps
                            skew 28.7 ps at SS, within 47.15 ps
drc                         0 markers in the deck's 258 rules                    1 V1.S.2 marker
record                      N/A: the figures were written (``--record``)          fail against run 13
==========================  ===================================================  =================================

The groups fail also because the pending rows of run 17 for setup, port
skew and the V1.S.2 marker have nothing under them; those rows are removed
at the commit of this record, and rows for output setup were added. With
the rows of that commit, ``signoff run signoff/berwick_pac.toml -D
flow=build/flow19 --only slack,drc,clocks,electrical --out
build/signoff/pendchk19`` read drc PASS and slack, clocks and electrical
OPEN, each on its rows (SIGNOFF PARTIAL). Power 187.2 mW, IR drop 2.85%, utilization
50.7% with 75,179 cells, wire length 1.3576 million um, 0 router
violations. ``runs/signoff.csv`` now holds run 19's figures.

6. Own checks and views
=======================

In the same make: the clock report against run 17 with its round and the
figures listed from run 13 with its round:

=========================================  ====================  ====================  ====================
Figure                                     Run 19                Run 17                Run 13 (listed)
=========================================  ====================  ====================  ====================
cclk skew, slow / typical / fast           135.4 / 108.5 / 96.0  203.4 / 174.0 / 160.9 136.3 / 107.7 / 95.8
cclk insertion, slow / typical / fast      399.7 / 320.1 / 279.1 467.8 / 384.8 / 343.3 382.2 / 310.9 / 275.8
tclk in shift, skew / insertion, slow      135.4 / 425.5         203.4 / 491.7         151.2 / 420.8
tclk in capture, skew, slow                281.3                 327.9                 280.7
=========================================  ====================  ====================  ====================

lclk (31.1 ps, 171.4 ps) and pclk (17.7 ps, 112.7 ps) meet both bounds.
Read per level-3 buffer on the final database (``scripts/clock_sinks.tcl``
then ``scripts/clock_subtrees.py``, func, slow), the registers below each
end at 384.0 to 399.7 ps, 12.8 to 30.1 ps after their median; the latest
are below ``cclk_root_level3_316`` (399.7 ps), ``_337`` (399.6) and
``_379`` (397.2). The earliest sink is a RAM clock pin at 264.3 ps. The
late subtree of run 17 is gone.

Utilization (47.98%), SLVT share (7.63% of 75,179 cells), the scan enable
check (fall at the last cclk SE pin 2,795.5 ps against 4,715 ps, lclk
2,638.4 ps against 5,000 ps, rise 4,481.9 ps against 10,000 ps, at slow),
the four-state reset check (27,457 samples), scan shift (26 chains, 818
shift cycles), both OCC simulations and ``link_epoch`` pass. The views
were built and their checks passed (LEF 2,122 pins; model 64 arcs within
2 ps in every mode and corner, worst 1.02 ps).

7. Outcome
==========

Run 19 is the layout kept. Against run 17 it brings cclk skew from 203.4
to 135.4 ps and insertion from 467.8 to 399.7 ps at slow, meets internal
setup, port skew and drc, and misses output setup by 4.6 ps at 4
endpoints. Against the figures listed from run 13, cclk skew at slow, tclk
skew in shift and internal setup are better; cclk skew at typical (+0.8
ps) and fast (+0.2 ps), tclk skew in capture (+0.6 ps) and cclk insertion
(+17.5, +9.2 and +3.3 ps; tclk +4.7 ps) are worse, each listed with its
figure and cause in ``signoff/pending``. The picture is
``runs/r19_final.png`` (``flow/layout_image.py`` on
``build/flow19/6_final.def``).
