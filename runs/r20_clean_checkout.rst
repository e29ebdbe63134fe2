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

The make ended at 18:11 on 2026-12-31 with SIGNOFF FAIL (section 7).
Section 8 sets its figures beside those of the same make on two other
machines, read from their sign-off output.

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
it (112 cells added). Its route of the whole design from the guides
(79,516 nets) began at 07:37 in the first session and was stopped with
that session; the make, started again at 13:24 on the stamps of the
stages before it, ran the round again from ``6_route`` with the same
figures up to the route, which ended with 0 violations after seven
passes (8,321 after the first optimization pass, then 7,030, 317, 16,
1, 1 and 0) in 2 h 40 min at ten threads, with a peak of 36.8 GB and
1,355,287 um of wire. Shift hold at FF then read -0.9 ps.

6. Swaps and finish
===================

The swap stage (``flow/swap.tcl``) took 2,111 cells to SLVT for setup and
228 one flavour slower for hold in its func session, which took func
from -104.5 to -62.3 ps of setup at SS and from -6.8 to -2.7 ps of hold
at FF on its own timer; the capture, second func and shift sessions
changed no setup figure, and the shift session took shift hold at FF to
+3.5 ps. SLVT share 9.20%. The final report of the flow read:

::

   func     slow  setup wns     -62.3 ps  tns     -4688.7 ps
   func     fast  hold  wns      -2.7 ps  tns        -5.4 ps
   shift    fast  hold  wns       3.5 ps  tns         0.0 ps

The layout picture is ``runs/r20_final.png`` (``flow/layout_image.py`` on
``6_final.def``).

7. Sign-off on this machine
===========================

``signoff run`` (1.6d) with ``--record`` gave SIGNOFF FAIL: 24 groups
passed; clocks, electrical and record failed; drc and slack were open.
``runs/r20_signoff_excerpt.txt`` holds the group lines and every item
that did not pass (``scripts/signoff_excerpt.py``); the full output was
moved to ``build/signoff/full20``. The misses:

=====================================  =====================================================
Item                                   Figure
=====================================  =====================================================
slack setup/func/SS and /capture/SS    -31.6 ps, ``exp_in_data[509]`` to
                                       ``u_export.g_slice[3].first_data[125]``; 13 of
                                       31,400 (31,407) endpoints, 177.1 ps in all
slack output_setup/func/SS and         -15.2 ps, ``u_asm.read_slot[1]`` to
/capture/SS                            ``attr_data[490]``; 22 of 1,163 endpoints, 138.4 ps
                                       in all (run 19: -4.6 ps at 4)
clocks port_skew/func and /capture     60.0 ps at SS, 54.6 at TT, 52.4 at FF against 47.15
                                       ps; 107, 88 and 85 of 3,514 (3,513) port registers
                                       over; the furthest ``u_asm.gen_buffer[0].line[206]``
                                       at 318.6 ps against a mean of 378.5 ps at SS
drc rule/V1.S.2                        1 marker at (303.11, 90.89)
=====================================  =====================================================

Nothing failed under the rows for clock slew, signal slew and the record
of setup slack, which run 19's sign-off had carried: the sign-off asked
for them to be removed, and they were. ``--record`` wrote run 20's 18
figures to ``runs/signoff.csv`` (setup slack -31.6 ps, hold slack +3.5
ps, cell area 11,672.9 um2, wire 1,355,290 um, power 187.7 mW).

The worst setup path, read in the sign-off's ``timing/func/SS/setup.rpt``:
the input's data path is 365 ps, 331 ps of it in three HB4xp67 hold
buffers and the rest in its port buffer; the capture register, below
``cclk_root_repeat_489`` and ``cclk_root_level3_421``, clocks at 365.7
ps at SS, and the port budget's reference register ``tag_write_row[117]``,
below ``cclk_root_repeat_485``, at 407.2 ps. The output setup paths and
the V1.S.2 vias were not read.

Of the own checks in the same make, utilization (47.98%), SLVT share
(9.20% of 75,782 cells), the scan enable check (fall at 2,792.0 ps for
cclk at slow), four-state reset (27,457 samples), scan shift (26 chains),
the OCC simulations and ``link_epoch`` (6,400 trials) passed, and the
hand-off views and their checks passed (model arcs within 2 ps, worst
1.09 ps). The clock report failed: cclk skew 179.6, 149.2 and 137.4 ps
and insertion 442.4, 363.1 and 323.7 ps at slow, typical and fast
(run 19: 135.4, 108.5, 96.0 and 399.7, 320.1, 279.1 ps); tclk skew 179.6
ps in shift and 302.4 ps in capture, insertion 478.5 ps in shift, at slow.

8. Against the same make on two other machines
==============================================

``make signoff`` from a clean checkout of ``073d0af`` on two other
machines gave the same items with slightly other figures (read from its
sign-off output; its build was not on this machine): setup -32.2 ps at the
same 13 endpoints (184.2 ps in all), port skew 60.2, 54.8 and 52.6 ps with
111, 88 and 88 registers over at SS, TT and FF, and the V1.S.2 marker at
the same place. Its items named the same worst paths and registers. So
the two builds are not the same to the last cell, and a recorded figure
of one can differ from the other's by that much; ``runs/signoff.csv``
now holds this machine's, within the record's tolerance of the other's
(18.9 ps for setup slack). Which of the sign-off's other figures the
other machines gave was not seen, since their output listed only the
failing items.

9. Early subtrees held back: a probe on run 20's guides
=======================================================

``scripts/holdback_guides.tcl`` (``648218d``) starts from run 20's first
global route (``6_groute``) and puts a chain of BUFx12f at the input of
each level-3 buffer of cclk whose registers' median reads more than 20 ps
before the tree's, one for each 17 ps of the gap rounded up, then runs the
branch step as the flow does; ``flow/grepair.tcl`` then ran on its output.
Both ran at four threads in a probe folder. It held back
``cclk_root_level3_337`` by three buffers (its registers' median from
41.2 ps before the tree's to 0.1 ps), and the chain was kept. A first
version that hung the chain ahead of ``cclk_root_repeat_485`` changed
the level-4 net's pins, and the net's new global route took the other
seven repeaters' subtrees 20 to 40 ps earlier, so that the subtree held
back ended 14 ps late; the chain now hangs below the repeater.

=========================================  ==================  ===================
On the guides, SS                          run 20               with the hold-back
=========================================  ==================  ===================
cclk registers after the repairs           348.0 to 453.4 ps   389.4 to 451.6 ps
                                           (median 416.3)      (median 422.8)
port registers furthest from their mean    79.2 ps, 199 over   40.5 ps, none over
(``scripts/port_spread.tcl``)              47.15 ps
setup after the repair, at SS              -57.5 ps            -36.9 ps
hold after the repair, at FF               -3.8 ps             +3.2 ps
hold buffers of the repair                 41                  405
=========================================  ==================  ===================

``scripts/port_spread.tcl`` finds 3,477 port registers from cones that it
walks on the netlist, against the sign-off's 3,514, so its figures are
an estimate of the sign-off's item on the guides, not that item.

The same step in the flow's global route stage (``flow/guides.tcl``,
``flow/branches.tcl``, ``flow/config.tcl``) is commit ``a6b3fec`` on the
branch ``holdback``, not on main. Run 21 is ``make signoff`` at that
commit, in a build folder of its own that took run 20's stages up to the
clock tree with their stamps (their inputs are the same). Its global route
stage at ten threads ended at -43.0 ps of setup at SS and +5.0 ps of hold
at FF, with the registers at 389.5 to 453.4 ps (median 422.4 ps) before
the repair; its detailed route began at 17:34 and had not ended at this
commit.

10. What was not done
=====================

Run 21 has no routed figure and no sign-off, so the hold-back step is not
in the flow on main, and a clean checkout of main builds run 20's layout.
The output setup paths of run 20 and its V1.S.2 vias were not read, and
no change was tried against either. The tree database was not compared
with run 17's cell by cell. ``scripts/holdback_guides.tcl`` was seen to
fail with its folder unset, with the make's own folder and with
``6_groute`` missing, and ``scripts/port_spread.tcl`` with its checkpoint
unset; ``scripts/signoff_excerpt.py`` with a log that has no SIGNOFF line.
