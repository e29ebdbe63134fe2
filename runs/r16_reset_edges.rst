.. ===========================================================================
.. r16_reset_edges.rst: run 16, grants and beats on the first reset edges
.. ===========================================================================

=====================================================
Run 16: grants and beats on the first reset edges
=====================================================

1. Causes and fixes
===================

``pac_reset_sync`` releases its domain two edges after the reset port rises.
``pac_link`` held its registered grant and the credit count at zero while the
synchronized lclk reset was low, so a grant sampled on the first or second
edge after ``lclk_rst_n`` rose was lost, and ``pac_export_pipe`` gated both
export stages with the synchronized cclk reset, which dropped the beats of
those two edges. Grants now pass two registers without reset and are counted
once the synchronized reset ends, and the export stages take every beat,
with the reset masking only ``exp_out_valid``.

In ``pac_link`` the epoch steps on ``core_reset`` as seen in lclk, while
``send`` was held only by ``crossing_reset``, and the two bits cross in
separate flip-flops. Either may be seen first, so a request waiting at the
reset could leave with the new epoch. ``send`` now also waits for
``core_reset``, which is held until the cclk half is clearing.

The sign-off modes hold ``scan_en`` by case analysis, so its edges were not
timed. ``constraints/scan_enable.sdc`` and ``scripts/scan_enable.tcl``
(``make scan_enable``) bound its fall at every SE and test-enable pin to five
periods of the pin's clock and its rise to one tclk period.

2. Tests
========

Each test was run on the RTL before the fix and on the fixed RTL.

=====================================  ===========================================  ==========
Test                                   Before the fix                               After
=====================================  ===========================================  ==========
bench ``test=link_reset``, grant at    credit of edges 1 and 2 lost, no request     pass
edge 1 to 6 after the release          in 800 cycles
bench ``test=core_reset`` and the      beats of edges 1 and 2 lost (36 of 38        pass
export checker of every run            beats of a 16-cycle reset passed)
``make link_epoch``, 6,400 trials      356 trials fail, the waiting request         pass
                                       leaves with epoch 01
``make scan_enable``, bound 100 ps     \-                                           fails, as
                                                                                    intended
=====================================  ===========================================  ==========

The twelve bench runs pass on the fixed RTL in 12.96 s together, and on the
reference model, which takes the same two changes. In ``make link_epoch`` a
100 ps transport delay on ``crossing_reset`` ahead of its synchronizer,
with a grant one lclk cycle after the reset edge, fails at phases up to
35 ps on the earlier RTL; 300 and 600 ps widen the window. The 1-cycle
reset trials, shorter than the interface allows, also fail on the earlier
RTL when the pulse is not sampled in lclk.

3. Flow to the detailed route
=============================

Run 16 is the fixed RTL built from an empty build folder with
``THREADS=8`` and ``ROUTE_THREADS=10``: ``make grepair`` at ``043f8b1``
from synthesis to the clock tree, and ``make route`` at the same commit,
whose stages to the clock tree read "inputs unchanged", for the repair on
global routes and the detailed route.

=========================================  ==========================================
Stage                                      Figures
=========================================  ==========================================
synthesis                                  61,893 cells (run 15: 61,758)
clock tree                                 func -5.3 ps at SS (-0.044 ns total),
                                           hold +10.0 ps at FF; 2,604 hold buffers
first global route                         overflow 67 (7 horizontal, 4 vertical
                                           edges at most), 1,563,098 um
repair on global routes, before            setup -188.3 ps, hold -20.0 ps
slew repair                                606 buffers in 339 nets
setup repair                               -147.5 to -71.6 ps, 1,029 to 932
                                           endpoints; 1,410 cells resized (1,153
                                           of them threshold voltage), 84 buffers,
                                           13 copies
hold repair                                -22.3 to -9.3 ps, stopped on
                                           ``u_miss.s4_row[32]`` (SI)
detailed route                             0 violations after 8 passes (21,953,
                                           5,890, 5,409, 158, 6, 1, 1, 0), 1 h 14
                                           min, 34.2 GB at peak; 0 antenna
                                           violations
=========================================  ==========================================

The repair on global routes took 1 h 54 min and the route stage 1 h 18 min.

4. Swaps and finish without the ECO round
=========================================

``make finish ECO_MODES= THREADS=8`` at ``043f8b1`` took the routed
database through the swap stage and finish with no ECO round (6_eco is then
a copy of 6_route). The swap stage's reports (``reports/swap_*.txt``):

=============================  =====================  =====================
Figure                         Before the swaps       After the swaps
=============================  =====================  =====================
func setup SS                  -88.8 ps               -48.1 ps
func hold FF                   -12.8 ps               -3.4 ps
shift hold FF                  -107.5 ps              -100.8 ps
capture setup SS / hold FF     \-                     -48.1 / -3.4 ps
cells to SL / slower           \-                     5,171 / 177
SL share                       \-                     11.75%
=============================  =====================  =====================

The setup swaps stopped with 265 endpoints within their 15 ps margin and no
cell left to swap (47 held by the hold guard). The shift hold misses are
on the transmit-pointer synchronizers of the response RF
(``u_link.rsp_write_gray`` to ``u_link.u_rsp_write_sync.stage1``), which
only buffers repair; that is the ECO round's shift session.

The first swap session found no SPEF of 6_eco, since no ECO round had
written one, and extracted it inside the session, which orders every
net's wires again and drops the router's patches in the database that the
stage then writes. Written as DEF, the routed database's nets hold 170,209
patch rectangles and 2,125,474 ``NEW`` segments, the final database's 0
and 121,022. ``216e3a9`` has the swap stage write that SPEF with
``flow/extract.tcl`` in a process of its own, as the ECO round does.

5. An ECO round on the routed database, stopped
===============================================

``make signoff FLOW=build/flow16e`` at ``043f8b1``, in a folder holding
copies of the stages to the route, ran the default ECO round
(``ECO_MODES=func shift``). Its func session resized 5 miss-table clock
gates for clock slew (up to 76.2 ps to 65.4 ps at SS) and read -54.8 ps of
setup at SS and +1.4 ps of hold at FF after repair, with 176 cells added
and 3,547 nets changed. The shift session's detailed route met DRT-1231 on
``u_bank_0.u_data_2.write_data[19]`` (D) 10% into its first pass, and the
process was then ended by the kernel's out-of-memory killer at 31 GB,
while the sign-off of section 6, the own checks and run 17's repair on
global routes, just started, ran beside it. The round was not run again: run 17
(section 9) takes the machine's memory for its own route, and an ECO round
needs about 36 GB to itself.

6. Sign-off of the database without the router's patches
========================================================

``signoff run signoff/berwick_pac.toml -D flow=build/flow --record --out
build/signoff/full`` at ``043f8b1``, on the database of section 4 as
``make finish ECO_MODES=`` left it, gave **SIGNOFF FAIL**: 22 groups
passed; routing, drc, lvs, slack and clocks failed and electrical was open.
Routing and drc failed on corner spacing and V1 enclosure where the
router's patches were missing (router checker: 1,153 corner-spacing
markers on M2 and 6,973 on M3, among others), lvs on 12 wires of the
database that the GDS lacked, and clocks only on the clock-slew pending
row, under which nothing failed. The ``runs/signoff.csv`` that ``--record``
wrote was not kept. Its slack and electrical figures equal those of
section 7.

7. Sign-off with the router's patches
=====================================

The swap stage and finish were run again at ``216e3a9`` in a folder of
their own, ``build/flow16s``, holding copies of run 16's stages to the
route and its pass-through ECO stage (``make finish FLOW=build/flow16s
ECO_MODES= THREADS=8``); the swaps gave the figures of section 4 again.
``signoff run signoff/berwick_pac.toml -D flow=build/flow16s --out
build/signoff/full16s`` then read:

==========================  ==================================================
Group                       Result
==========================  ==================================================
drc, lvs, routing           pass
equiv, rtl, gatesim, bench  pass
slack                       fail: setup -44.1 ps at SS in func and capture (40
                            endpoints, ``u_miss.s4_vertex[0]`` to
                            ``u_miss.s4_handle[17]``); ``attr_data`` output
                            setup -28.5 ps (2); func hold -1.7 ps at FF (1,
                            ``u_miss.s4_row[32]`` SI); shift hold -73.0,
                            -87.0 and -100.8 ps at SS, TT and FF (11 to 15,
                            ``u_link.rsp_write_gray`` to
                            ``u_link.u_rsp_write_sync.stage1``); ``ltx_``
                            output hold in shift -16.9 ps at FF (41)
electrical                  open: signal slew 18 pins at SS (9 at TT, 7 at
                            FF), worst 0.534 ns at ``place22216/A``; all on
                            data nets
clocks                      fail only on the clock-slew pending row, under
                            which nothing failed (removed at this commit)
record                      fail against run 13's figures of 8d568a7:
                            excepted endpoints 22,964 (23,148), hold slack,
                            wire length 1,371,500 um (1,306,800)
others                      pass: 25 groups in all
==========================  ==================================================

The verdict is **SIGNOFF FAIL**: 25 groups passed; slack, clocks and
record failed; electrical was open. The sign-off command took about 30
minutes; its figures line gives 61,870 cells at synthesis, 187.28 mW on
the bench workload and -44.1 ps and -100.8 ps as setup and hold slack.

``runs/r16_final.png`` is this database's final DEF with fill, drawn by
``flow/layout_image.py``, and ``runs/r16_signoff_excerpt.txt`` holds the
group lines, failed items and verdict of this sign-off.

8. Own checks on the routed wires
=================================

``make -k own_checks ECO_MODES=`` on the database of section 6 and ``make
-k scan_enable clock_report vt_share FLOW=build/flow16s`` on that of
section 7 gave the same figures where both ran. ``make scan_enable``
(``constraints/scan_enable.sdc``) reads 13,788 SE pins and 633 test-enable
pins of 637 clock gates (the four controller gates tie theirs low) on the
extracted wires, and passes at every corner:

=======  ======================  ======================  ======================
Corner   cclk fall (4,715 ps)    lclk fall (5,000 ps)    cclk rise (10,000 ps)
=======  ======================  ======================  ======================
slow     2,783.0 ps              2,532.0 ps              4,464.4 ps
typical  2,312.4 ps              2,059.8 ps              3,923.2 ps
fast     2,035.3 ps              1,786.8 ps              3,626.9 ps
=======  ======================  ======================  ======================

Utilization (47.98%), SLVT share (11.75% of 74,978 cells), the four-state
reset check (27,457 samples), scan shift (26 chains, 818 shift cycles),
the clock-controller simulations and ``make link_epoch`` pass on the
database of section 6. The clock report fails: cclk skew 192.6, 165.5 and
153.2 ps at slow, typical and fast against 80 ps, insertion 455.9 ps at
slow against 350 ps, tclk 192.6 ps of skew in shift and 317.2 ps in
capture (run 15: cclk 136.1 ps, 381.5 ps). The hand-off views of section
6's database were built and passed their checks (LEF 2,122 pins; model 64
arcs within 2 ps, worst 0.94 ps); those of section 7 were not built.

9. Clock-tree stage changes for the slew rows (083c766)
=======================================================

Sign-off's two open slew rows of run 15 are the scan enable pins of the
miss table's clock gates (signal slew) and the leaf nets of the miss
table's gate copies (clock slew). Both were read on run 16's clock-tree
database with placement estimates at SS (``5_cts``, flow's own timer), and
``083c766`` changes the clock-tree stage (``flow/cts.tcl``, section "Clock
trees" of ``flow/config.tcl``). The stage was run alone on a copy of run
16's placement (``openroad flow/cts.tcl`` at 4 threads, without the hold
sessions of the other modes that ``make cts`` adds), and read with the
same scripts:

==============================================  ==================  ==================
Figure (placement estimates, SS)                Run 16 (043f8b1)    083c766
==============================================  ==================  ==================
lclk controller gates' tie nets, slew           389.4, 373.9 ps     0.2 ps
worst scan enable net reaching a clock gate     217.0 ps            101.3 ps
scan enable nets split / buffers added          \-                  20 / 122
worst register clock pin behind a clock gate    68.9 ps             51.6 ps
clock gate copies sized up                      \-                  48 (x5, x5p33DC)
cclk skew / insertion (clock report, slow)      126.5 / 429.2 ps    126.5 / 426.4 ps
hold buffers of the stage (func)                2,604               2,611
setup after the stage's repair                  +0.076 ps           +0.076 ps
==============================================  ==================  ==================

The tie cells of the lclk controller's two clock gates stayed where
global placement put them when the stage moved the controller beside its
clock pin, about 227 um away; they now follow it. The scan enable nets are
split by place into groups of about 12 loads, each behind a BUFx6f at its
centre, before the stage's repair; the gate copies had joined their
originals' nets, one of them with 231 loads (1,137 ps). Gate copies whose
register pins read over 50 ps take the next larger clock gate until they
read under it. A first try that gave every miss-table copy ICGx6p67DC or
ICGx8DC by name read 42 to 43 and 36 to 38 ps at the same pins, but the
RAM hanging then came out differently, two tag RAMs 107 and 120 ps after
their target, and cclk skew read 169.4 ps at slow; so the sizing runs
after the tree and the RAMs' nets, and only where a leaf reads over its
bound. These are estimates: the routed figures are those of the run that
builds this stage, which had not been routed when this was written.

10. Run 17, started
===================

Run 17 is the same RTL with the clock-tree stage of ``083c766``: ``make
cts`` and then ``make route`` (``THREADS=8``, ``ROUTE_THREADS=10``) in a
build folder of its own, seeded with run 16's stages to the placement,
which read "inputs unchanged". Its clock-tree stage moved 4 tie cells,
split 20 scan enable nets with 122 buffers, sized 48 gate copies and put
in 2,611 hold buffers; it reads -5.2 ps of setup at SS (-0.044 ns total)
and +10.0 ps of hold at FF in func, as run 16 did. Its repair on global
routes ran from 20:49 to 21:55 (1 h 6 min): the first global route
overflowed on 16 gcell edges (run 16: 67); before repair setup read
-214.0 ps and hold -63.8 ps; slew repair put in 657 buffers in 365 nets,
setup repair took -124.5 ps to -0.3 ps (3 endpoints left, 651 cells
resized, 524 of them threshold voltage, 51 buffers, 8 copies) and hold
repair ended at +5.1 ps. Run 16 ended that stage at -71.6 and -9.3 ps.
Its first detailed route was ended with the session that ran it, 18
minutes in; it was started again from the saved repair at 23:37 (``make
signoff FLOW=build/flow17`` at ``ae0fda8``, every earlier stage "inputs
unchanged") and ended with 0 violations in eight passes (32,660 after the
first, then 6,542, 5,477, 215, 9, 1, 1 and 0), its detailed route taking
1 h 2 min at a peak of 34.2 GB.

11. Run 17's ECO round, stopped
===============================

The default round (``ECO_MODES=func shift``) followed at ``ae0fda8``.
From the extracted wires of the routed database:

=======  ==================================  ==================================
Session  Before repair (SS setup, FF hold)   After repair, before routing
=======  ==================================  ==================================
func     -80.6 ps, -13.2 ps                  -31.9 ps, +5.0 ps
shift    +7,126.5 ps, -54.5 ps               +7,126.5 ps, +5.1 ps
=======  ==================================  ==================================

The func session added 176 cells and changed 1,077 nets; shift added 80
and changed 160. The shift session then took 526 changed cells' nets and
793 kept nets across them off their wires and routed 2,023 nets with
their guides beside 76,756 nets that kept their wires with their guides
cleared. Attempts 1 and 2 stopped on DRT-1231 in their first passes
(``u_bank_3.pin[89]`` SE, then ``u_bank_3.pin[832]`` SI, nets that no
session changed); attempt 3 ran its ten passes from 31,003 violations to
8,619, and stood at 8,619 from the sixth pass to the tenth (4,522 shorts,
2,742 end-of-line keep-outs, 453 metal spacing and others, spread over
the core); attempt 4, with the 4,423 nets of those violations routed
again, stopped on DRT-1231 at ``u_bank_3.plru[116]`` SI in its third
pass; attempt 5, the last, stood at 38,182 violations half-way through its
first pass at 02:46, when it was stopped, 2 h 4 min after the route
ended at 00:42. A kept net has no guides and is not moved, so a violation between
two kept wires, or between a kept wire and a new one with no room, stays.
``71d234f`` changes the round's route to the first route's way: every
signal net loses its wires and keeps its guides, and the route runs to the
full count of passes; it has not been run.

12. Nets named as instances
===========================

The round's sessions each printed STA-1652 a thousand times (the
message's limit) on reading the SPEF: ``pin se_split27695:86 not found``
and the like. The clock-tree stage names the scan enable split buffers
and their nets with one prefix, and 94 nets came out with a buffer's name
(run 17's routed database). OpenSTA reads ``NAME:N`` as a pin of the
instance NAME when there is one, so those nets' own wires and their
coupling to neighbours were dropped: in the ECO round, the scan enable
split nets had partial wires in shift, where the flow's constraints leave
the scan enable free, and their neighbours lost the coupling. ``978a0bf``
renames such nets with a suffix in the finish stage, before the final
layout is written (94 renamed on run 17's routed database, 0 clashes
after), and ``scripts/one_corner.tcl`` refuses to time a routed database
with a clash: on run 17's ``6_route.odb`` the clock report then stops with
"94 nets bear an instance's name and would lose their extracted wires".
Run 16 had no split, so none of its figures are touched.

13. Run 17 without an ECO round: swaps, finish and sign-off
===========================================================

With the round stopped, the swap stage and finish ran on the routed
database with ``ECO_MODES=`` empty (``make finish FLOW=build/flow17
ECO_MODES= THREADS=8 ROUTE_THREADS=10``, files of ``71d234f``; the pass-
through ECO stage does not read ``flow/eco.tcl``). The finish stage renamed
94 nets (section 12).

=============================  =====================  =====================
Flow's own timer, extracted    Before swaps           After swaps
=============================  =====================  =====================
func setup, SS                 -80.6 ps               -23.9 ps (-0.105 ns)
func hold, FF                  -13.2 ps               -9.0 ps
shift hold, FF                 -54.8 ps               -47.9 ps
cells swapped                  \-                     2,477 to SL (setup),
                                                      138 slower (hold)
=============================  =====================  =====================

The shift hold misses are the first stages of the link's pointer and
control synchronizers, whose paths hold only an inverter and the flop
itself, so the swap stage finds no cell to make slower; their repair is
the ECO round's hold buffers.

``signoff run signoff/berwick_pac.toml -D flow=build/flow17 --out
build/signoff/full17`` gave **SIGNOFF FAIL**, 25 groups passing (drc,
lvs, routing, ir, parasitics, equiv, gatesim, rtl, bench, coverage,
mutants, crossings among them), slack, clocks and record failing and
electrical open (``runs/r17_signoff_excerpt.txt``):

==========================  ======================================  ======================
Item                        Run 17 without a round                  Run 16 without a round
==========================  ======================================  ======================
setup, SS                   -23.9 ps, 9 endpoints, ``u_miss``       -44.1 ps, 40 endpoints
                            ``s4_vertex`` to a row clock gate's
                            enable
hold, func, FF              -18.8 ps, 11 endpoints (``scan_in`` to  -1.7 ps
                            a bank flop's SI)
hold, func, TT              -0.4 ps, 2 endpoints                    passed
hold, shift, FF             -47.9 ps, 23 endpoints (link            -100.8 ps
                            synchronizers' first stages)
``ltx_`` output hold        passed                                  -16.9 ps
signal slew, SS             93 pins on 16 nets, 0.524 ns            18 pins, 0.534 ns
clock slew, TT              6 pins, 76.4 ps against 60 ps           passed
                            (``u_bank_3.pin`` registers)
port skew, cclk             65.2 ps at SS against 47.15 ps, 4 of    passed
                            3,514 port registers
                            (``u_bank_3.pin``)
record                      4 items against run 13's recorded       4 items
                            figures
==========================  ======================================  ======================

The 93 slew pins lie on 16 data nets driven by placement and repair
buffers (one BUFx16f net with 24 of its 26 loads over), none on a scan
enable net or a split buffer's net. The clock slew and port skew misses
are in bank 3's pin-array registers, whose gated leaves come last on the
cclk tree (section 14). So the split and the sizing of ``083c766`` ended
the scan enable nets' part of the slew rows, but run 17 reads worse than
run 16 on signal slew and on the clocks group; neither round of repair on
the extracted wires has run on either layout.

14. Run 17's own checks and views
=================================

``make -k own_checks FLOW=build/flow17`` and ``make handoff`` with
``make -k handoff_checks`` at ``71d234f``, on the database of section 13:
utilization (47.98% against 48.0% +/- 0.5), SLVT share (7.38% against
28%), four-state reset (27,457 samples), scan shift (26 chains, 818 shift
cycles), both OCC simulations, link_epoch (6,400 trials), the scan enable
check at every corner and the hand-off checks (LEF and nine Liberty
models) pass; the clock report fails. The scan enable check, on nets that
now read back whole:

=========  ==========================  ==========================  ==========================
Corner     cclk fall (bound 4,715 ps)  lclk fall (bound 5,000 ps)  rise (bound 10,000 ps)
=========  ==========================  ==========================  ==========================
slow       2,800.6 ps                  2,632.8 ps                  4,486.3 ps
typical    2,314.8 ps                  2,086.6 ps                  3,928.8 ps
fast       2,029.4 ps                  1,773.2 ps                  3,624.5 ps
=========  ==========================  ==========================  ==========================

The clock report reads cclk skew 207.4, 176.0 and 162.8 ps and insertion
471.7, 388.3 and 346.6 ps at slow, typical and fast (against 80 and 350
ps); tclk 207.4 ps of skew in shift and 332.1 ps in capture at slow; lclk
30.7 ps and 170.4 ps and pclk 17.3 ps and 112.2 ps meet both. Read pin by
pin at slow in func (extracted wires): the 23 RAMs are clocked from 264.3
to 380.7 ps, the 13,475 registers from 335.3 ps (1st percentile 345.7,
median 369.1, 99th percentile 467.7) to 471.7 ps, and of the 297
registers after 440 ps, 234 are the banks' pin-array registers
(``u_bank_N.pin``, 120 of them in bank 1). At the clock-tree stage
(placement estimates) the registers had spread from 340 to 429 ps. The
cclk skew is thus the RAMs' early hanging (up to 81 ps below the
registers' first percentile) plus a late tail of gated pin-array leaves
(about 100 ps above the median); the insertion bound is missed by the
bulk of the tree as well, whose median register is 19 ps over 350 ps.

``runs/r17_final.png`` is this database's final DEF with fill, drawn by
``flow/layout_image.py``.

15. Run 17's ECO round with the route from the guides (71d234f)
================================================================

The default round ran again at ``71d234f`` in a folder of its own,
``build/flow17e``, seeded with copies of run 17's stages to the route
(``make signoff FLOW=build/flow17e THREADS=8 ROUTE_THREADS=10``, every
earlier stage "inputs unchanged"), from 03:57. Its func and shift repair
gave the figures of section 11 again. The shift session then took 76,756
nets off their wires and routed all 78,779 from their guides: 0
violations after six passes (33,458, 6,547, 5,180, 295, 1, 0), 1 h 19 min
at a peak of 37.1 GB, in one attempt with no DRT-1231. Read on its own
extraction, the shift session ends at +18.1 ps of hold at SS and +3.9 ps
at FF. The stage ended at 05:28. Its swaps were stopped by the end of a
working session and ran again with ``make signoff FLOW=build/flow17e
THREADS=8 ROUTE_THREADS=10`` at ``0094a3e`` (every stage to the round
"inputs unchanged"), from 14:29 to 15:41 of the next session.

Swaps and finish. Read on the round's extraction, func setup at SS stood
at -83.1 ps before the swaps; 1,150 cells went to SL and it ended at
-11.5 ps (TNS -18.8 ps), with hold +25.5 ps at SS and +4.9 ps at FF; the
shift session moved 13 cells one flavour slower for hold (+4.9 ps at FF).
SL share 5.94%. The finish report gives the same figures.

Sign-off (``build/signoff/full17e``, excerpt
``runs/r17e_signoff_excerpt.txt``): **SIGNOFF FAIL**, 24 groups passing.

==========================  ===============================================
Group                       Result
==========================  ===============================================
slack                       FAIL: setup -11.5 ps at SS in func and capture,
                            5 endpoints (18.8 ps in all), the enables of the
                            miss table's row clock gate and its copies and
                            one ``s4_handle`` register; hold passes in every
                            mode and corner (worst +4.9 ps)
drc                         FAIL: one V1.S.2 marker (corner-to-corner
                            spacing of two V1 cuts) at (303.11, 90.89) um, on
                            the cclk leaf net below ``cclk_root_level1_438``;
                            the deck read 175 of the die's 875 windows
record                      FAIL: setup, excepted endpoints and wire length
                            differ from run 13's recorded figures
clocks                      OPEN: clock slew 77.1 ps at TT at 6 register pins;
                            cclk port skew 66.0 ps at SS (61.0 TT, 59.1 FF)
                            against 47.15 ps, 4 of 3,514 registers
electrical                  OPEN: signal slew at 4 pins at SS (2 at TT and
                            FF), worst 0.383 ns at ``place21134/A``
others                      pass, lvs, routing, ir, parasitics, equiv,
                            gatesim, rtl, bench, coverage, mutants and
                            crossings among them
==========================  ===============================================

The clock slew and port skew misses are one cause: the leaf buffer
``cclk_root_leaf_123`` stands at x = 47 um beside seven registers and
also drives six pin-array registers of banks 2 and 3 at x = 70 um, 23 um
away; their wire adds 22 to 25 ps and their slew reads 80.7 to 82.1 ps at
SS. The setup misses are on the enable of the row clock gate: it leaves
``place15608`` at x = 105 um, runs to ``place15604`` and ``place15602``
at x = 202 to 204 um and comes back to the gates at x = 148 to 184 um
(59 ps of wire at the last pin). The signal slew pins are far loads of two
long nets (``net21146``, a BUFx24 reaching 100 um; ``net32051``, a BUFx2
reaching 120 um) that the round's route made longer than the estimates
it repaired on.

Own checks at the same commit: utilization (47.98%), SLVT share (5.94%
of 75,045 cells), scan enable, four-state reset (27,457 samples), scan
shift (26 chains, 818 cycles), the OCC simulations and ``link_epoch``
(6,400 trials) pass; the clock report fails (cclk skew 203.4, 174.0 and
160.9 ps and insertion 467.8, 384.8 and 343.3 ps at slow, typical and
fast; tclk 203.4 ps skew and 491.7 ps insertion in shift at slow, 327.9
ps skew in capture). The scan enable's fall reaches the last cclk SE pin
at 2,830.9 ps at slow against 4,715 ps and the last lclk pin at 2,662.3
ps against 5,000 ps; the rise settles at 4,513.7 ps against 10,000 ps.
The hand-off views and their checks pass (LEF: 2,122 pins; model: 64
arcs of 48 ports within 2 ps, worst 1.02 ps at SS).

16. Last repairs beside the kept wires, stopped
===============================================

``flow/touch.tcl`` was written for the last misses of section 15 and run
as a stage between the round and the swaps on ``build/flow17e``. It moved
the six far registers to the leaf buffers ``cclk_root_leaf_124`` and
``cclk_root_leaf_178`` (read at SS: 80.7 to 82.1 ps before), fed the five
gate enables from a new BUFx6f on ``place15608``'s net, took
``cclk_root_level1_net_438`` off its wires to be routed again, and
repaired slew (31 buffers on 50 nets): 32 changed cells, 66 changed nets
and 208 kept nets over changed cells, 275 nets to route. Every other net
kept its wires. The first route attempt stopped on DRT-1231 at
``u_bank_3.pin[31]$_SDFFE_PN0P_/SI`` in its third pass; the second, with
that net routed again, went 6,156, 552, 421, 301, 280 and then stood at
277 to 280 violations to its 58th pass (Lef58EolKeepOut 95, shorts 91,
cut spacing 39, metal spacing 30, end-of-line spacing 21), between
rerouted nets and kept nets, which have no guides and are not moved. It
was stopped there, as the first round of section 11 was for the same
reason, and nothing after it ran. The script stays in the tree outside
the make flow; the layout signed off is that of section 15.

