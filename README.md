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

![Routed layout of run 17 with its ECO round](runs/r17e_final.png)

The picture is drawn by `flow/layout_image.py` from the final database of
run 17 with its ECO round (`build/flow17e/6_final.def`, `make signoff` at
0094a3e): the bank field with its two interleaved RAM rows, the tag RAMs
in the middle band, the queue RF in the west region and the response RFs
in the east region.

The design is **not signed off**. The RTL at this commit counts transmit
credits and passes export beats from the first edge after their reset port
rises, and holds the lclk half's requests while the cclk reset that steps
the epoch is seen (specification sections 8.1 and 8.3). The scan enable's
transitions are timed by the own check `make scan_enable` on
`constraints/scan_enable.sdc`, which gives its reason.

The latest layout is run 17 (`runs/r16_reset_edges.rst`, sections 10 to
16): the RTL of 9b19c0f with the clock-tree stage of 083c766, routed with
0 violations; the ECO round of 71d234f, which repairs setup, hold, slew
and capacitance on the extracted wires and then routes the whole design
again from its guides (0 violations in six passes); the swaps and finish.
`make signoff FLOW=build/flow17e THREADS=8 ROUTE_THREADS=10` at 0094a3e
gave **SIGNOFF FAIL**, 24 groups passing (lvs, routing, ir, parasitics,
equiv, gatesim, rtl, bench, coverage, mutants and crossings among them):

- slack fails on setup at SS in func and capture: -11.5 ps at 5
  endpoints, the enables of the miss table's row clock gate and its
  copies, whose net runs 100 um east and 40 um back. Hold passes in every
  mode and corner (worst +4.9 ps at FF), the `ltx_` outputs and the link
  synchronizers in shift included.
- drc fails on one V1.S.2 marker (corner-to-corner spacing of two V1
  cuts) at (303.11, 90.89) um, in the 175 of 875 windows that the deck
  read; the router's technology rules do not hold that spacing.
- record fails: setup, excepted endpoints and wire length differ from the
  figures recorded for run 13 in `runs/signoff.csv`, which was not
  renewed.
- clocks is open on clock slew (77.1 ps at TT at 6 registers against 60
  ps) and cclk port skew (66.0 ps at SS against 47.15 ps, 4 of 3,514
  registers), both at the six pin-array registers that one leaf buffer
  reaches 23 um away.
- electrical is open on signal slew: 4 pins at SS, worst 0.383 ns against
  0.32 ns, far loads of two long data nets.

The excerpt is `runs/r17e_signoff_excerpt.txt`. Each of these misses has a
row in `signoff/pending` with its cause; the rows for setup and drc were
added after that run, and with them `signoff run signoff/berwick_pac.toml
-D flow=build/flow17e --only slack,drc,clocks,electrical --out
build/signoff/pendchk` with the rows of this commit read all four groups OPEN, each
on its rows (SIGNOFF PARTIAL). Record still fails, so the whole verdict
would stay FAIL; that is reasoned from these groups, not run. Of the own checks at the same commit, utilization
(47.98%), SLVT share (5.94% of 75,045 cells), the scan enable check (the
fall reaches the last cclk SE pin at 2,830.9 ps at SS against 4,715 ps and
the last lclk pin at 2,662.3 ps against 5,000 ps; the rise settles at
4,513.7 ps against 10,000 ps), four-state reset, scan shift, the OCC
simulations and `link_epoch` pass; the clock report fails (cclk skew
203.4 ps and insertion 467.8 ps at slow). The hand-off views and their
checks pass. A last repair of these misses with only the changed nets
routed again beside the kept wires (`flow/touch.tcl`, record section 16)
was stopped when its route stood at 277 violations; it is outside the
make flow and CI, and runs at 66468b5 on the ECO round's database of
`build/flow17e` as its header shows.

The clock report's cclk skew and insertion of run 17 are worse than those
of run 13 with its ECO round (136.3 and 382.2 ps at slow). Read sink by
sink (`runs/r18_clock_branches.rst`, section 1), every cclk register after
420 ps lies below one level-3 buffer of the tree, `cclk_root_level3_379`,
whose level-2 net is routed 216.1 um against a 128.8 um spanning tree
around the congested channel by bank 0's tag RAM, 64 to 68 ps later than
the tree stage's estimates; the registers below the other level-3
buffers span 334.9 to 390.2 ps. Run 18 hung the late level-1 buffers
again by routed arrival in the ECO round (0aa0c05): cclk skew 170.6 ps and
insertion 435.4 ps at slow, still worse than run 13's, while the round's
route gave the nets it repaired wires up to 627 um long and left setup at
-331.0 ps at 425 endpoints, hold at -36.7 ps and 115 slew misses (SIGNOFF
FAIL, excerpt `runs/r18_signoff_excerpt.txt`). Its layout is not kept:
the make flow keeps the ECO round of 0094a3e, and the section is kept
outside the flow and CI as `flow/eco_branches.tcl`, which runs as part of
`flow/eco.tcl` at 0aa0c05.

Earlier runs and their sign-offs are recorded in `runs/` (`runs/runs.rst`
lists them); release 1.1 (below) is run 13's layout.

## Targets and results

Every figure below names the run and commit that made it; the runs are
described in `runs/`. "Run 17" is run 17 with its ECO round, swaps and
finish: `make signoff FLOW=build/flow17e THREADS=8 ROUTE_THREADS=10` at
0094a3e (ECO round of 71d234f), whose sign-off command wrote
`build/signoff/full` (kept as `build/signoff/full17e`) and whose own
checks and views ran in the same make.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit throughput (all-hit stream) | 100 lines per 100 cycles | 100 | run 17 sign-off (bench `test=workload`), 0094a3e |
| Hit latency | at most 8 cycles | 7 | run 17 sign-off, 0094a3e |
| Miss fill interval, 190 lclk round trip | at most 6 cycles | 5.94 | run 17 sign-off, 0094a3e |
| Bench, all runs | BENCH PASS | pass | run 17 sign-off, 0094a3e |
| Coverage, lines and branches | 90% | pass, 100% of 679 lines and of 289 branches | run 17 sign-off, 0094a3e |
| Mutants | 85% and 70% | pass, 29/30 and 19/20 (two survivors of the design's own bench listed in `doc/design_review.rst`) | run 17 sign-off, 0094a3e |
| Cells at synthesis | about 50,000 | 61,870 | run 17 sign-off, 0094a3e |
| Starting utilization | 48% | 47.98% (core 338.04 x 241.65 um) | run 17, `make utilization`, 0094a3e |
| Die area | at most 84,211 um2 | 84,210 um2 | run 17 sign-off, 0094a3e |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 24 pass; slack, drc and record fail, clocks and electrical open | run 17, 0094a3e |
| Setup, routed | no negative slack | -11.5 ps at SS, 5 endpoints (func and capture); TT +101.6 ps, FF +149.9 ps | run 17 sign-off, 0094a3e |
| Hold, routed | no negative slack | pass in every mode and corner, worst +4.9 ps at FF (shift and `ltx_` outputs included) | run 17 sign-off, 0094a3e |
| cclk port register skew | 47.15 ps | 66.0 ps at SS, 61.0 at TT, 59.1 at FF, 4 of 3,514 registers | run 17 sign-off, 0094a3e |
| Clock slew, TT | 60 ps | 77.1 ps at 6 of 13,806 register clock pins | run 17 sign-off, 0094a3e |
| Signal slew | 0.32 ns | 4 pins over at SS, 2 at TT and FF, worst 0.383 ns | run 17 sign-off, 0094a3e |
| DRC | no marker | 1 marker (V1.S.2) in 175 of 875 windows | run 17 sign-off, 0094a3e |
| LVS, routing, IR drop | pass | pass; IR drop 2.85% (19.9 mV) | run 17 sign-off, 0094a3e |
| Scan enable transitions | fall before the first launch pulse (4,715 ps cclk, 5,000 ps lclk), rise before the first shift edge (10,000 ps) | fall 2,830.9 ps (cclk) and 2,662.3 ps (lclk), rise 4,513.7 ps, at slow | run 17, `make scan_enable`, 0094a3e |
| Skew, cclk / lclk / pclk, slow | 80 ps | 203.4 / 30.9 / 17.4 ps; cclk 174.0 typical, 160.9 fast; worse than run 13 with its ECO round (136.3 / 107.7 / 95.8 ps): one late subtree of the cclk tree whose routed nets detour around bank 0's tag RAM | run 17, `scripts/clock_report.tcl`, 0094a3e |
| Insertion, cclk / lclk / pclk, slow | at most 350 ps | 467.8 / 170.9 / 112.7 ps; cclk 384.8 typical, 343.3 fast; worse than run 13 with its ECO round (382.2 / 310.9 / 275.8 ps), the same subtree | run 17, `scripts/clock_report.tcl`, 0094a3e |
| tclk, slow | 80 ps skew, 350 ps insertion | shift 203.4 ps skew, 491.7 ps insertion; capture 327.9 ps skew; worse than run 13 with its ECO round (151.2 / 420.8 ps, capture 280.7 ps), the same subtree | run 17, `scripts/clock_report.tcl`, 0094a3e |
| Detailed route | 0 violations | 0 after eight passes (1 h 2 min); the ECO round's route from the guides 0 after six passes (1 h 19 min, 37.1 GB), both at 10 threads | run 17, 9b19c0f built at 083c766; ECO round 71d234f |
| Power on the bench workload | (recorded) | 186.9 mW, 155.0 mW of it in the RAMs, 11.1 mW in clock trees | run 17 sign-off, 0094a3e |
| Final utilization | (recorded) | 50.7%, 75,045 placed cells | run 17 sign-off, 0094a3e |
| SLVT share of cells | at most 28% | 5.94% of 75,045 cells | run 17, `make vt_share`, 0094a3e |
| Scan chains | at most 600 flip-flops, one domain | 26 chains, 53 to 562 | run 13 (`reports/scan_chains.txt`) |
| Scan shift simulation, routed netlist | every chain shifts | pass, 26 chains, 818 shift cycles | run 17, `make scan_shift`, 0094a3e |
| Four-state reset check | no control output unknown | pass, 27,457 samples | run 17, `make reset_xcheck`, 0094a3e |
| Clock-controller simulations | two full-width pulses | pass, both controllers | run 17, `make occ`, 0094a3e |
| Epoch order across the crossing | no request sent with the new epoch | pass, 6,400 trials with 0 to 600 ps of delay on one synchronized bit | run 17, `make link_epoch`, 0094a3e |
| Hand-off views | checks pass | LEF: 2,122 pins on side, layer and offset; model: 64 arcs of 48 ports within 2 ps in every mode and corner, worst 1.02 ps | run 17, `make handoff_checks`, 0094a3e |
| Protocol models | no error | pass, link and lookup | `make model`, 9126bd2 |
| CI time | about 20 minutes | 800 s (13 min 20 s) on the CI machine at 9816359, with the global placement that drops the timing driver | 9816359 |
| Rebuild from a clean checkout | SIGNOFF PASS | not run for the current RTL; the last, run 15 at 2b9b964, gave SIGNOFF FAIL | run 15, 2b9b964 |
| `make signoff` wall time | (recorded) | 1 h 11 min from the swaps on (swaps 8 min, finish 6 min, sign-off command 30 min, own checks and views 27 min); the ECO round before them 1 h 33 min | run 17, 0094a3e |

`runs/signoff.csv` holds the figures of run 13 with its ECO round,
recorded by its `make signoff` at 8d568a7. Routed figures of each run are
in `runs/runs.rst`.

## Closed and open

Closed: the specification, interface, review table and protocol models; the
whole RTL at full size; the self-checking testbench and a test-mode bench;
the reference model; the constraints of the three modes; the flow from
synthesis to GDS, with a fixed outline, pins from the pin order files in
`pins/`, ties and constant nets repaired at placement, placement estimates
calibrated to extraction, a cclk tree built by script with an input buffer
at each clock port, repair on global-route parasitics, an ECO stage that
repairs on the extracted wires and routes the whole design again from its
guides, and threshold-voltage swaps on the routed database; on run 17,
0 router violations, lvs, routing and IR drop passing, hold in every mode
and corner, the scan enable's transitions within their bounds; `make
signoff` to a verdict; the own checks (scan shift, four-state reset, SLVT
share, starting utilization, clock skew and insertion, scan enable,
`link_epoch`); the hand-off views, their checks and the integration notes
(`make handoff`, `make handoff_checks`, `doc/integration.rst`); CI
through global placement.

Open, each with its row in `signoff/pending` and its figure in the table
above: setup at SS (-11.5 ps, 5 endpoints), one drc marker, clock slew and
cclk port skew at six registers of one leaf buffer, signal slew at four
pins, and the own clock report's cclk and tclk skew and insertion, which
are also worse than run 13's with its ECO round; their cause is read
(one subtree of the cclk tree whose routed nets detour), and the one mend
run so far (run 18) was not kept. The
record check fails until `runs/signoff.csv` is renewed from a run that is
to be kept. A signed-off build from a clean checkout is open. The two
mutants that the bench cannot catch at the ports and an unchecked bound of
the bench are listed in `doc/design_review.rst` section 6. The runs before
run 17 and what each decided are in `runs/`.

## Release

Release 1.1 is commit **ac352f8** (tag `release-1.1`). It builds run 13's
routed database from the RTL of b1dfa6a, before the reset and epoch fixes
of this RTL, and it is **not signed off**: its sign-off and misses are
recorded in `runs/r13_tree_repeaters.rst`, and its hand-off views were
built by `make handoff` in run 13's `make signoff` at 52b1650 and passed
their checks (none is committed). `signoff run signoff/berwick_pac.toml
--release` was not run on it, since items are open and the release bars
fail every open item. Release 1.0 (commit e020f0b, run 10) is superseded
by it.

Run 17 is not released. Against release 1.1 it carries the reset and epoch
fixes, meets hold in every mode, the `ltx_` output hold and capacitance,
and misses setup by less (-11.5 ps at 5 endpoints against -80.5 ps at
122), signal slew at fewer pins (4 against 83) and clock slew at fewer
(6 against 13); it misses cclk port skew, which run 13 with its ECO round met, and has
one drc marker, and its cclk and tclk skew and insertion are worse than
run 13's. It has not been built from a clean checkout.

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
`make grepair` (global route, the cclk tree's late branches hung again on
its guides, and repair), `make route` (detailed route),
`make eco` (repair on the extracted wires and a detailed route of the
changed nets), `make swap` (threshold-voltage swaps on the routed database,
no wire moved), `make finish`, `make handoff`, `make
handoff_checks`, `make bench`, `make testmode`, `make occ`, `make model`,
`make check`. `build/` is where every result goes; each stage runs again only
when the content of its inputs changes. `make place FLOW=build/other` runs
the flow in another folder.
