.. ===========================================================================
.. r14_clean_rebuild.rst: run 14, make signoff from a clean checkout
.. ===========================================================================

=================================================
Run 14: make signoff from a clean checkout
=================================================

1. Setup
========

Run 14 is run 13's design (RTL ``b1dfa6a``) built by ``make signoff`` in a
clone of the repository whose build folder started empty, with the
default settings (``THREADS=8``, ``ROUTE_THREADS=10``). The clone was made
at ``323553c`` and ran synthesis to the repair on global routes from 00:10
to 01:49 on 2026-12-27 (run 13's record, section 11: every stage report
identical to run 13's). Its route was ended by the end of that work. The
clone was then brought to ``9210b2e``, whose changes since ``323553c`` touch
only the ECO stage (``flow/eco.tcl`` at ``8d568a7`` and ``bd06d62``), the
default of ``ECO_MODES`` (``func shift``) and documents, and ``make
signoff`` ran from 11:56. The stages up to the repair on global routes
read "inputs unchanged" (their hashes cover the content of every script,
source and setting that they read), so the build is the one that an empty
folder at ``9210b2e`` gives, in two sittings.

The ECO stage is the first to run with ``-resistance_aware`` in both of its
incremental global routes (run 13's record, section 13); run 13's signed-off
ECO round at ``8d568a7`` ran without it.

2. Detailed route
=================

The route stage ran from 11:56 to 14:47. Its first pass read 32,489
violations, as in the earlier start of the same route, and like that start
it departs from run 13's route by a few wires from the second round of
track assignment on (run 13's record, section 11). The passes (violations
at the end of each):

=====  ========  ========
Pass   Run 13    Run 14
=====  ========  ========
0      32,494    32,489
1      7,920     7,942
2      6,414     6,638
3      574       628
4      31        116
5      14        6
6      14        6
7      0         0
=====  ========  ========

The detailed route took 2 h 43 min 32 s at 10 threads (run 13: 2 h 31 min),
with a peak of 33.6 GB, and ended with 0 violations and 0 antenna pin
violations.

3. ECO round
============

The round's repairs start from run 14's own wires, so their figures differ a
little from run 13's (``reports/eco_func.txt``, ``reports/eco_shift.txt``;
run 13 from its record, section 9):

=================================================  ==========================  ==========================
Figure                                             Run 13, 8d568a7             Run 14, 9210b2e
=================================================  ==========================  ==========================
func before repair, setup SS / hold FF             -80.5 / -6.3 ps             -83.0 / -6.3 ps
func after repair, setup SS / hold FF              +0.1 / +5.0 ps              +0.1 / +5.1 ps
clock gates sized up for clock slew                8                           7
func cells added, nets changed                     160, 617                    158, 595
shift before repair, hold SS / FF                  -29.5 / -48.1 ps            -29.5 / -48.0 ps
shift after repair, hold SS / FF                   +15.6 / +5.1 ps             +15.3 / +5.0 ps
shift cells added                                  80                          78
changed cells, kept nets taken off their wires     332, 647                    322, 629
nets routed again with guides                      1,405                       1,361
=================================================  ==========================  ==========================

The round's detailed route of 1,361 nets went 18,818 -> 1,638 -> 985 -> 169
-> 49 -> 43 -> 43 -> 4 -> 4 -> 0 in ten passes, 1 h 15 min at 10 threads
with a peak of 36.0 GB (run 13 at 8d568a7: 17,481 to 0 in ten passes,
1 h 18 min), so its retry did not run. The round's own timing after the
route read shift hold -1.6 ps at FF; the stage has no repair after its
route.

4. Sign-off
===========

The sign-off command ran from 16:31 to 17:13 (``build/signoff/full`` of the
clean build). Its verdict is **SIGNOFF FAIL** with 25 groups passing;
slack fails on setup (pending) and on the ``ltx_`` output hold in shift,
which no pending row covers; record fails on setup against the figure of
8d568a7 in ``runs/signoff.csv``; electrical is open on signal slew and
clocks on clock slew. The groups that pass include drc, lvs, routing,
grid, ir, power, macros, placement, structure, equiv, gatesim, rtl,
bench, coverage, mutants, sdc, constrained, exceptions, corners,
parasitics and crossings.

==========================================  =================================  =================================
Figure                                      Run 13 + ECO, 8d568a7              Run 14, 9210b2e
==========================================  =================================  =================================
Setup SS, func and capture                  -47.3 ps, 19 endpoints, 0.347 ns   -154.8 ps, 58 endpoints, 2.72 ns
Setup TT / FF                               meet                               +101.4 / +149.9 ps
Hold, worst register endpoint               +0.7 ps                            +1.9 ps (func FF)
``ltx_`` output hold, shift FF              pass                               -3.8 ps, 9 of 1,163 endpoints,
                                                                               20.2 ps in all
Clock slew TT                               102.8 ps, 13 pins                  67.6 ps, 15 pins
Signal slew SS / TT / FF                    40 / 35 / 32 pins, 0.520 ns        120 / 108 / 107 pins, 0.887 ns
Capacitance                                 pass                               pass
DRC, LVS, routing, IR                       pass, 2.86% (20.0 mV)              pass, 2.86% (20.0 mV)
Power                                       186.3 mW                           186.3 mW (RAMs 155.0, clock 11.0)
Placed cells, utilization                   74,167, 50.5%                      74,163, 50.5%
Wire length                                 1,306,761 um                       1,307,818 um
==========================================  =================================  =================================

The worst setup path runs from ``u_miss.header_tag[1]`` to
``u_miss.header_known[24]`` (-154.8 ps) through ``wire31420``, a BUFx2
that the round's slew repair added, driving 23.5 fF, and a NOR2x1 that
drives 31.2 fF at 0.269 ns of slew (0.154 ns of delay). The worst slew
pins are again the scan enable pins of the miss table's clock gates on
``net31359`` (49 loads, driven by the repeater ``wire31383`` that the round
added beside the old driver): its wires grew to 358 um (M2 66, M3 104, M4
82, M5 60, M6 22, M7 22), against 276 um at 8d568a7 and 242 um before
any round, and its far pins read 0.887 ns. The clock leaf net of
section 12 of run 13's record, ``u_miss.gen_entry[16].entry_clk_clone4``,
now runs 73 of its 102 um on M6 and M7 (59 of 93 um on M2 and M3 at
8d568a7), so the clock slew miss fell from 102.8 to 67.6 ps. The wires
were read from the final database with ``odb::dbWireDecoder`` in a
session of its own. So the resistance-aware layers of the round's global
route (``bd06d62``) mend the clock net that they were meant for, and the
49-load scan enable net came out longer with them; at ``7727558`` the
round runs without them again. Section 6 shows that setup on run 14's
wires misses about as much without them.

5. Own checks and hand-off views
================================

``make -k own_checks`` ran next in the same ``make signoff``. The clock
report (``scripts/clock_report.tcl``, skew / insertion):

=====  ========  =================  =================  =================
Clock  Mode      Slow               Typical            Fast
=====  ========  =================  =================  =================
cclk   func      140.4 / 387.2 ps   112.2 / 315.9 ps   100.0 / 280.5 ps
lclk   func      34.9 / 175.1 ps    28.7 / 132.9 ps    25.5 / 110.8 ps
pclk   func      13.6 / 115.5 ps    13.0 / 85.0 ps     13.0 / 69.4 ps
tclk   shift     150.3 / 420.8 ps   112.2 / 331.2 ps   106.0 / 291.3 ps
tclk   capture   280.7 / 420.8 ps   211.7 / 315.9 ps   195.2 / 280.5 ps
=====  ========  =================  =================  =================

The clock report fails on cclk skew at every corner, cclk insertion at
slow and tclk, as at 8d568a7 (cclk 136.3 / 382.2 ps at slow there, and
134.8 / 379.4 ps in run 13 before any round). Where run 14's 4 ps of
skew and 5 ps of insertion over 8d568a7 come from was not read. Starting utilization passes at
47.97% and the SLVT share at 4.40% of 74,163 cells.
Reset (27,457 samples), scan shift (26 chains, 818 cycles) and both OCC
simulations pass. ``runs/r14_final.png`` is the layout of the final
database with fill, drawn by ``flow/layout_image.py``.

``make handoff`` and ``make handoff_checks`` then built the hand-off views
from the clean build into its ``build/flow/handoff`` and checked them: the
LEF check found all 2,122 signal pins on the side, layer and offset of
``pins/`` (4 orders), the supplies on M9 and M1 to M7 obstructed clear of
the pins; the model check passed in func, shift and capture at SS, TT and
FF, 64 arcs of 48 ports within 2 ps, worst 1.13 ps at SS
(``apb_prdata[19]``). ``make signoff`` ended at 17:43 with status 2, since
the sign-off command and the clock report failed; from 11:56 it took 5 h
48 min (route 2 h 51 min, ECO round 1 h 40 min, finish 4 min, sign-off
command 42 min, own checks and views 30 min), after 1 h 39 min for
synthesis to the repair on global routes.

6. Next
=======

``make eco FLOW=build/flow14r ROUTE_THREADS=10`` at ``7727558`` ran from
17:13 to 18:59 on a copy of run 14's folder up to its route, with the
round's global route again without resistance-aware layers, as at
8d568a7. Its route of 1,361 nets ended with 0 violations after nine
passes (19,566 -> 1,705 -> 1,089 -> 260 -> 51 -> 25 -> 20 -> 20 -> 0).
``make finish FLOW=build/flow14r`` (7 min 36 s) then timed the final
database with the flow's own timer (``reports/timing_6_final_*.txt``):

=================================  ===============================  ===============================
Figure                             Run 14, with the layers          build/flow14r, without them
=================================  ===============================  ===============================
Setup SS, func                     -154.8 ps, 2.72 ns (sign-off)    -137.2 ps, 2.45 ns
Worst setup path                   header_tag[1] to                 the same
                                   header_known[24]
Hold FF (flow's timer)             -1.6 ps (round's report)         -1.5 ps
=================================  ===============================  ===============================

So on run 14's wires the round misses setup by about as much without the
layers, on the same path: the layers are not what took setup from
8d568a7's -47.3 ps to run 14's -154.8 ps, and the comparison at
``7727558`` with 8d568a7 does not isolate a cause. The round's result
depends on the routed database that it starts from (run 14's route
differs from run 13's by a few wires, and its func repair starts at -83.0
ps against -80.5). The sign-off of ``build/flow14r`` has not run, so its
signal slew, clock slew and output hold are not known.

The round needs a hold margin
that covers its own reroute (6.6 ps here, 4.3 ps at 8d568a7) or a hold
repair after its route, and the scan enable net of the miss table's clock
gates needs its loads split among several drivers instead of a repeater
at its root. None of these has run.
