.. ===========================================================================
.. r20_clean_checkout.rst: run 20, make signoff from a clean checkout of 073d0af
.. ===========================================================================

=====================================================
Run 20: make signoff from a clean checkout of 073d0af
=====================================================

1. Setup
========

Run 20 is ``make signoff`` at ``073d0af`` with the default settings
(``THREADS=8``, ``ROUTE_THREADS=10``, ``ECO_MODES=func shift``, no
``SIGNOFF_FLAGS``) in a checkout whose ``build/`` started empty, alone on
the machine (15 cores, 47 GB), from 02:44 on 2026-12-31. It is the same
RTL (``9b19c0f``) and the same flow as run 19. Run 19 did not start from
an empty folder: its stages up to the clock tree were run 17's, copied
with their stamps (record "Run 19: cclk branches hung again on the
guides"), and its global route stage onwards ran at ``f633bb6``, whose
flow files are those of ``073d0af``.

At the commit of this record the make was in its ECO round, routing the
design again from the guides after the shift repair; the swaps, finish,
the sign-off command, the own checks and the views had not run, and run 20
has no sign-off. Section 6 gives what ``make signoff`` from a clean
checkout of the same commit gave on two other machines, read from its
sign-off output.

2. Synthesis to the clock tree
==============================

Synthesis took four minutes and gave 61,893 cells, as runs 16 and 17. The
clock-tree stage ended at 03:40 with the figures of run 17's (record "Run 16: grants and beats on the first reset
edges", section 10): 20 scan enable nets split with 122
buffers, setup -5.2 ps at SS in func (total -44.1 ps), hold +10.0 ps at FF.
The tree database is therefore taken to be run 17's; it was not compared
cell by cell, since run 17's folder is not on this machine.

3. Global route stage
=====================

The global route of that tree database (``flow/guides.tcl``) overflowed on
58 gcell edges, 7 horizontal and 3 vertical at most in one (run 19 on run
17's tree: 16, 3 horizontal at most), with 1,559,185 um of wire, and it
took the cclk registers' median arrival at SS from 381.4 ps on placement
estimates to 417.0 ps on the guides (run 19: 381.4 ps on its guides, the
placement figure). The first register stays at 346.9 ps (run 19: 345.5
ps) and the last reads 460.2 ps (run 19: 481.8 ps).

``scripts/tree_arrivals.tcl`` timed the tree of ``5_cts`` on placement
estimates and of ``6_groute`` and ``6_grepair`` on the guides, and
``scripts/tree_compare.py`` set the tables side by side (input arrival,
guides minus placement, ps):

::

   level      cells    mean   least largest  (input arrival, second minus first, ps)
   leaf         315    27.4     2.1    57.1
   level1       128    31.6     0.8    69.6
   level2        32    31.2    -1.0    55.6
   level3         8    30.0    -2.7    52.3
   level4         1    -3.7    -3.7    -3.7
   port           1    -0.7    -0.7    -0.7
   repeat         8    25.4    -2.7    35.5
   trunk          1     2.9     2.9     2.9

The change enters below the level-4 buffer ``cclk_root_level4_315``,
at (155.6, 112.5) um, whose net of 21 loads reaches the eight repeaters
of the trunk: seven of them arrive 12.6 to 35.5 ps later on the guides
than on placement estimates, and the level-3 buffers below them 17.1 to
52.3 ps later. ``cclk_root_repeat_485`` alone arrives as estimated
(199.6 against 202.3 ps), and with it ``cclk_root_level3_337`` and its
registers. The same command printed each repeater and level-3 buffer;
those lines are not kept. The global router also took the clock-trunk
rule off ``cclk_root_repeat_net_487`` to reduce congestion (GRT-0273).

The branch step then hung level-1 buffers again in three passes (28, 24
and 17 moves, of which 13, 11 and 13 were taken back; 32 kept) and
removed five idle tree buffers, which took the last register from 460.2
to 453.6 ps with the median at 416.5 ps (``runs/r20_branches.txt``, a
copy of the stage's ``reports/branches.txt``). The step moves only late
level-1 buffers, so the subtree of ``cclk_root_repeat_485``, which the
guides left early, stays where it is. After the repair on the guides,
``u_asm.gen_buffer[0].line[206]``, a register of that subtree, reads
348.0 ps at SS against a median register of 416.3 ps:

::

   trace u_asm.gen_buffer[0].line[206]$_DFF_P_ at (118989 57645) arrival 348.0 ps
     u_asm.gen_buffer\[0\].u_gate.u_cell_clone43 ICGx4_ASAP7_75t_SL at (118989 57375), output 347.9 ps, net u_asm.gen_buffer\[0\].u_gate.gated_clk_clone43 with 1 loads
     cclk_root_level1_351 BUFx16f_ASAP7_75t_SL at (121986 57105), output 327.1 ps, net cclk_root_level1_net_351 with 7 loads
     cclk_root_level2_348 BUFx16f_ASAP7_75t_SL at (121824 54135), output 300.6 ps, net cclk_root_level2_net_348 with 5 loads
     cclk_root_level3_337 BUFx16f_ASAP7_75t_SL at (117828 67365), output 260.9 ps, net cclk_root_level3_net_337 with 4 loads
     cclk_root_repeat_485 BUFx16f_ASAP7_75t_SL at (137592 89775), output 230.5 ps, net cclk_root_repeat_net_485 with 2 loads
     cclk_root_level4_315 BUFx24_ASAP7_75t_SL at (155574 112455), output 174.1 ps, net cclk_root_level4_net_315 with 21 loads
     wire27615 BUFx6f_ASAP7_75t_SL at (165024 171315), output 127.3 ps, net net27587 with 1 loads
     cclk_root_trunk BUFx24_ASAP7_75t_SL at (173394 236385), output 95.2 ps, net cclk_root_trunk_net with 1 loads
     u_cclk_occ.u_root_or OR2x6_ASAP7_75t_SL at (173880 236115), output 71.5 ps, net cclk_root with 1 loads
     u_cclk_occ.u_fast_gate.u_cell ICGx4_ASAP7_75t_SL at (173637 235845), output 51.2 ps, net u_cclk_occ.fast_gated with 1 loads
     cclk_port_buffer BUFx12f_ASAP7_75t_SL at (171666 235845), output 30.0 ps, net cclk_port_buffered with 7 loads

Places are in database units (1,000 a micron).

The repair on the guides (``flow/grepair.tcl``) put in 624 buffers for
slew and capacitance, resized 1,234 cells (1,068 of them threshold
voltage) and added 52 buffers for setup and 41 hold buffers; it ended at
-57.5 ps of setup at SS and -3.8 ps of hold at FF (run 19: -31.5 and
+5.1 ps).

4. Detailed route
=================

The route stage (``flow/route.tcl``) ended with 0 violations after eight
passes (36,128 after the first, then 8,157, 7,614, 415, 40, 10, 9, 9 and
0) in 2 h 50 min at ten threads, with a peak of 34.2 GB and 1,358,827 um
of wire (run 19: 36,107 after the first, 8,193, 7,218, 269, 9, 4, 3, 0 in
1 h 18 min).

5. ECO round
============

On the extracted wires before the round, func read setup -105.1 ps at SS
and hold -4.2 ps at FF (run 19: -58.1 and -10.6 ps); after its repair,
before routing, -67.2 and -4.2 ps (run 19: -32.7 and +5.1 ps), with 163
cells added and 3,750 nets changed (``reports/eco_func.txt``). The shift
round read shift hold -88.9 ps at FF before its repair and +5.0 ps after
it, before routing (112 cells added), and its route of the whole design
from the guides (79,516 nets) began at 07:37.

6. Sign-off of the same make on other machines
===============================================

``make signoff`` from a clean checkout of ``073d0af``, on two other
machines, gave SIGNOFF FAIL on these items, which run 19's pending rows
did not cover (read from its sign-off output; its build, reports and
layout were not on this machine):

========================================  ==========================================================
Item                                      Figure
========================================  ==========================================================
slack setup/func/SS and setup/capture/SS  -32.2 ps, ``exp_in_data[509]`` to
                                          ``u_export.g_slice[3].first_data[125]``; 13 of 31,400
                                          (31,407 in capture) endpoints, 184.2 ps in all
record setup_slack_ns                     -32.2 ps against -4.6 ps recorded from run 19 (within
                                          18.9 ps)
drc rule/V1.S.2                           1 marker at (303.11, 90.89), the place of run 17's one
                                          marker with its ECO round
clocks port_skew, func and capture        60.2 ps at SS, 54.8 at TT, 52.6 at FF against 47.15 ps;
                                          111 of 3,514 port registers over at SS; the furthest
                                          ``u_asm.gen_buffer[0].line[206]`` at 318.7 ps against a
                                          mean of 378.9 ps
========================================  ==========================================================

The register of the port skew miss is the one traced in section 3, below
the trunk repeater that the global route left as estimated; on run 20's
guides it reads 68.3 ps before the median register. Each item has a row
in ``signoff/pending`` with this figure. The setup path and the V1.S.2
vias were not read, since no routed database of that build is on this
machine and run 20 had not reached sign-off.

7. What was not done
====================

Run 20's swaps, finish, sign-off, own checks and views had not run at
this commit, so none of its routed figures is a sign-off figure, and the
rows of ``signoff/pending`` carried over from run 19 (output setup, clock
and signal slew, the own clock report) still give run 19's figures.
The first global route of ``flow/guides.tcl`` was run a second time on
run 20's ``5_cts`` in a session of its own at ten threads, beside the ECO
round (the probe's script was not kept): it gave the same 58 overflowing
gcell edges, 1,559,185 um and the same GRT-0273 on
``cclk_root_repeat_net_487``. The tree database was not
compared with run 17's cell by cell. No change was tried against the four
misses: the branch step of the global route stage hangs late level-1
buffers only, and a step that holds back an early subtree, or balances
the trunk repeaters on the guides, has not been written.
``scripts/tree_arrivals.tcl`` was seen to fail on a register name that
does not exist, and ``scripts/tree_compare.py`` on a table without the
tree's columns and on a missing file.
