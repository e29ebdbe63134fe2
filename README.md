<!-- ======================================================================
     README.md: Berwick-PAC implementation repository
     ====================================================================== -->

# Berwick-PAC

Berwick-PAC is the remote primitive attribute cache of one raster engine of a
two-die chiplet GPU. It takes primitives whose three vertices are 48-bit
handles of attribute lines on the other die, looks each handle up in a
four-bank cache, fetches misses over the die-to-die link with credit-based
128-bit flits, and returns one 512-bit line for each vertex in primitive
order. It also carries the shader array's 512-bit export bus through two
register stages. The block is one flat level, `berwick_pac`, in ASAP7 at
1.06 GHz, with 23 SRAM macros and four clocks (cclk, lclk, pclk, tclk) in
three modes (func, shift, capture).

![Routed layout of run 17](runs/r17_final.png)

The picture is drawn by `flow/layout_image.py` from run 17's final database
with fill (`build/flow17/6_final.def`, 71d234f): the bank field with its two
interleaved RAM rows, the tag RAMs in the middle band, the queue RF in the
west region and the response RFs in the east region.

The design is **not signed off**. The RTL at this commit counts transmit
credits and passes export beats from the first edge after their reset port
rises, and holds the lclk half's requests while the cclk reset that steps
the epoch is seen (specification sections 8.1 and 8.3). Run 17
(`runs/r16_reset_edges.rst`, sections 10 to 14) built this RTL with the
clock-tree changes of 083c766 and routed it with 0 violations. Its ECO
round, which repairs setup and hold on the extracted wires, did not
converge: its route beside the kept wires stood at 8,619 violations and
stopped three times on DRT-1231, and was stopped after 2 h 4 min. 71d234f
makes the round route the whole design again from its guides, as the first
route did (0 violations in eight passes). With it the round routed with
0 violations in six passes and ended shift hold at +3.9 ps at FF (record
section 15, `build/flow17e`); its swaps, finish and sign-off had not
ended when this was written. The layout
signed off is run 17's routed database with the swap stage and finish and
no round (`make finish FLOW=build/flow17 ECO_MODES=` at 71d234f, `signoff
run signoff/berwick_pac.toml -D flow=build/flow17 --out
build/signoff/full17`): **SIGNOFF FAIL**, 25 groups passing (drc, lvs,
routing, ir, parasitics, equiv, gatesim, rtl, bench, coverage, mutants and
crossings among them). Slack fails on setup at SS (-23.9 ps, 9 endpoints),
on hold in shift (-47.9 ps at FF, the link synchronizers' first stages,
23 endpoints) and on hold in func and capture (-18.8 ps at FF, 11
endpoints; -0.4 ps at TT), the misses that the ECO round is for; clocks
fails on clock slew (6 pins, 76.4 ps against 60 ps) and port skew (cclk,
65.2 ps against 47.15 ps, 4 registers), both in bank 3's pin-array
registers, which passed in run 16; electrical is open on signal slew (93
pins on 16 data nets, 0.524 ns at SS); record fails against the figures
recorded for run 13. Signal slew, clock slew and port skew have pending
rows; slack and record have none. The excerpt is
`runs/r17_signoff_excerpt.txt`. Of the own checks at the same commit,
utilization, SLVT share (7.38%), four-state reset, scan shift, the OCC
simulations, link_epoch and the scan enable check pass (fall at the last
cclk SE pin 2,800.6 ps at SS against 4,715 ps, lclk 2,632.8 ps against
5,000 ps, rise 4,486.3 ps against 10,000 ps); the clock report fails (cclk
skew 207.4 ps and insertion 471.7 ps at slow); the hand-off views and
their checks pass. 978a0bf renames in the finish stage the 94 nets that
the clock-tree stage gave a split buffer's name, which lost their wires
when the SPEF was read back, and the own checks refuse a routed database
that still has such a net. The figures in the table below are those of
the RTL before this one (run 15, 2b9b964, and run 13 with its ECO round).

The latest whole sign-off of the earlier RTL is run 15's,
`make signoff` from a clean checkout at 2b9b964 (below); before it, the one
with the best figures was that of run 13 with its ECO round: `make signoff FLOW=build/flow13e 'ECO_MODES=func
shift' SIGNOFF_FLAGS=--record` at commit 8d568a7, with `THREADS=8` and
`ROUTE_THREADS=10`, took run 13 (RTL b1dfa6a) through the ECO round that
repairs on the extracted wires (`flow/eco.tcl`; its detailed route ended
with 0 violations), fill, GDS and the whole sign-off configuration. The
verdict is **SIGNOFF FAIL**: 25 groups pass (drc, lvs, routing, grid,
macros, placement, structure, equiv, gatesim, rtl, bench, coverage,
mutants, power, ir, sdc, constrained, exceptions, corners, parasitics,
crossings, goals among them); slack fails on setup at SS and on three
pending rows (hold, `ltx_` output hold, capacitance) that nothing failed
under any more, electrical on signal slew, and clocks is open on clock
slew. Those three rows are removed at 151487b. Hold in every mode, the
`ltx_` output hold and capacitance now pass; setup, signal slew and clock
slew stay open. Of the own checks that `make signoff` runs next,
utilization, SLVT share, four-state reset, scan shift and the OCC
simulations pass, and the clock report fails on cclk skew at every
corner, cclk insertion at the slow corner and tclk in shift and capture,
so `make signoff` ends in failure. The hand-off views were built in the
same make and their checks passed. With the pending rows of 151487b,
`signoff run signoff/berwick_pac.toml -D flow=build/flow13e --only
slack,electrical,clocks --out build/signoff/recheck` reads all three
OPEN, each on its pending row (SIGNOFF PARTIAL, since the other groups
were not run); so the whole verdict would read OPEN rather than FAIL,
which is reasoned from these groups and the full run, not run whole. Run 13's sign-off without the round
(52b1650) is kept in the table below in brackets. Release 1.1 (commit
ac352f8) builds run 13 without the round (Release section below). The RTL
of run 13 is commit b1dfa6a (specification section 1). The runs are
recorded in `runs/`, run 13 and its ECO rounds in
`runs/r13_tree_repeaters.rst` (sections 4 and 8 to 12).

The latest `make signoff`, and the first from a clean checkout, is run 14
at 9210b2e (`runs/r14_clean_rebuild.rst`): an empty build folder, the
default settings and the ECO round with resistance-aware layers. It gave
**SIGNOFF FAIL** with 25 groups passing; slack fails on setup (-154.8 ps,
58 endpoints) and on the `ltx_` output hold in shift (-3.8 ps, 9
endpoints), record fails on setup against 8d568a7's figure, electrical is
open on signal slew (0.887 ns, 120 pins) and clocks on clock slew (67.6
ps, 15 pins). It misses more than 8d568a7's round, whose figures stay the
best in the table below. 7727558 takes the layers out of the round again,
but the round without them on run 14's routed database (`build/flow14r`)
still reads -137.2 ps of setup at SS on the same path (flow's own timer
after `make finish`; its sign-off has not run), so the layers are not
what made setup worse.

Run 15 (`runs/r15_swap_stage.rst`) adds a stage after the ECO round,
`make swap` (`flow/swap.tcl`): cells change threshold-voltage flavour only,
to SL on setup paths and one flavour slower on hold paths, and since the
kit's flavours of a cell share outline, pins and obstructions, no wire
moves. On run 14's routed database with the round of 7727558
(`build/flow14r`, `make finish` at 2b9b964), `signoff run ... --only
slack,electrical,clocks --out build/signoff/r14swap` read setup and hold
passing in every mode and corner (setup +7.1 ps at SS, hold +3.5 ps at
FF, the `ltx_` outputs included), against -154.8 ps and -3.8 ps in run
14; signal slew stays at 122 pins, worst 0.845 ns, on the scan enable net
that the round routes again. That is not a sign-off: the other groups
were not run on it. A split of the scan enable nets inside the ECO round
(419eea4) was stopped when its detailed route kept three shorts through
two attempts, and 2b9b964 takes it out. `make signoff` from the clean
checkout at 2b9b964 (run 15; run 14's clean build, stages to the route
"inputs unchanged", the ECO round, swaps, finish, sign-off, own checks and
views run again) gave the same figures: **SIGNOFF FAIL**, 25 groups
passing; slack fails only on the two pending rows that 2b9b964 still
carried with nothing under them (removed at edf7adf), record fails since
setup (+7.1 ps) left the recorded -47.3 ps of 8d568a7 behind, and
electrical (signal slew) and clocks (clock slew) are open on their rows.
With the rows of edf7adf and a renewed `runs/signoff.csv` the verdict
would read OPEN; that is reasoned, not run.

## Targets and results

Every figure below names the run and commit that made it; the runs are
described in `runs/`. The routed figures of "run 13 + ECO" come from `make
signoff FLOW=build/flow13e 'ECO_MODES=func shift'` at 8d568a7 (sign-off
command, `build/signoff/full`) or from the own checks that it ran; run
13's own sign-off at 52b1650, without the round, is given in brackets
where the round changed a figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit throughput (all-hit stream) | 100 lines per 100 cycles | 100 | run 13 sign-off (bench `test=workload`), 52b1650 |
| Hit latency | at most 8 cycles | 7 | run 13 sign-off (bench `test=workload`), 52b1650 |
| Miss fill interval, 190 lclk round trip | at most 6 cycles | 5.94 (38 entries) | run 13 sign-off (bench `test=workload`), 52b1650 |
| Bench, all twelve runs | BENCH PASS | pass | run 13 sign-off, 52b1650 |
| Coverage, lines and branches | 90% | pass, 100% of 680 lines and of 289 branches | run 13 sign-off, 52b1650 |
| Mutants | 85% and 70% | pass, 29/30 and 19/20 (two survivors of the design's own bench listed in `doc/design_review.rst`) | run 13 sign-off, 52b1650 |
| Cells at synthesis | about 50,000 | 61,758 | run 13 sign-off, 52b1650 |
| Starting utilization | 48% | 47.97% (core 338.04 x 241.65 um) | run 13, `make utilization` |
| Die area | at most 84,211 um2 | 84,210 um2 | run 13 sign-off, 52b1650 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 25 pass; slack and electrical fail, clocks open (run 13: 24 pass; crossings, slack, clocks, electrical fail) | run 13 + ECO, `make signoff`, 8d568a7 |
| Setup, routed, SS | no negative slack | +7.1 ps at SS, TT +115.3, FF +154.4 (sign-off of slack, electrical and clocks only; run 14: -154.8 ps, 58 endpoints; best full sign-off -47.3 ps, 19 endpoints at 8d568a7) | run 14 + ECO 7727558 + swaps, `build/signoff/r14swap`, 2b9b964 |
| `attr_data` output setup, SS | no negative slack | pass (run 10: -4.9 ps, 8 endpoints) | run 13 + ECO sign-off, 8d568a7 |
| Hold, routed | no negative slack | pass in every mode and corner, worst +3.5 ps at FF (same partial sign-off); full sign-off at 8d568a7: pass, +0.7 ps (run 13: func FF -6.3 ps, 7 endpoints; shift -48.2 ps FF) | run 14 + ECO 7727558 + swaps, 2b9b964; run 13 + ECO, 8d568a7 |
| `ltx_` output hold, shift, FF | no negative slack | pass (same partial sign-off; run 14: -3.8 ps, 9 endpoints; 8d568a7: pass; run 13: -9.5 ps, 20 endpoints) | run 14 + ECO 7727558 + swaps, 2b9b964 |
| cclk port register skew | 47.15 ps | pass | run 13 + ECO sign-off, 8d568a7 |
| Clock slew, TT | 60 ps | 75.0 ps at 12 of 13,805 clock pins on the leaf net of one miss-table clock gate that the round sized up and routes again (same partial sign-off); 67.6 ps at 15 in run 14, 102.8 ps at 13 at 8d568a7 (run 13: 70.7 ps at 13) | run 14 + ECO 7727558 + swaps, 2b9b964; run 14, 9210b2e |
| Signal slew | 0.32 ns | 122 pins over at SS, 109 at TT, 108 at FF, worst 0.845 ns on the scan enable net that the round routes again (same partial sign-off); best 40 pins, 0.520 ns at 8d568a7 (run 13: 83 at SS, 0.379 ns) | run 14 + ECO 7727558 + swaps, 2b9b964; run 13 + ECO, 8d568a7 |
| Capacitance | Liberty limits | pass (run 13: 1 pin, 23.51 fF against 23.04 fF) | run 13 + ECO sign-off, 8d568a7 |
| Input buffers, clock tree from each port | every port buffered | pass (run 10: cclk had none) | run 13 + ECO sign-off, 8d568a7 |
| Crossings | every crossing listed | pass (run 13 at 52b1650: 2 scan outputs unlisted, entry renewed at 152ec33) | run 13 + ECO sign-off, 8d568a7 |
| Skew, cclk / lclk / pclk, slow | 80 ps | 136.3 / 34.8 / 13.6 ps (run 13: 134.8 / 34.9 / 13.6; there registers alone 64.4 ps, RAM pins 244.6 to 334.2 ps against registers 315.0 to 379.4) | run 13 + ECO, `scripts/clock_report.tcl`, 8d568a7 |
| Skew, cclk, typical / fast | 80 ps | 107.7 / 95.8 ps (run 13: 106.7 / 94.9) | run 13 + ECO, `scripts/clock_report.tcl`, 8d568a7 |
| Insertion, cclk / lclk / pclk, slow | at most 350 ps | 382.2 / 174.9 / 115.5 ps (run 13: 379.4 / 175.0 / 115.5); cclk 310.9 typical, 275.8 fast | run 13 + ECO, `scripts/clock_report.tcl`, 8d568a7 |
| tclk in shift, slow | 80 ps skew, 350 ps insertion | 151.2 ps skew, 420.8 ps insertion; capture 280.7 ps skew (run 13: 152.0 / 420.4) | run 13 + ECO, `scripts/clock_report.tcl`, 8d568a7 |
| Detailed route | 0 violations | 0, eight passes, 2 h 31 min at 10 threads; the ECO round's route of 1,405 nets 0 after ten passes, 1 h 18 min | run 13, 90bdfbe; ECO round 8d568a7 |
| DRC, LVS, routing, IR | pass | pass; IR drop 2.86% (20.0 mV) | run 13 + ECO sign-off, 8d568a7 |
| Power on the bench workload | (recorded) | 186.3 mW, 155.0 mW of it in the RAMs, 11.0 mW in clock trees | run 13 + ECO sign-off, 8d568a7 |
| Final utilization | (recorded) | 50.5%, 74,167 placed cells (run 13: 73,927) | run 13 + ECO sign-off, 8d568a7 |
| SLVT share of cells | at most 28% | 4.40% of 74,167 cells (run 13: 4.26%) | run 13 + ECO, `make vt_share`, 8d568a7 |
| Hold buffers | as few as the skew allows | 2,422 func, 780 shift, 0 capture after the tree, 75 more on global routes, and in the ECO round 38 func and 80 shift (run 10: 795, 141, 196, and 2) | run 13, c039c79; ECO round 8d568a7 |
| Scan chains | at most 600 flip-flops, one domain | 26 chains, 53 to 562 | run 13 (`reports/scan_chains.txt`) |
| Scan shift simulation, routed netlist | every chain shifts | pass, 26 chains, 818 shift cycles | run 13 + ECO, `make scan_shift` in `make signoff`, 8d568a7 |
| Four-state reset check | no control output unknown | pass, 27,457 samples | run 13 + ECO, `make reset_xcheck` in `make signoff`, 8d568a7 |
| Clock-controller simulations | two full-width pulses | pass, both controllers | run 13 + ECO, `make occ` in `make signoff`, 8d568a7 |
| Hand-off views | checks pass | LEF: 2,122 pins on side, layer and offset; model: 64 arcs of 48 ports within 2 ps in every mode and corner, worst 1.13 ps (the same on run 13) | run 13 + ECO, `make handoff_checks` in `make signoff`, 8d568a7 |
| Protocol models | no error | pass, link and lookup | `make model`, 9126bd2 |
| CI time | about 20 minutes | 800 s (13 min 20 s) on the CI machine at 9816359, with the global placement that drops the timing driver (from 4a695d2); 1,616 s at f99043b and 1,394 s to 1,878 s at four earlier commits with it | 9816359; f99043b |
| Rebuild from a clean checkout | SIGNOFF PASS | run 15, `make signoff` at 2b9b964 on run 14's clean build: SIGNOFF FAIL, 25 pass; slack fails only on two pending rows with nothing under them (removed at edf7adf), record on the improved setup; signal slew 0.845 ns at 122 pins, clock slew 75.0 ps at 12 pins (TT) open; hand-off views pass their checks. Run 14 at 9210b2e: SIGNOFF FAIL, setup -154.8 ps | run 15, 2b9b964; run 14, 9210b2e |
| `make signoff` wall time | (recorded) | 3 h 37 min from the ECO round on in run 15 (round 1 h 52 min, swaps 15 min, finish 10 min, sign-off command 45 min, own checks and views 35 min); 5 h 48 min from an empty route stage in run 14 (route 2 h 51 min), after 1 h 39 min for synthesis to the repair on global routes | run 15, 2b9b964; run 14, 9210b2e |

`runs/signoff.csv` holds the figures of run 13 with its ECO round,
recorded by its `make signoff` at 8d568a7.
Routed figures of each run are in `runs/runs.rst`.

## Closed and open

Closed: the specification, interface, review table and protocol models; the
whole RTL at full size; the self-checking testbench and a test-mode bench;
the reference model; the constraints of the three modes; the flow from
synthesis to GDS, with a fixed outline, pins from the pin order files in
`pins/`, ties and constant nets repaired at placement, placement estimates
calibrated to extraction, a cclk tree built by script with an input buffer
at each clock port, repair on global-route parasitics and an ECO stage that
repairs on the extracted wires; a routed layout with 0 router violations,
drc, lvs, routing and IR drop passing (run 13, and run 13 with its ECO
round); hold in every mode, `ltx_` output hold and capacitance (run 13
with its ECO round); `make signoff` to a
verdict; the own checks (scan shift, four-state reset, SLVT share, starting
utilization, clock skew and insertion); the hand-off views, their checks
and the integration notes (`make handoff`, `make handoff_checks`,
`doc/integration.rst`); CI through global placement, 800 s on the CI
machine at 9816359. Against run 10, run 13
passes the clock tree from each port, the input buffers and the
`attr_data` output setup.

Run 11 (`runs/r11_calibrated.rst`) built the frozen RTL again with
placement estimates calibrated to extraction, an input buffer at the cclk
and lclk ports, leaf groups and gate copies within 24 um, RAMs hung up to
the trunk and a resistance-aware global route; it was stopped before its
detailed route. Run 12 (`runs/r12_snoop_bypass.rst`) built the same flow
with the assembler change of commit b1dfa6a (review row I9 and section 7
of `doc/design_review.rst`); its detailed route was stopped in its third
pass. Run 13 (`runs/r13_tree_repeaters.rst`) takes run 12's netlist and
placement with a repeater at the midpoint of every top-level branch of the
cclk tree and RAM hanging in up to four passes, and is the run signed off
above. Its routed setup misses are those that repair on global routes did
not see (-0.007 ps there, -80.5 ps extracted).

Run 13's ECO round (`make eco FLOW=build/flow13e 'ECO_MODES=func shift'`,
record sections 4 and 8 to 12) reads the extracted wires, repairs slew,
capacitance, clock-gate slew, setup by sizing and hold in func and shift,
and routes the changed nets again. Its detailed route ended with 0
violations at 8d568a7, after the causes of the earlier attempts were read
and fixed one by one: DRT-1231 on unchanged pins (their nets lose their
wires first), 328 trunk-rule markers on the database read back (the rule
is dropped on trunk nets that keep their wires) and 35 shorts on Metal2
under resized clock gates (kept nets whose wires cross a changed cell are
routed again). Its sign-off closes hold in every mode, the `ltx_` output
hold and capacitance, and cuts setup from -80.5 ps at 122 endpoints to
-47.3 ps at 19. The nets that it routes again inside the miss table's
block come out longer than their global routes, which makes signal slew
(0.520 ns on one scan enable net) and clock slew (102.8 ps behind one
resized gate) worse than run 13's; record section 12 reads each case.
The round's incremental global route lacked the resistance-aware layer
assignment of the repair on global routes; bd06d62 added it (record
section 13).

Run 14 (`runs/r14_clean_rebuild.rst`) is `make signoff` from a clean
checkout at 9210b2e, the first with the ECO round by default and the
resistance-aware layers in it. Its detailed route and the round's route
ended with 0 violations, and its sign-off gave SIGNOFF FAIL: the layers
put the resized clock gate's leaf net back on M6 and M7 (clock slew 67.6
ps at 15 pins against 102.8 ps), but the 49-load scan enable net grew to
358 um (signal slew 0.887 ns at 120 pins) and setup fell to -154.8 ps at
58 endpoints, through the round's new buffers; the round's reroute also
took the `ltx_` output hold to -3.8 ps at 9 endpoints. At 7727558 the
round runs without the resistance-aware layers again, as at 8d568a7.

Setup and the `ltx_` output hold passed after the swap stage on run 14's
database with the round of 7727558 (run 15). On the current RTL, run 17
without an ECO round misses setup (-23.9 ps at SS) and hold in shift
(-47.9 ps at FF) and func (-18.8 ps at FF) at sign-off, and the ECO
round, which repairs setup and hold on the extracted wires, has not
completed on it. Open (`signoff/pending`): signal slew (run 17: 93 pins
on data nets, 0.524 ns; run 15 with its round: 122 pins, 0.845 ns, most
of them the scan enable pins of miss-table clock gates on one net that
the round routed again); clock slew and port skew at bank 3's pin-array
registers (run 17); cclk skew and insertion at SS, and tclk in shift and
capture (own clock report). A signed-off build from a clean checkout is still open. The two mutants that the bench cannot catch at the
ports and an unchecked bound of the bench are listed in
`doc/design_review.rst` section 6.

## Release

Release 1.1 is commit **ac352f8** (tag `release-1.1`), which builds run 13's routed
database, and it is **not signed off**. Its misses are the open rows of the
table above, each with its figure, and `signoff/pending` gives each cause.
`signoff run signoff/berwick_pac.toml --release` was not run, since items
are open and its release bars fail every open item. Release 1.0 (commit
e020f0b, run 10) is superseded: run 13 misses less on setup, clock slew,
signal slew, output setup, the clock tree from each port and the input
buffers, and more on hold in shift, `ltx_` output hold and one capacitance
pin.

Run 13 with its ECO round, signed off at 8d568a7 after release 1.1, is
not released. Against release 1.1 it meets hold in every mode, the `ltx_`
output hold and capacitance, and misses less on setup (19 endpoints
against 122), but more on signal slew (0.520 ns against 0.379 ns, though
at 40 pins against 83) and clock slew (102.8 ps against 70.7 ps). Its
hand-off views, built by the same `make signoff` into
`build/flow13e/handoff`, passed their checks. A release from it waits for
the round's slew fixes and for a rebuild from a clean checkout.

Run 14, the first `make signoff` from a clean checkout (9210b2e), is not
released either: against release 1.1 it meets hold in every register
endpoint, the capacitance limit and clock slew better (67.6 ps against
70.7 ps), but misses setup by more (-154.8 ps against -80.5 ps), signal
slew by more (0.887 ns at 120 pins against 0.379 ns at 83) and still the
`ltx_` output hold (-3.8 ps against -9.5 ps). Its hand-off views were
built from the clean checkout by the same `make signoff` and passed their
checks (LEF: 2,122 pins; model: 64 arcs of 48 ports within 2 ps in all 9
mode and corner pairs, worst 1.13 ps). The ECO round of 7727558 (without
resistance-aware layers, as at 8d568a7) on run 14's routed database
(`build/flow14r`) reads -137.2 ps of setup at SS with the flow's own
timer, so it is no release candidate either.

The hand-off views of release 1.1 were built by `make handoff` within run
13's `make signoff` at 52b1650 into `build/flow13/handoff` (none is
committed). Their checks passed: the LEF check found all 2,122 signal pins
on the side, layer and offset of `pins/`, the supplies on M9 and M1 to M7
obstructed clear of the pins; the model check agreed with the routed block
within 2 ps on 64 arcs of 48 ports in func, shift and capture at SS, TT and
FF (worst 1.13 ps at SS). Each Liberty model is written in a session that
loads only its own corner. `doc/integration.rst` gives run 13's figures for
the chip team.

`make signoff` at the release commit, with its default settings (8 threads
up to the clock tree, 10 for the route and no ECO round), runs the scripts
that built run 13: since 52b1650 no script, setting or constraint that
the stages up to the detailed route read has changed, the later commits
change only the ECO round, which these settings leave out, the crossing
entry and the documents, and in the rebuild below the stages up to the
repair on global routes had run 13's content hashes. From
the routed database on, run 13's `make signoff` took about 85 minutes. A
rebuild from a clean checkout at 323553c gave run 13's reports from
synthesis to the repair on global routes (1 hour 40 minutes). Its detailed
route, about 3 hours 20 minutes in run 13, departs from run 13's by two
wires in track assignment, so a clean rebuild reproduces run 13's routed
figures only closely, not exactly. That route had not ended when this
release was made, so the release's views have not yet been built from a
clean checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, link-layer model, scoreboard; macro and cell models |
| `model/` | behavioral reference model of the block at its ports |
| `formal/` | Murphi models of the link protocol and the lookup pipeline |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `pins/` | pin orders for the raster, link, export-bus and control neighbors |
| `flow/` | Yosys and OpenROAD stage scripts and their settings |
| `scripts/` | own checks that sign-off does not make |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, review table, models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | clock-controller check, test-mode bench; project inputs in `tests/cases/` |

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS from it counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts. `make model` needs the Debian package
`rumur`, and runs outside CI.

## Use

The test command, which `.ci/run` calls, is:

```
bash .ci/run
```

It runs `signoff run signoff/berwick_pac.toml --only
lock,design,bench,coverage,mutants` and the four-state reset check beside
the flow through global placement (`make global
GLOBAL_SCRIPT=flow/global_ci.tcl`: synthesis, scan, floorplan, power grid,
global placement, scan stitching and tie cells, with the timing of each
mode and the check for unconstrained endpoints). On that database it then
runs the early sign-off, the floorplan check (outline, utilization,
macros, keep-outs, pins against `pins/`, chains, layers), the starting
utilization and the scan shift simulation side by side.

CI places without the timing driver. `flow/global_ci.tcl` runs
`flow/global.tcl` with the `-timing_driven` option of global placement
dropped, so its database has the same cells, chains and ties as the
flow's but no repair during placement, and its slack reports read far
worse (func SS setup -1,369 ps). None of CI's checks judge slack, and the
timing driver took about 13 of the stage's 15 minutes. `make signoff`
keeps the timing-driven placement; the stage's hash is unchanged for it.
At 4a695d2, with four threads beside a ten-thread detailed route, the
global stage took 4 min 24 s (15 min 16 s with the timing driver at eight
threads in the clean rebuild at 323553c), the early sign-off 237 s, the
scan shift simulation 184 s and the floorplan check 62 s, and every check
passed. Synthesis to the power grid takes about 7 minutes. The CI machine
took between 1,394 s and 1,878 s with the timing driver (90bdfbe, fc2a909,
13f118d, 61d830b, f99043b at 1,616 s) and 800 s at 9816359 without it.

`make signoff` builds the design from a clean checkout to GDS, runs the
sign-off command on every group, mode and corner, and then the own checks
(`make own_checks`: utilization, SLVT share, clock skew and insertion at
every mode and corner, four-state reset, scan shift, OCC simulations). Where
the sign-off command does not measure a target, the own check stands in; its
result is not a sign-off.

Other targets: `make global`, `make place`, `make groute`, `make cts`,
`make grepair` (global route and repair), `make route` (detailed route),
`make eco` (repair on the extracted wires and a detailed route of the
changed nets), `make swap` (threshold-voltage swaps on the routed database,
no wire moved), `make finish`, `make handoff`, `make
handoff_checks`, `make bench`, `make testmode`, `make occ`, `make model`,
`make check`. `build/` is where every result goes; each stage runs again only
when the content of its inputs changes. `make place FLOW=build/other` runs
the flow in another folder.
