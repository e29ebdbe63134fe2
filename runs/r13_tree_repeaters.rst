.. ===========================================================================
.. r13_tree_repeaters.rst: run 13, top-level repeaters and RAM hanging passes
.. ===========================================================================

==============================================================
Run 13: top-level repeaters and RAM hanging in four passes
==============================================================

1. Setup
========

Run 13 takes run 12's netlist and placement (RTL of ``b1dfa6a``), whose
stages the flow found unchanged by content, and builds the tree again with
the two changes tried in sections 5 and 6 of run 12's record: a repeater at
the midpoint of every top-level branch, and RAM hanging in up to four
passes. The tree stage ran at commit ``c039c79`` with 8 threads in
``build/flow13``, beside run 12's detailed route.

2. Tree stage
=============

The clock report on the tree database (func, placement estimates) against
run 12's:

=======  ==========================  ==========================
Corner   Run 12 skew / insertion     Run 13 skew / insertion
=======  ==========================  ==========================
slow     159.7 / 439.9 ps            103.7 / 403.8 ps
typical  124.5 / 357.7 ps            86.5 / 334.9 ps
fast     108.2 / 316.9 ps            88.5 / 308.0 ps
=======  ==========================  ==========================

``scripts/clock_spread.tcl`` gives the registers at 339.2 to 403.8 ps (span
64.7 ps) and the RAM clock pins at 300.1 to 387.7 ps at the slow corner, so
the registers alone meet 80 ps on estimates, and the skew that is left is
the RAMs' spread around their targets, the data RAMs 50 ps early on
purpose. Insertion at the typical and fast corners now meets 350 ps; at the
slow corner it misses by 53.8 ps. lclk (34.7 ps, 182.2 ps) and pclk
(22.0 ps, 132.1 ps) meet both.

Timing after the tree (func, slow corner for setup, fast for hold):

=====================  ====================  ====================
Figure                 Run 12                Run 13
=====================  ====================  ====================
setup                  -14.6 ps, -0.333 ns   -16.1 ps, -0.279 ns
hold, func / shift     +10.0 / -1.5 ps       +10.0 / +10.0 ps
delay cells            2,886 / 384 / 3       2,422 / 780 / 0
=====================  ====================  ====================

Delay cells are given for func, shift and capture. The setup repair left
32 endpoints at up to -20.5 ps, the worst on the enable of an export bus
first-gate copy, as in run 12.

3. Global route
===============

The global route and repair (``make grepair``, 10 threads) ran on this
database beside run 12's detailed route. The global route ended with 8
overflowing edges (6 on M4) and 1,478,097 um of wire, against none and
1,441,252 um for run 12 on the same placement. On its parasitics setup read
-104.1 ps and hold -16.0 ps before repair. The slew repair fixed 231 misses
with 398 buffers and left setup at -103.3 ps on 300 endpoints, the worst at
``queue_write_reference[15]`` in the miss table, which the assembler change
does not touch. The setup repair (523 resized cells, 19 buffers) then left
one endpoint, ``attr_data[424]``, at -0.007 ps, and the hold repair added 75
cells for +5.0 ps; the stage wrote ``6_grepair.odb`` after about 50 minutes.

=================================  ============  ==========  ============
Step                               Setup (ps)    Endpoints   Hold (ps)
=================================  ============  ==========  ============
after the global route             -104.1        \-          -16.0
after the slew repair              -103.3        300         \-
after the repair                   -0.007        1           +5.0
run 12, after the repair           -1.2          4           +5.3
=================================  ============  ==========  ============

Why the same placement routes globally with more wire and overflow under
this tree than under run 12's was not read. Run 13's detailed route has not
run; it waits for the machine's one detailed route at a time.

4. Repair on extracted wires, tried on run 10's routed database
================================================================

Until now the ECO round repaired on placement estimates, which do not see
the misses of a routed layout (run 10's round, ``r10_cclk_tree.rst``
section 11). While run 13's detailed route ran, the resizer was tried on a
copy of run 10's routed database (``6_route.odb``) with its extracted wires
(``6_final.spef``, read for the slow and fast corners), in func, at two
threads, without legalizing or routing the result. Each step was a short
OpenROAD session of its own with the flow's settings.

- With the SPEF read, the timer gave setup -140.274 ps on 959 endpoints and
  hold -18.379 ps, the figures of run 10's sign-off (-140.3 ps, -18.4 ps).
- ``repair_timing -setup`` stopped with signal 11 in the global router
  (``GlobalRouter::addDirtyNet``, from a pin swap) when no global route had
  been set up; with ``-skip_pin_swap`` it stopped the same way in
  rebuffering (``getPinGridPositions``). After ``global_route`` on the
  routed database (9 to 11 s), it stopped at once with RSZ-0074 ("Failed
  to build tree from global routes ... found route to 1 pins, expected 2")
  in rebuffering and again in buffer removal.
- Sizing and threshold-voltage swaps only (``-skip_pin_swap
  -skip_buffering -skip_gate_cloning -skip_buffer_removal``) ran to its end
  in 208 s: 1,153 cells resized (278 up, 873 to a faster threshold
  voltage), violating endpoints 959 -> 129, the sum of endpoint slack
  -30.6 -> -11.4 ns, the worst endpoint (``release_valid``) -140.3 ->
  -136.6 ps. The changed nets lost their wires (2,365), so they are routed
  again by the round.
- ``repair_timing -hold`` at 5 ps margin found 11 endpoints and added 11
  hold buffers in 6 s: -18.4 -> +5.3 ps.
- ``repair_design`` with 20% margins found 442 slew misses and resized 57
  cells and added 439 buffers on 413 nets in 52 s; the pins over 320 ps at
  the slow corner fell from 344 to 34 (worst 423.1 -> 395.4 ps), the rest
  on nets that it had buffered, now timed on estimates.

The ECO round (``flow/eco.tcl``) now works this way: the global router is
set up, the input's wires are extracted (or its SPEF read), and in func
slew and capacitance are repaired, then setup by sizing only; hold is
repaired in every mode; legalization and the reroute of the changed nets
follow as before. Figures after rerouting are not known yet.

5. Detailed route
=================

``make route FLOW=build/flow13 THREADS=8 ROUTE_THREADS=10`` at commit
``90bdfbe`` (stages up to the global route and repair found unchanged)
started from ``6_grepair.odb`` at 11:26 and wrote ``6_route.odb`` at
14:05: 2 h 39 min in all, 2 h 31 min of it in the detailed router, whose
peak was 33.4 GB. It ended with no violation and no antenna violation,
1,306,564 um of wire and 1,046,865 vias (run 10: 1,343,870 um, 1,012,301).

=====  ============  ======  ======  =====  ====  ====  ====  ========
Run    pass 0        1       2       3      4     5     6     7
=====  ============  ======  ======  =====  ====  ====  ====  ========
13     32,494        7,920   6,414   574    31    14    14    0
12     33,118        9,476   (stopped in pass 3)
10     30,547        6,302   (six passes to 0)
=====  ============  ======  ======  =====  ====  ====  ====  ========

The sign-off of this database (``make signoff FLOW=build/flow13
SIGNOFF_FLAGS=--record``, no ECO round) and an ECO round on a copy of it
(``make eco FLOW=build/flow13e 'ECO_MODES=func shift'``) started side by
side at 14:06.

6. Sign-off of the routed database
==================================

``make signoff FLOW=build/flow13 SIGNOFF_FLAGS=--record THREADS=8
ROUTE_THREADS=10`` at commit ``52b1650`` found every stage to the route
unchanged, passed the routed database through the ECO stage unchanged (no
ECO round), wrote fill and GDS by 14:06, and the sign-off command ran from
14:06 to 14:58 (``runs/signoff.csv`` renewed). Verdict: SIGNOFF FAIL, 24
groups passed; crossings, slack, clocks and electrical failed.

====================================  ==================================  ==================================
Item                                  run 10 (16d2907)                    run 13
====================================  ==================================  ==================================
setup, SS, func and capture           -140.3 ps, 783 endpoints, 37.9 ns   -80.5 ps, 122 endpoints, 1.85 ns
``attr_data`` output setup, SS        -4.9 ps, 8 endpoints                pass
hold, func and capture, FF            -18.4 ps, 2 endpoints               -6.3 ps, 7 endpoints
hold, shift, FF / TT / SS             -43.1 / -16.3 / pass ps             -48.2 / -39.2 / -29.7 ps (18 / 11 / 10)
``ltx_`` output hold, shift, FF       -4.2 ps, 8 endpoints                -9.5 ps, 20 endpoints
clock tree from each port             cclk drives 6 registers directly    pass
clock slew, TT                        152.6 ps, 937 of 13,805 pins        70.7 ps, 13 of 13,805 pins
signal slew, SS / TT / FF             286 / 65 / 122 pins                 83 / 76 / 77 pins
capacitance                           pass                                1 pin, 23.51 fF against 23.04
input buffers                         cclk has none                       pass
crossings                             pass                                2 unlisted (see below)
placed cells, utilization             72,984, 50.3%                       73,927, 50.5%
wire                                  1,343,870 um                        1,306,564 um
power on the bench workload           184.2 mW                            186.3 mW
IR drop                               2.84%                               2.86% (20.0 mV)
====================================  ==================================  ==================================

The 122 setup misses in func at SS, by endpoint and launch (from the
sign-off's endpoint table): 66 at the miss table's entry counters
(``u_miss.gen_entry[*].count``, launched by ``s4_fresh``, ``s4_handle``,
the entries' handles and ``s4_vertex``), 14 at ``u_miss.header_known`` from
``header_tag``, 21 at ``tail_entry``, ``current_entry``, ``own_way`` and
``held_pinned_q``, 5 at ``queue_write_reference``, 6 from ``queue_write``
to ``u_asm.head_fields`` and ``queue_read_entry``, and 10 others, one of
them a tag RAM's enable from the intake's vertex counter; none ends at
``release_valid``, run 10's worst. The worst path runs from
``u_miss.header_tag[1]`` to ``u_miss.header_known[24]`` in the miss table; the shift-mode hold misses
are on synchronizer first stages (``u_link.rsp_write_gray`` to
``u_link.u_rsp_write_sync.stage1``), where tclk reaches the lclk launch
about 200 ps before the cclk capture; the func hold misses are on the
intake queue RAM's write data; the worst signal slews are on the scan
enable pins of the miss table's clock-gate copies.

Crossings failed on the scan outputs alone: the lclk and pclk chains now
end at ``u_link.ltx_handle_q[9]`` and ``u_regs.config_value[3]`` (run 10:
``u_link.ltx_tag_q[2]`` and ``apb_prdata[17]``), since chains are stitched
by location, so the entry for those two scan outputs named registers that
no longer end a chain, and the qualified entry of ``u_regs.config_value``
took its chain's scan output. The entry now names the new registers and
comes first; ``signoff run --only crossings`` on this database then
passed.

The own checks at the same make (``make -k own_checks``) on
``6_final.odb``: starting utilization 47.97% (pass), SLVT 4.26% of 73,927
cells (pass), and the clock report:

======  =====  ========  =================  ===============
Clock   Mode   Corner    Insertion (ps)     Skew (ps)
======  =====  ========  =================  ===============
cclk    func   slow      379.4              134.8
cclk    func   typical   308.8              106.7
cclk    func   fast      273.8              94.9
lclk    func   slow      175.0              34.9
pclk    func   slow      115.5              13.6
tclk    shift  slow      420.4              152.0
tclk    shift  typical   324.2              106.7
tclk    shift  fast      284.6              99.5
======  =====  ========  =================  ===============

Against run 10 (cclk 161.1 / 459.1 ps at slow) skew fell by 26 ps and
insertion by 80 ps; both still miss 80 and 350 ps at slow. Routed, the
cclk skew is 31 ps above the tree stage's estimate (103.7 ps).

7. The routed cclk tree
=======================

``scripts/clock_sinks.tcl`` on ``6_final.odb`` (func, slow corner,
extracted wires) and ``scripts/clock_picture.py`` drew the tree:

.. code-block:: sh

   SINKS_ODB=build/flow13/6_final.odb SINKS_OUT=build/diag13/sinks.txt \
     SINKS_CSV=build/diag13/sinks_6_final.csv \
     openroad -exit -no_init -threads 2 scripts/clock_sinks.tcl
   $PYTHON_EXE scripts/clock_picture.py --table build/diag13/sinks_6_final.csv \
     --def build/flow13/6_final.def --lef-dir /opt/orfs/flow/platforms/asap7/lef \
     --out runs/r13_cclk_tree.png --title "run 13 cclk, 6_final, slow corner, arrival at each net's driver"

.. image:: r13_cclk_tree.png

Of 13,499 sinks, the 13,475 register clock pins arrive between 315.0 and
379.4 ps, a spread of 64.4 ps; the 24 RAM clock pins arrive between 244.6
ps (``u_bank_2.u_data_3``) and 334.2 ps (``u_bank_3.u_tag``). The skew of
134.8 ps is thus the early RAMs against the late registers: the data RAMs
are hung about 50 ps before the registers on purpose (their read path),
and they land between 244.6 and 304.4 ps, so the hanging, which did not
settle (``r12_snoop_bypass.rst`` section 6), leaves some of them further ahead than intended. The
latest registers are the intake slots' (up to 379.4 ps; the 160 registers
of each of ``u_intake.gen_slot[0]`` and ``[1]`` stand in a column about
6.6 x 116 um at the west edge). The layout picture of the final database with fill is
``runs/r13_final.png``, drawn by ``flow/layout_image.py``.

8. ECO rounds on the extracted wires
====================================

Each round ran ``make eco`` on ``build/flow13e``, a copy of run 13's folder
taken once its detailed route had ended, so that the sign-off of section 6
kept its own database. The repair is the same in every attempt below, at
every thread count (``reports/eco_func.txt`` and ``eco_func.log``):

=========================================  ==========================================
Step, func                                 Result
=========================================  ==========================================
timing of the routed wires                 setup -80.5 ps at SS, hold -6.3 ps at FF
slew and capacitance repair                134 misses: 4 cells resized, 122 buffers
                                           on 131 nets; setup then -67.4 ps, 128
                                           endpoints, 1.54 ns in all
setup repair, sizing only                  92 cells resized (25 up, 67 to a faster
                                           threshold voltage): +0.069 ps
hold repair, 5 ps margin                   40 endpoints, 38 hold cells: +5.0 ps
before the reroute                         setup +0.1 ps at SS, hold +5.0 ps at FF
=========================================  ==========================================

The figures before the reroute time the changed nets on their global
routes; only the extraction after the reroute measures the round.

1. ``'ECO_MODES=func shift'``, ``ROUTE_THREADS=8``, beside the sign-off of
   section 6: the kernel's out-of-memory killer stopped the detailed route
   10% into its first pass at 28 GB, while the sign-off command ran.
2. The same at ``ROUTE_THREADS=6``, alone with the sign-off's own checks:
   stopped by hand 10% into the first pass (5 min 53 s for those 10%), to
   start again at 10 threads.
3. The same at ``ROUTE_THREADS=10``: the detailed route, which sweeps the
   whole die in its first pass though few nets lack wires, reached 60%
   with 4,161 violations after 19 minutes (33.2 GB), when it stopped with
   ``[ERROR DRT-1231] Pin u_bank_1.pin\[792\]$_SDFFE_PN0P_/SI does not
   have access point``, on a scan chain net that the repair had not
   touched. The retry path after DRT-1231 ran for the first time and
   stopped at once with ``invalid command name "NULL"``: it stripped the
   backslashes from the name that the router printed, but the database's
   names keep them. Looked up on ``6_route.odb``, the name as printed
   finds the cell and the stripped one does not. Fixed at ``239038a``,
   which takes every pin named, by the database's own name.
4. ``ECO_MODES=func``, ``ROUTE_THREADS=10``, at ``239038a``: started at
   15:54, func only, so that one round could end within this work; the
   shift round waits. The repair gave the figures above, and the round
   added 160 cells and took the wires off 594 nets. The detailed route
   met DRT-1231 on the same pin 22 minutes into its first pass, and the
   retry path ran: ``route attempt 1: u_bank_1.pin\[792\]$_SDFFE_PN0P_/SI
   has no access point; _001460_ routed again`` (``reports/eco_func.txt``),
   then the global route of the nets without wires and a second detailed
   route from 16:37. That route carried the first one's violations into
   its first pass and grew them to 9,548 at 70% after 28 minutes (34.0
   GB), so the round costs nearly a full route. It was stopped there at
   17:16 to end this work: the round has no figures after its reroute and
   no sign-off, and ``build/flow13e`` has no ``eco.hash``, so ``make eco``
   runs it again from the routed database.

Why a round that changes 594 nets leaves thousands of violations in the
first pass of the detailed route was not read. The next round should be
judged on that count before its time is spent.

9. ECO rounds with one detailed route
=====================================

Four causes were read in the rounds after section 8, each on
``build/flow13e`` (run 13's routed database, 10 threads), and each fixed
in ``flow/eco.tcl`` or ``flow/parasitics.tcl`` before the next round.

1. **A full global route at the start.** The round ran ``global_route``
   over every net before the repair, so every net had new guides. It now
   starts the global router in incremental mode from the guides that the
   routed database keeps (``global_route -start_incremental``) and ends it
   after the wires of the changed nets are taken off
   (``-end_incremental``): the report line ``nets routed again, with
   guides`` then counted the 594 changed nets only. The first pass of
   the detailed route still had 1,134 violations at 20% (the round of
   section 8: 1,263), so this was not the cause of the violations.
2. **Every net's guides in the detailed route.** The routed database
   keeps the guides of all 77,661 routed nets (1,003,819 guides, read on
   ``6_route.odb``). The router assigns tracks along every guide and adds
   those wires to every net (track assignment: 440,201 vertical and
   352,333 horizontal wires, as for a route from scratch), beside the
   wires that a kept net already has. Nets that keep their wires now lose
   their guides before the detailed route: track assignment then took
   6,662 and 5,475 wires of the changed nets in 10 s. The first pass
   still read 1,435 violations at 20% and took 4 min 2 s for its first
   10%, as before: the router checks every part of the die in its first
   pass however few nets it routes, so a round's detailed route costs a
   first pass of about 40 minutes at this size.
3. **One detailed route for each mode.** A shift round after a func round
   would pay that first pass twice. ``FLOW_ECO_ROUTE=0`` (set by ``make
   eco`` for every mode but the last of ``ECO_MODES``) writes the changed
   nets without wires and with their new guides, and the last mode's round
   routes every round's changes at once.
4. **Extraction in the routing session.** The first round with one route
   (func, then shift) reached 1,241,574 violations at 20% of the first
   pass and 1,738,667 at 30%, when it was stopped. The func round's
   database, routed alone without a repair (a scratch script of the same
   steps), read 1,712 at 20%, so the shift session caused them: its input
   had no SPEF yet, so ``routed_parasitics`` extracted it in the session,
   and extraction orders every net's wires again in the database that it
   reads. On ``6_route.odb`` all 77,661 routed nets changed their encoding
   by one ``extract_parasitics`` (``_000000_``: 43 wire items before, 8
   after). The ECO round now extracts its databases in a process of its
   own (``flow/extract.tcl``, called by ``eco.tcl``); on ``6_route.odb``
   the session's wires then stayed unchanged (0 nets changed) and the
   SPEF had the same size, 173,320,275 bytes. The first version of this
   fix (abf0358) changed ``flow/parasitics.tcl``, which the stages from
   global placement on hash, so ``make eco`` ran global placement again
   (it gave the same ``4_global.odb``) and was stopped in placement; the
   fix moved into ``eco.tcl`` (60e2bf3) and the stages' records were put
   back from run 13's folder.

The func round of these attempts also sizes clock gates for clock slew
(commit 846348e): gates whose register pins exceed 70 ps at SS take the
smallest larger gate that brings them under it. Its report:

==============================================  ====================  ================
Clock gate                                      Gate                  Pins at SS (ps)
==============================================  ====================  ================
``u_miss.gen_entry[15].u_gate.u_cell``          ICGx4 -> ICGx6p67DC   90.0 -> 65.9
``u_miss.gen_entry[27].u_gate.u_cell``          ICGx4 -> ICGx5p33DC   81.9 -> 65.3
``u_miss.gen_entry[7].u_gate.u_cell_clone2``    ICGx4 -> ICGx5        80.6 -> 68.0
``u_miss.gen_entry[14].u_gate.u_cell``          ICGx4 -> ICGx5        76.5 -> 65.8
``u_miss.gen_entry[11].u_gate.u_cell``          ICGx4 -> ICGx5        75.6 -> 64.7
``u_miss.gen_entry[16].u_gate.u_cell_clone4``   ICGx4 -> ICGx5        73.5 -> 61.9
``u_miss.gen_entry[1].u_gate.u_cell``           ICGx4 -> ICGx5        72.5 -> 61.3
``u_miss.gen_entry[12].u_gate.u_cell``          ICGx4 -> ICGx5        70.2 -> 59.5
==============================================  ====================  ================

The shift round's hold repair before the reroute: -29.5 ps at SS and
-48.1 ps at FF before, +15.6 and +5.1 ps after, with 80 delay cells
(``reports/eco_shift.txt``).

With these fixes (commits 846348e to bcaf8af) two more rounds ran, both
``'ECO_MODES=func shift'`` at ``ROUTE_THREADS=10``:

5. **At 60e2bf3** (child-process extraction, no neighbour nets): the
   repair gave the figures above; the detailed route of the 756 nets
   without wires read 1,760 violations at 20% of its first pass, as the
   func round's database alone did, and stopped about 55% into that pass
   with DRT-1231 on ``u_bank_1.pin\[792\]$_SDFFE_PN0P_/SI`` once more. Its
   retry then stopped with ``route attempt 1: _001460_ has no guides
   after the global route``: with its guides cleared, the net was not
   taken again by the incremental global router for a pin taken off and
   put back.
6. **At bcaf8af** (nets beside changed cells routed again, guides kept
   aside for the retry): 4,767 nets on cells within a row and 20 sites of
   the cells that the two rounds added, moved or resized lost their
   wires, so the route
   took 5,523 nets (129,478 guides; track assignment 54,665 and 43,795
   wires). Its first pass read 7,273 violations at 20%, 18,704 at 50% and
   23,201 at 60% (31 min), more than a route from scratch (4,819 at 20%
   and 11,792 at 50%, section 5), since the nets are routed around the
   kept wires. DRT-1231 came on the same pin at the same point. The
   retry now ran: ``route attempt 1: u_bank_1.pin\[792\]$_SDFFE_PN0P_/SI
   has no access point; _001460_ routed again`` with the net's guides put
   back, and a second detailed route started. It was stopped at 22:23,
   in that route's pin access, since with 23,201 violations carried into
   it the round could not end and be signed off within this work.

The pin of DRT-1231 sits at (11.394, 114.480) um, in the west end of the
bank field; no cell within 2 um of it and one row of it was added, moved
or resized by any round (read on the func round's database), and its net
``_001460_`` (4 pins, a scan path) kept its wires. The error is therefore
not caused by a change beside the pin. A scratch detailed route of run
13's routed database with no repair at all (one net, ``_000000_``, taken
off its wires; every other net's guides cleared; 10 threads) met it too,
on the same pin, after 50% of its first pass, which had read 56
violations at 20% and 116 at 50%. So DRT-1231 comes with any detailed
route on this routed database, while the full route of section 5 did not
meet it, and the kept wires alone give about a hundred violations in a
first pass; the repair's changes give the rest (1,760 at 20%). Why the
router finds no access point on that pin was not read. A second scratch
route, with ``_001460_`` (the pin's net) taken off its wires from the
start and its guides kept, passed that point: its first pass ended after
about 37 minutes with 198 violations and no DRT-1231 (its later passes
were not waited for). Taking that net off its wires before the first
detailed route should therefore spare a round its second first pass; the
ECO round does not do so yet.

State after these rounds: the ECO round repairs setup, hold in func and
shift, slew, capacitance and clock slew before its reroute (figures in
the tables above), but no round has yet ended its detailed route, so the
round has no figures on extracted wires and no sign-off; run 13's
sign-off of section 6 is the latest. The neighbour nets were taken out of
the round again, since they raised the first pass's violations fourfold
and did not prevent DRT-1231; the retry with the net's guides put back
stays. A round therefore costs two first passes (about 40 minutes each)
while DRT-1231 comes, and the second carries the first one's violations;
whether it then converges has not been seen. The next round should be
judged on the first pass's violation count at 20% (1,760 without the
neighbour nets).


10. ECO round with the scan pin's net taken off first
=====================================================

At 323553c the round takes the wires off the net of
``u_bank_1.pin\[792\]$_SDFFE_PN0P_/SI`` (``_001460_``) before its
detailed route and keeps that net's guides. ``make eco FLOW=build/flow13e
'ECO_MODES=func shift' ROUTE_THREADS=10`` started at 00:10 from run 13's
routed database. The func and shift repairs gave the figures of section 9
again, to the picosecond, and 757 nets were routed with guides. The passes
of its detailed routes are listed below (``eco_shift.log``; route 2 ran
beside the clean rebuild of section 11 and its first pass was slower).

=======  ====  ================  =========  ==============================================
Route    Pass  Violations after  Time       Note
=======  ====  ================  =========  ==============================================
1        0     9,204             38 min 54  no DRT-1231 on the scan pin
1        1     766               42 min 33
1        2     stopped at 60%    4 min 43   DRT-1231 on
                                            ``u_bank_2.pin\[703\]$_SDFFE_PN0P_/D``
2        0     9,824             45 min 47  retry with ``_016749_`` off its wires
2        1     1,390             45 min 45
2        2     1,129             9 min 00
2        3     917               6 min 59
2        4     881               6 min 02   stopped in pass 5 at 04:00
=======  ====  ================  =========  ==============================================

The second DRT-1231 came on ``_016749_``, a two-pin net from
``_093635_`` (AND2x2) to the D pin of a bank register, which no round
changed. In the router's source (``FlexDRWorker::initNet_term_helper``) a
worker keeps only the access points of a pin that lie inside its own route
box and stops with DRT-1231 when none is left, so a pin that a kept net
reaches inside a worker's box while all of its access points lie outside
meets it. Which pin does so depends on where the pass cuts the die into
boxes, so the pin moves from pass to pass, and a first pass over the whole
die comes again with every retry.

The violations after pass 4 by the nets involved (``eco_drc.rpt-4.rpt``):

==============================================  ==========
Nets                                            Violations
==============================================  ==========
two signal nets                                 312
a rail (VDD or VSS) and a cclk tree net         328
one signal net                                  70
a signal net and a trunk net                    68
a rail and a signal net                         47
others                                          56
==============================================  ==========

The 328 between a rail and a cclk tree net, all Metal Spacing (112 on M1,
216 on M2), stayed at 328 in each of passes 1 to 4, while the rest fell from 1,062 to 553. The 198 violations
of the scratch route of the unchanged database in section 9 were all Metal
Spacing on M1 (58) and M2 (140), as these are; their nets were not read.
One was read on ``6_route.odb``:
at (10.278, 81.279) um the marker spans the gap between the VDD rail and
the M1 shape of pin A of ``cclk_root_level1_320`` (BUFx16f, MX), which is
0.018 um from the rail by the cell's own drawing. The trunk rule of
``flow/route_setup.tcl`` doubles the spacing of these 50 nets on every
layer, so the router holds that pin to 0.036 um from the rail. Why it
does so on the database read back and not in run 13's own route was
inferred, not read in its source: the kept via on the pin is taken as part
of the net's route. The route of run 13 itself ended with 0 violations
and DRC passed on the same shapes, so these markers come only with the
routed database read back.

The round was stopped at 04:00 in the fifth pass of its second route,
since the 328 would not clear and a route of 64 passes would not end
within this work, and the machine was given to the clean rebuild of
section 11. For the next round, ``flow/eco.tcl`` drops the trunk rule on
the nets that keep their wires (rerouted trunk nets keep it) and takes
both DRT-1231 nets off their wires before the route. Neither change has
run yet.

11. Rebuild from a clean checkout
=================================

A clone of commit 323553c with an empty build folder ran ``make grepair
THREADS=8`` from 00:10 to 01:49, beside the ECO round of section 10. Every
stage from synthesis to the repair on global routes gave run 13's results
again, as compared below with ``cmp`` against run 13's folder.

==========================================================  =========
File                                                        Result
==========================================================  =========
``1_synth.v``                                               identical
``reports/synth_stat.txt``, ``scan_chains.txt``,
``floorplan.txt``                                           identical
``reports/timing_*`` and ``paths_*`` of global placement,
placement and the clock tree, each mode                     identical
``reports/route_congestion.rpt``                            identical
``grepair.log``, run times left out                         identical
==========================================================  =========

The databases themselves differ in their bytes from the first kilobytes on,
so they were not compared. The stage times of the rebuild were synthesis
3 min 36 s, scan to the power grid 3 min 30 s, global placement with its
timing 15 min 16 s, placement 15 min 18 s, the clock tree 25 min 11 s and
the repair on global routes 36 min 44 s. ``make route THREADS=8
ROUTE_THREADS=10`` on the rebuild started at 04:01, after the ECO round was
stopped. It does not repeat run 13's route exactly. Its global route and
pin access logged the same lines, but the second round of track assignment
laid 63,956 vertical and 74,683 horizontal wires where run 13's laid 63,958
and 74,685, and the first pass then read 4,819 violations at 20%, as run
13's did, and 7,556, 11,790, 13,999 and 17,178 at 30% to 70% against run
13's 7,558, 11,792, 14,001 and 17,180; the pass ended with 32,489
violations against run 13's 32,494. The cause was not read. The
rebuild's routed figures will therefore differ a little from run 13's;
the route had not ended when this record was written.


12. ECO rounds with the trunk rule dropped and crossing nets rerouted
=====================================================================

Both rounds below ran ``make eco FLOW=build/flow13e 'ECO_MODES=func shift'
ROUTE_THREADS=10`` from run 13's routed database. The func and shift
repairs gave the figures of section 9 again, to the picosecond
(``reports/eco_func.txt``, ``reports/eco_shift.txt``), and both nets of the
two DRT-1231 pins of section 10 were taken off their wires before the
route.

**At 8897100** (started 05:44): the trunk rule was dropped on the 50 trunk
nets that keep their wires, and 758 nets were routed with guides. No
DRT-1231 came. The passes (``eco_shift.log``; the reports of each pass
were kept aside):

====  ================  =========  ==========================================
Pass  Violations after  Time       Note
====  ================  =========  ==========================================
0     8,228             32 min 43
1     480               31 min 56  no rail and cclk tree net marker (section
                                   10: 328 in every pass)
2     289               3 min 52
3     79                2 min 40
4     67                1 min 03
5     60                1 min 01
6     60                0 min 53
7     36                15 min 46  first stubborn-tiles pass
8     36                0 min 32
9     35                8 min 42
10    35                0 min 30   stopped in pass 11 at 07:53
====  ================  =========  ==========================================

Dropping the trunk rule on the kept trunk nets removed the 328 markers
between the rails and the cclk tree nets. The 35 violations left after
pass 9 were 30 on Metal2, 1 on Metal3 and 4 on Metal4, all but two
within x 250 to 300 um and y 88 to 128 um, the miss table's block where
the round resized 8 clock gates and added most of its cells. Four were
shorts between a kept net and a resized clock gate itself (``inst:`` in
the report: ``u_miss.gen_entry[27].u_gate.u_cell`` twice,
``u_miss.gen_entry[16].u_gate.u_cell_clone4`` and
``u_miss.gen_entry[15].u_gate.u_cell``), and most of the rest shorts
between a kept net and a net routed again beside those gates. The clock
gates have Metal2 in their drawing (read in the library's LEF: two
Metal2 shapes in ICGx4 and ICGx5, five in the DC sizes), and a resized
gate is wider and legalized anew, so its Metal2 can come under a kept
net's Metal2 wire; a kept net has no guides in the route, and the router
did not move it. The round was stopped there,
since the same 35 stood through two stubborn-tiles passes of 9 to 16
minutes each.

**At 8d568a7** (started 07:53), with two changes in ``flow/eco.tcl``:

1. Kept nets whose wires on Metal1 to Metal3 cross a pin or obstruction
   of a cell that a round of the stage added, moved or resized (on the
   same layer, or a Metal1 pin on Metal2), bloated by 40 nm, lose their
   wires before the route and keep their guides. The wire segments are
   read from each wire's encoding (``odb::dbWireDecoder``), since neither
   the Tcl nor the Python interface here has the wire shape iterator. The
   changed cells of the func round reach the shift round's route through
   ``6_eco.changed`` beside ``6_eco.odb``. On the round: 332 changed
   cells, 647 kept nets taken off their wires, 1,405 nets routed with
   guides (``reports/eco_shift.txt``). A trial on ``6_route.odb`` with 92
   of the earlier rounds' cells found 396 nets in 39 s, four of them nets
   of the 35 violations above.
2. A route that ends with violations runs again after the nets that its
   report names lose their wires and get their guides back, up to
   ``eco_route_attempts``; every route but the last ends after at most 10
   passes. This path did not run: the first route ended at 0.

====  ================  =========  ==========================================
Pass  Violations after  Time       Note
====  ================  =========  ==========================================
0     17,481            29 min 45
1     1,851             27 min 54
2     1,040             5 min 37
3     178               3 min 36
4     53                1 min 20
5     33                0 min 34
6     33                0 min 18
7     3                 7 min 10   first stubborn-tiles pass
8     3                 0 min 11
9     0                 1 min 30
====  ================  =========  ==========================================

The detailed route took 1 h 18 min in all (peak 36.3 GB), the round from
07:53 to 09:33 (``make_eco.out``: ``route attempt 1: 0 violations after at
most 10 passes``). The shift session's timing after the reroute, on the
extracted wires: hold +14.6 ps at SS and +0.8 ps at FF, against +15.6 and
+5.1 ps on global routes before it. The func figures after the reroute
come from the sign-off below, which the round does not time.

Sign-off of the round's database
--------------------------------

``make signoff FLOW=build/flow13e 'ECO_MODES=func shift' THREADS=8
ROUTE_THREADS=10 SIGNOFF_FLAGS=--record`` at 8d568a7 (from 09:34, the
stages up to the ECO round unchanged) gave **SIGNOFF FAIL**: 25 groups
pass, slack and electrical fail and clocks is open. Against run 13's
sign-off without the round (section 6, 52b1650):

====================================  ==================================  ==================================
Check                                 Run 13 (52b1650)                    Run 13 with the ECO round (8d568a7)
====================================  ==================================  ==================================
setup, SS, func and capture           -80.5 ps, 122 endpoints, 1.85 ns    -47.3 ps, 19 endpoints, 0.347 ns
hold, func and capture, FF            -6.3 ps, 7 endpoints                pass
hold, shift                           -48.2 ps FF, -39.2 TT, -29.7 SS     pass
``ltx_`` output hold, shift, FF       -9.5 ps, 20 endpoints               pass
worst hold slack, all modes           -48.2 ps                            +0.7 ps
clock slew, TT                        70.7 ps, 13 pins                    102.8 ps, 13 pins
signal slew, SS / TT / FF             83 / 76 / 77 pins, 0.379 ns         40 / 35 / 32 pins, 0.520 ns
capacitance                           1 pin, 23.51 fF against 23.04       pass
DRC, LVS, routing, IR                 pass, 2.86%                         pass
power on the bench workload           186.3 mW                            186.3 mW
cell area                             11,451.8 um2                        11,476.9 um2
cells, SLVT share                     73,927, 4.26%                       74,167, 4.40%
====================================  ==================================  ==================================

The own checks of the same ``make signoff``: starting utilization 47.97%
(pass), SLVT share 4.40% of 74,167 cells (pass), and the clock report:

=====  ========  =================  =================  =================
Clock  Mode      Slow skew / ins.   Typical            Fast
=====  ========  =================  =================  =================
cclk   func      136.3 / 382.2 ps   107.7 / 310.9 ps   95.8 / 275.8 ps
lclk   func      34.8 / 174.9 ps    28.6 / 132.8 ps    25.4 / 110.7 ps
pclk   func      13.6 / 115.5 ps    13.0 / 85.0 ps     13.0 / 69.4 ps
tclk   shift     151.2 / 420.8 ps   107.7 / 326.2 ps   101.2 / 286.5 ps
tclk   capture   280.7 / 420.8 ps   206.7 / 310.9 ps   190.5 / 275.8 ps
=====  ========  =================  =================  =================

The round closes hold in every mode, the ``ltx_`` output hold and the
capacitance miss, and cuts the setup misses from 122 endpoints to 19. Its
own reroute makes three things worse, read on the signed-off database:

1. **Setup.** The worst path, ``u_miss.s4_handle[44]`` to
   ``queue_write_reference[1]`` (-47.3 ps), runs through ``wire31437``, a
   BUFx2 that the round's slew repair added, driving 30.1 fF at 0.150 ns
   of slew into an OR5x1 of 162.5 ps. The repair judged the changed nets
   on their global routes and ended at +0.1 ps; their detailed routes
   came out longer.
2. **Signal slew.** 27 of the 40 pins at SS are scan enable pins of
   miss-table clock gates on one net, ``net31359`` (49 loads, 58.3 fF of
   wire, 0.520 ns at its far pins). The round's slew repair put a BUFx16f
   (``wire31383``) beside the net's old BUFx16f driver, so the whole net
   was new and routed again across the miss table's block; the old net
   read at most 0.379 ns. Read from the wires' encoding, the old net had
   242 um of wire (52 on M2, 107 on M3, 70 on M4), the new one 276 um
   (66 on M2, 75 on M3, 60 on M4, 75 on M5 to M7).
3. **Clock slew.** The worst pins are those of
   ``u_miss.gen_entry[16].entry_clk_clone4`` (15 registers, 18.6 fF of
   wire, 113.0 ps at SS, 102.8 ps at TT), the leaf net of a clock gate
   that the round sized from ICGx4 to ICGx5 for clock slew (73.5 to 61.9
   ps at SS on the old wires); with the gate's new pins the net was routed
   again. Its old wires ran 78 of their 90 um on M6 and M7, the new ones
   59 of 93 um on M2 and M3 and 22 on M4, though the clock nets' layers
   are M4 to M7 in the global route (``flow/config.tcl``). Why the
   round's route put this clock net on the lower layers was not read.

All three come from nets that the round lays anew inside the miss table's
block (x 240 to 300 um, y 80 to 140 um), where the route detours. For the
next round: judge the round's changed nets on a trial detailed route of
that block, or give the repair a slew and setup margin there; split the
scan enable net among several drivers instead of a repeater at its root;
and keep a rerouted clock net on the clock layers. None of these has
run.


13. ECO round with resistance-aware layers
==========================================

The repair on global routes runs the global router with
``-resistance_aware`` (``flow/grepair.tcl``), so that long nets take the
upper layers; the ECO round's incremental global route did not, and the
nets that it routed again went to the lower layers (section 12). At
bd06d62 both of the round's ``global_route`` calls carry the flag (the
Tcl procedure sets the flag before it starts or ends the incremental
mode, as read in ``info body global_route``). ``make eco FLOW=build/flow13f
'ECO_MODES=func shift' ROUTE_THREADS=10`` started at 10:58 in a copy of
run 13's folder up to its route, so that the signed-off database of
section 12 in ``build/flow13e`` stays. Its func repair gave section 9's
figures again (setup +0.1 ps at SS, hold +5.0 ps at FF before the
reroute). The new guides of three nets of section 12, read on the func
round's ``6_eco.odb`` (summed extent of the guides per layer, in um)
against those of 8d568a7's routed database:

==============================================  ================================  ================================
Net                                             8d568a7                           bd06d62, func round
==============================================  ================================  ================================
``u_miss.gen_entry[16].entry_clk_clone4``       M2 56, M3 46, M4 12, M5 9         M2 9, M3 9, M4 9, M5 14, M6 62,
(clock leaf net)                                                                  M7 48
``net31359`` (scan enable, 49 loads)            M2 147, M3 93, M4 63, M5 75,      M2 211, M3 190, M4 97, M5 104,
                                                M6 22, M7 3                       M6 42, M7 19
``net31437`` (on the worst setup path)          M2 7, M3 9, M4 5, M5 18, M6 19,   M2 1 to M5 1, M6 7, M7 38
                                                M7 23
==============================================  ================================  ================================

The clock leaf net and the setup path's net now have their guides on M6
and M7; the scan enable net has guides on every layer, more than before.
The round had not ended when this record was written; it has no figures
after its reroute and no sign-off, and the end of this work stops it.
