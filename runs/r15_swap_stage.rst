.. ===========================================================================
.. r15_swap_stage.rst: run 15, threshold-voltage swaps after the ECO round
.. ===========================================================================

==========================================================
Run 15: threshold-voltage swaps after the ECO round
==========================================================

1. What run 14's round did to its worst paths
==============================================

Run 14's sign-off (``runs/r14_clean_rebuild.rst``) missed setup by -154.8
ps and signal slew by 0.887 ns after the ECO round, which had read +0.1 ps
of setup before its detailed route. The routed database before the round
(``6_route``) and after it (``6_eco``) of ``build/flow14r`` (run 14's route,
the round at ``7727558``) were read with the flow's own timer on their
extracted wires, in sessions of their own.

The worst setup path is the same on both: ``u_miss.header_tag[1]`` to
``u_miss.header_known[24]``, -83.0 ps before the round and -137.2 ps after
it. Its data arrival grew from 1,309.4 to 1,366.3 ps:

=============================================  ========================  ========================
Stage of the path                              Before the round          After the round
=============================================  ========================  ========================
``_057602_`` NOR2x1, load / delay              16.2 fF, 149.7 ps (R)     28.8 fF, 147.5 ps (SL)
``_057614_`` NAND2, slew / delay               x1 SL, 262.3 ps, 147.1    x2 R, 153.1 ps, 145.2
``wire31420`` BUFx2, added by slew repair      none                      75.9 ps
``place17364`` BUFx3, delay                    104.1 ps                  90.6 ps
=============================================  ========================  ========================

The round's slew repair put a buffer on the path and its detailed route
gave the NOR gate's net 12.6 fF more, so the path lost 57 ps where the
round's estimate had it gain 83 ps. The scan enable nets of the miss
table's clock gates are a chain of 48 nets of up to 61 loads, driven by
BUFx16f repeaters that repair at placement built; before the round the
worst, ``net27406`` (49 loads, 242 um of wire), read 352.7 ps at SS, and
after it the round's repeater ``wire31383`` drove those loads as
``net31359`` at 853.0 ps (sign-off: 0.887 ns), while ``net30870``, which
the round routed again, went from 276.1 to 519.6 ps.

2. A scan enable split in the round (419eea4), stopped
======================================================

Commit ``419eea4`` gave the round's func repair two changes: every net
that drives a clock gate's SE pin, has at least 8 loads and reads more
than 150 ps at SS has its loads split by place into groups of about 12
(k-means on the cells' centres), each behind a BUFx6f at its centre, and
those nets are kept from the round's repair; and the round repairs hold
with 10 ps of its own instead of the 5 ps of the repair on global routes.
Tried alone on run 14's routed database, the split took 18 nets (70
buffers) and left ``net27406`` with 5 loads.

``make eco`` ran it in the clean checkout on run 14's routed database (the
stages before it "inputs unchanged"). Its reports
(``reports/eco_func.txt`` and ``eco_shift.txt`` of that build):

=================================================  ==========================  ==========================
Figure                                             Run 14's round (9210b2e)    Round of 419eea4
=================================================  ==========================  ==========================
func before repair, setup SS / hold FF             -83.0 / -6.3 ps             -83.0 / -6.3 ps
func after repair, setup SS / hold FF              +0.1 / +5.1 ps              +0.1 / +10.0 ps
func cells added, nets changed                     158, 595                    424, 1,071
shift after repair, hold SS / FF                   +15.3 / +5.0 ps             +30.4 / +10.0 ps
shift cells added                                  78                          109
changed cells, kept nets taken off their wires     322, 629                    619, 1,217
nets routed again with guides                      1,361                       2,472
=================================================  ==========================  ==========================

Its detailed route went 24,238 -> 2,425 -> 1,512 -> 328 -> 100 -> 39 -> 29
-> 24 -> 24 -> 4 -> 3 in its first attempt. The retry then took the wires
and restored the guides of the six nets of the three violations; its
passes went 246 -> 35 -> 21 -> 11 -> 11 -> 3 -> 3 -> 3 -> 3 and ended with
the same three shorts, two on M2 and one on M3 within the miss table's
block (``net23250``/``net23096`` at 253.2, 110.3 um; ``net23274``/``net17288``
at 284.2, 97.8 um; ``_034450_``/``net18261`` at 279.0, 113.2 um). Each
attempt takes about an hour, so the stage was stopped in its third
attempt, and ``2b9b964`` takes both changes out again. The retry takes the
wires of the named nets only; a short whose cause is a third net's kept
wire is not cleared by it, which is a limit of the stage as it stands.
Whether the split or the larger hold margin brought the shorts was not
found.

3. The swap stage
=================

``flow/swap.tcl`` (``make swap``, ``09cbd04`` and ``f1555c3``) runs after
the ECO round and before finish. The kit's three flavours of a cell (R, L
and SL) have the same outline, pins and obstructions in their abstracts
and differ only in their implant layers, which was read from the three
abstract files; so a cell that changes flavour keeps every wire and every
extracted parasitic. In func, the cells on setup paths within 15 ps at SS
go to SL, skipping a cell whose outputs have less than 15 ps of hold in a
mode timed before; in func, shift and capture, on each hold path within 3
ps at FF (10 ps at output ports, section 4) the cell with the most func
setup slack, at least 30 ps, goes one flavour slower. Sessions run func,
shift, capture and func again, each writing its cells' slack for the next,
and every swap is listed in ``6_swap.cells``.

On ``build/flow14r`` (run 14's routed database with the round at
``7727558``), with the flow's own timer on the extracted wires
(``reports/swap_*.txt``):

=======================================  ================  ================
Figure                                   Before            After
=======================================  ================  ================
func setup SS                            -137.2 ps         +15.1 ps
func hold FF                             -1.5 ps           +3.5 ps
shift hold FF                            -1.5 ps           +3.4 ps
capture setup SS / hold FF               \-                +15.1 / +3.5 ps
cells to SL (setup)                      \-                1,219
cells one flavour slower (hold)          \-                1 func, 1 shift
SL share                                 4.40%             6.04%
=======================================  ================  ================

The first setup pass took 271 endpoints within 15 ps and swapped 1,219
cells; the second found none left within the margin. The func hold
endpoint that had no cell to swap at first (the scan path
``u_miss.gen_entry[34].handle[39]`` to ``u_miss.gen_entry[11].handle[28]/SI``)
took one once the swaps were allowed on scan flops and hold buffers,
which the synthesis exclusions had kept out.

4. Output hold against the mean arrival
=======================================

The ``ltx_`` outputs in shift are timed against tclk at the register
nearest its mean arrival. On ``build/flow14r`` after the swaps the flow's
timer took ``u_miss.gen_entry[15].handle[1]`` at 221.4 ps at FF and read
+3.44 ps at ``ltx_flit[27]``; run 14's sign-off took ``u_bank_2.pin[197]``
at 228.1 ps and read -3.8 ps on the same kind of path. So the stage holds
output ports to 10 ps (``f1555c3``); a shift session with it on
``build/flow14r`` swapped 27 cells in four passes. That test ran as a
fifth session on the database of the four above and is not the stage's
result; the build below runs the stage whole.

5. Sign-off of the swaps on run 14's database
=============================================

``make finish FLOW=build/flow14r`` at ``2b9b964`` ran the swap stage whole
(four sessions from ``6_eco``, 1,219 cells to SL and 1 slower in func, 26
slower in shift, none in capture and in the last func session; SL share
6.04%) and finish; the eco stage read "inputs unchanged", since
``2b9b964`` gives ``flow/eco.tcl`` the content of ``7727558`` that built
that folder's round (its stamp, lost when a stopped ``make`` restarted
the stage, was written again from the same inputs by the Makefile's own
hash). The flow's timer on the final database: func and capture setup
+15.1 ps at SS, hold +3.5 ps at FF in every mode.

``signoff run signoff/berwick_pac.toml -D flow=build/flow14r --only
slack,electrical,clocks`` (``build/signoff/r14swap``, so no sign-off
verdict) then read:

==================================  ================================  ================================
Figure                              Run 14 (9210b2e, make signoff)    build/flow14r with the swaps
==================================  ================================  ================================
slack group                         fail: setup -154.8 ps at 58       setup and hold pass in every
                                    endpoints, ``ltx_`` hold -3.8 ps   mode and corner; the group fails
                                                                      only on the pending rows of
                                                                      setup and output hold, with
                                                                      nothing under them
Setup SS, func and capture          -154.8 ps                         +7.1 ps (TT +115.3, FF +154.4)
Hold FF, every mode                 -3.8 ps (``ltx_`` in shift)        +3.5 ps
Signal slew SS / TT / FF            120 / 108 / 107 pins, 0.887 ns    122 / 109 / 108 pins, 0.845 ns
Clock slew TT                       67.6 ps at 15 pins                75.0 ps at 12 pins
==================================  ================================  ================================

The signal slew is the scan enable net of section 1, which the swaps do
not touch. The clock slew is on the leaf net of
``u_miss.gen_entry[27].u_gate.u_cell`` (worst pin
``u_miss.gen_entry[27].handle[41]``), which the round at ``7727558`` routes
without the resistance-aware layers that gave run 14 its 67.6 ps; the
swaps change no clock cell. The clocks group took 5,997 s beside the
route of section 6, at two cores. The pending rows of setup and output hold are removed.

6. make signoff from the clean checkout
=======================================

The clean clone of run 14 was brought to ``2b9b964`` and ``make signoff
ROUTE_THREADS=10`` ran in it; the stages to the route read "inputs
unchanged", the ECO round ran again (its func repair gave the same report
as run 14's: 158 cells added, 595 nets changed; its shift round the same
1,361 nets to route), and its detailed route's first pass read 17,852
violations against 19,566 in ``build/flow14r``'s round on the same
inputs; it ended with 0 violations in its first attempt, and its timing
after the route, the swap stage's reports (1,219 cells to SL; 1, 26 and 0
slower in func, shift and capture) and the sign-off figures below equal
``build/flow14r``'s of section 5.

The sign-off command (``build/signoff/full`` of the clean build, 2,696 s)
gave **SIGNOFF FAIL** with 25 groups passing. Slack fails only on the
pending rows of setup and output hold, which ``2b9b964`` still carried and
which had nothing under them (``edf7adf`` removes them); record fails
because setup, +7.1 ps, is no longer within 18.9 ps of the -47.3 ps that
``runs/signoff.csv`` holds from 8d568a7; electrical is open on signal
slew and clocks on clock slew, each on its pending row. Read with the
pending rows of ``edf7adf`` and a renewed record, the verdict would be
OPEN; that is reasoned from this run's items, not run.

==========================================  =================================
Figure                                      Run 15, make signoff at 2b9b964
==========================================  =================================
Setup SS / TT / FF, func and capture        +7.1 / +115.3 / +154.4 ps
Hold FF, every mode (``ltx_`` included)      +3.5 ps
Signal slew SS / TT / FF                    122 / 109 / 108 pins, 0.845 ns
Clock slew TT                               75.0 ps at 12 of 13,805 pins
Capacitance                                 pass
DRC, LVS, routing, IR                       pass, 2.86%
Power                                       186.4 mW (RAMs 155.0, clock 11.0)
Placed cells, utilization, wire             74,163, 50.5%, 1,307,929 um
==========================================  =================================

Own checks in the same make (``scripts/clock_report.tcl``, skew /
insertion):

=====  ========  =================  =================  =================
Clock  Mode      Slow               Typical            Fast
=====  ========  =================  =================  =================
cclk   func      136.1 / 381.5 ps   107.5 / 310.2 ps   95.6 / 275.1 ps
lclk   func      35.1 / 175.2 ps    28.8 / 133.0 ps    25.6 / 110.8 ps
pclk   func      13.6 / 115.5 ps    13.0 / 85.0 ps     13.0 / 69.4 ps
tclk   shift     151.7 / 420.8 ps   107.5 / 325.5 ps   100.6 / 285.9 ps
tclk   capture   280.7 / 420.8 ps   206.0 / 310.2 ps   189.9 / 275.1 ps
=====  ========  =================  =================  =================

Starting utilization passes (47.97%), the SLVT share passes (6.04% of
74,163 cells), and the four-state reset check passes (27,457 samples).
Scan shift on the routed netlist (26 chains, 818 shift cycles) and both
OCC simulations pass; the clock report fails on cclk skew at every corner,
cclk insertion at slow and tclk, as in run 14. ``make signoff`` then built
the hand-off views from the clean build and checked them: the LEF check
passes (2,122 signal pins on the side, layer and offset of ``pins/``, 4
orders; supplies on M9; M1 to M7 obstructed clear of the pins) and the
model check passes in func, shift and capture at SS, TT and FF (64 arcs of
48 ports within 2 ps, worst 1.13 ps at SS). The make ran from 22:55 on
2026-12-27 to 02:32 and ended with status 2, since the sign-off command
and the clock report failed: 3 h 37 min from the ECO round on (the round
to 00:47, 1 h 52 min with its route at 10 threads; the swap stage to
01:02, 15 min at 8 threads; finish to 01:12; the sign-off command 2,696
s; own checks and views to 02:32).
