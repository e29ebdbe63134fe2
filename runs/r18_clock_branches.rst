.. ===========================================================================
.. r18_clock_branches.rst: run 18, cclk branches hung on the routed wires
.. ===========================================================================

==================================================
Run 18: cclk branches hung on the routed wires
==================================================

Run 18 is run 17's routed database (RTL of ``9b19c0f``, the clock-tree
stage of ``083c766``, detailed route of ``build/flow17``) with the ECO
round of ``0aa0c05``, then the swap stage, finish, sign-off, own checks and
views: ``make signoff FLOW=build/flow18 THREADS=8 ROUTE_THREADS=10
SIGNOFF_FLAGS=--record`` at ``0aa0c05``, alone on the machine, from 21:28
to about midnight. ``build/flow18`` began as a
copy of ``build/flow17e`` up to ``6_route`` and its stamps, so every stage up
to the route read "inputs unchanged" and the ECO round ran again.

1. Cause of the cclk skew and insertion
=======================================

The clock report on run 17 with its ECO round (``build/flow17e``, sign-off
database of ``0094a3e``) read cclk skew 203.4 ps and insertion 467.8 ps at
slow, where run 13 with its ECO round read 136.3 and 382.2 ps. The tree was
read sink by sink with ``scripts/clock_sinks.tcl`` (func, slow corner) on
the tree stage's database with placement estimates (``build/flow17/5_cts.odb``)
and on the signed-off database with extracted wires
(``build/flow17e/6_final.odb``), and the two tables were summed per
level-3 buffer of the cclk tree with ``scripts/clock_subtrees.py``:

.. code-block:: sh

   SINKS_ODB=build/flow17e/6_final.odb SINKS_OUT=sinks.txt SINKS_CSV=sinks_6_final.csv \
     FLOW_BUILD=build/flow17e openroad -exit -no_init -threads 2 scripts/clock_sinks.tcl
   $PYTHON_EXE scripts/clock_subtrees.py sinks_6_final.csv 'cclk_root_level3_*' \
     --against sinks_5_cts.csv

Register clock pins below each level-3 buffer, in ps at slow (the RAM
clock pins, 264.4 to 379.6 ps routed, left out):

======================  =====  ==========================  ==========================
Level-3 buffer          Regs   Estimates: first/med/last   Routed: first/med/last
======================  =====  ==========================  ==========================
cclk_root_level3_316    1,799  360.2 / 376.3 / 383.7       354.6 / 368.9 / 384.7
cclk_root_level3_337    1,116  337.6 / 367.8 / 386.6       334.9 / 358.9 / 381.2
cclk_root_level3_358    2,840  368.4 / 373.4 / 386.2       355.7 / 360.4 / 371.1
cclk_root_level3_379    2,445  372.8 / 385.6 / 400.3       382.6 / 403.5 / 467.8
cclk_root_level3_400    1,386  360.8 / 387.1 / 429.2       339.2 / 364.6 / 382.9
cclk_root_level3_421    1,193  380.5 / 397.3 / 414.7       358.1 / 373.0 / 390.2
cclk_root_level3_442    1,235  361.0 / 380.2 / 422.2       335.7 / 358.8 / 374.2
cclk_root_level3_463    1,461  379.7 / 398.8 / 424.4       349.8 / 368.8 / 380.9
======================  =====  ==========================  ==========================

Every register after 420 ps (525 of them) lies below
``cclk_root_level3_379``, which serves the west half of the data RAM rows
and bank 0's and bank 2's tag RAMs. Without that subtree the registers span
334.9 to 390.2 ps. Routed, seven of the eight subtrees came earlier than
their estimates and that one later; the lateness is in its level-2 and
level-1 nets:

==========================  ==========  ==========  ======
Buffer (output, slow)       Estimate    Routed      Diff
==========================  ==========  ==========  ======
cclk_root_level2_380        323.2 ps    350.0 ps    +26.8
cclk_root_level2_390        317.7 ps    344.3 ps    +26.5
cclk_root_level1_383        362.1 ps    429.7 ps    +67.6
cclk_root_level1_384        362.0 ps    426.2 ps    +64.2
cclk_root_level1_382        355.0 ps    394.7 ps    +39.7
cclk_root_level1_381        356.1 ps    389.8 ps    +33.7
==========================  ==========  ==========  ======

``scripts/net_lengths.py`` read the routed segments of these nets from
``build/flow17e/6_final.def`` and set them against the rectilinear spanning
tree of their cells' centres: the level-2 net of ``cclk_root_level2_380``
is 216.1 um long (141.8 um on M7) against a 128.8 um spanning tree (ratio
1.68). It leaves its driver west of bank 0's tag RAM, runs north over the
top row of data RAMs to y = 183 um and back south to its level-1 buffer at
(102.3, 121.4) um in the channel between bank 0's and bank 2's tag RAMs.
Of the 28 overflowing edges in the congestion report of the repair on
global routes (``build/flow17/reports/route_congestion.rpt``), 24 lie at x
= 63 to 97 um, at the corners of bank 0's tag RAM and above and below it. The level-3 net
above it is 323.2 um (spanning tree 253.3 um); the other level-2 and level-3
nets read 0.85 to 1.41. The same wires are in the detailed route before the
ECO round (``build/flow17/6_final.def``, 216.1 um), so the detour comes
from the global route's guides.

The tree stage places each tree buffer at the centre of its children and
balances levels on placement estimates, which cannot see a detour. Run 13
with its ECO round (136.3 ps) had the same tree stage; its placement and
congestion differ, and its routed nets were not read this way.

2. The change (``d747953``, ``0aa0c05``)
========================================

At these commits the ECO round's func session (``flow/eco.tcl``, section
"cclk branches hung by routed arrival", kept since as
``flow/eco_branches.tcl``) reads, on the routed wires at SS, the latest
register below each of the 128 level-1 buffers of the cclk tree. A level-1
buffer whose latest register is more than 12 ps after the median register
(369.1 ps on run 17's database) is taken off its level-2 net and driven by
a BUFx12f of its own placed beside a tree driver within 70 um whose estimate
(the driver's routed arrival, 28 ps of buffer and the Elmore delay of a
straight M5 wire) brings that register nearest the median; a buffer whose
best estimate gains less than 10 ps stays. The round's repairs, legalization
and route from the guides follow as before, and every new or changed net
is routed again. A probe of the same section on run 17's routed database
outside the round hung 16 level-1 buffers with a 60 um reach and 27 with
none, some on drivers 150 um away; the round uses 70 um.

The round's report (``build/flow18/reports/eco_func.txt``) hung 18 level-1
buffers (the four of ``cclk_root_level2_380``, four of
``cclk_root_level2_390``, three of ``cclk_root_level2_385``, two of
``cclk_root_level2_395`` and five others) and removed the two level-2
buffers that were left without loads. Nine stayed: ``cclk_root_level1_388``
(latest register 401.7 ps), ``_398`` (401.1), ``_399`` (396.9), ``_436``
(391.6), ``_425`` (386.2), ``_438`` (385.7), ``_330`` (383.3), ``_481``
(382.5), ``_402`` (382.2), their best estimate within reach gaining under
10 ps.

3. The round, swaps and finish
==============================

The func session's repair ended at +0.1 ps of setup at SS and +5.0 ps of
hold at FF on its own timer (337 cells added, 2,204 nets changed); the
shift session added 150 cells, and its route from the guides (79,010 nets)
ended at 0 violations in five passes. The round took 1 h 34 min, the swaps
10 min and finish 6 min. On the extracted wires after the round the shift
session read hold -29.6 ps at SS and -45.0 ps at FF; the swap stage left
func setup at -331.0 ps at SS and hold at -36.7 ps at FF (42 scan
endpoints in bank 1's pin array with no cell left to swap).

4. Sign-off
===========

The sign-off command (``build/signoff/full``, moved to
``build/signoff/full18``) gave **SIGNOFF FAIL**, 24 groups passing:

==========================  ===================================================  =================================
Group                       Run 18                                               Run 17 with the round of 71d234f
==========================  ===================================================  =================================
slack                       fail: setup -331.0 ps at SS, 425 endpoints in        fail: setup -11.5 ps, 5
                            func (105 in capture), -175.6 ps at TT; hold         endpoints; hold passes
                            -36.7 ps at FF, 42 endpoints in shift
electrical                  open row, but 115 pins over 0.32 ns at SS, worst     4 pins, 0.383 ns
                            1.409 ns
clocks                      clock slew 77.3 ps at TT at 6 pins; cclk port        77.1 ps at 6; 66.0 ps at 4
                            skew 63.9 ps at SS at 3 of 3,514
drc                         0 markers in the 175 windows read; fails because     1 V1.S.2 marker
                            the V1.S.2 pending row has nothing under it
record                      N/A: the figures were written (``--record``)          fail against run 13
==========================  ===================================================  =================================

The worst setup path runs from ``u_bank_1.line_valid`` to
``u_asm.gen_buffer[0].line[296]`` through ``wire32060``, a BUFx2 that the
func session's electrical repair inserted; its net ``net32034`` reaches one
load 74 um away and was routed 547.2 um, on M2 and M3 only
(``scripts/net_lengths.py``), so the gate after it reads 1.409 ns of slew
and 718 ps of delay. The next slew misses are on nets the same repair made
(``net32054`` to ``net32109``), routed 436 to 627 um. The route from the
guides gave the nets that the round added or changed far longer wires than
the round had repaired on; whether the round's 18 new clock nets through
the same channel took part was not read. Wire length rose from 1.3686 to
1.3780 million um. Power 187.3 mW, IR drop 2.85%, utilization 50.7% with
75,276 cells.

The sign-off's figures were written to ``runs/signoff.csv`` by
``--record``; that file was restored to run 13's figures, since run 18 is
not the layout kept.

5. Own checks
=============

In the same make: the clock report (``scripts/clock_report.tcl``) against
run 17 with the round of 71d234f and the figures listed from run 13 with
its round:

=========================================  ====================  ====================  ====================
Figure                                     Run 18                Run 17 (71d234f)      Run 13 (listed)
=========================================  ====================  ====================  ====================
cclk skew, slow / typical / fast           170.6 / 140.9 / 128.8 203.4 / 174.0 / 160.9 136.3 / 107.7 / 95.8
cclk insertion, slow / typical / fast      435.4 / 354.6 / 314.1 467.8 / 384.8 / 343.3 382.2 / 310.9 / 275.8
tclk in shift, skew / insertion, slow      170.6 / 459.3         203.4 / 491.7         151.2 / 420.8
tclk in capture, skew, slow                295.5                 327.9                 280.7
=========================================  ====================  ====================  ====================

lclk (31.1 ps, 170.9 ps) and pclk (17.5 ps, 112.5 ps) meet both bounds.
Utilization (47.98%), SLVT share (10.22% of 75,276 cells), the scan enable
check (fall at the last cclk SE pin 2,821.6 ps against 4,715 ps, lclk
2,654.6 ps against 5,000 ps, rise 4,504.5 ps against 10,000 ps, at slow),
the four-state reset check (27,457 samples), scan shift (26 chains), both
OCC simulations and ``link_epoch`` (6,400 trials) pass.
``make handoff`` and ``make -k handoff_checks`` in the same make built
the views and passed (LEF 2,122 pins; model 64 arcs within 2 ps in every
mode and corner, worst 0.99 ps).

6. Outcome
==========

Hanging the late branches again took 32.8 ps off the cclk skew and 32.4 ps
off the insertion at slow, and 29 to 33 ps at typical and fast, but neither
comes back to the figures listed from run 13, and the round's route left
setup, hold and signal slew far worse than run 17's round. The make flow
therefore keeps the ECO round of ``0094a3e`` (run 17), whose layout stays
the one kept; the section is kept outside the flow as
``flow/eco_branches.tcl`` and runs as part of ``flow/eco.tcl`` at
``0aa0c05``. What the figures point to: the late subtree is made at the
tree stage, whose placement estimates cannot see the detour; a tree whose
upper nets do not cross the congested channel by bank 0's tag RAM, or a
route that holds the tree's and the repaired nets' wires near their span,
would act where the cause is. Neither has been built or run.
