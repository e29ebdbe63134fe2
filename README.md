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

![Routed layout of run 19](runs/r19_final.png)

The picture is drawn by `flow/layout_image.py` from the final database of
run 19 (`build/flow19/6_final.def`, `make signoff` at f633bb6): the bank
field with its two interleaved RAM rows, the tag RAMs in the middle band,
the queue RF in the west region and the response RFs in the east region.

The design is **not signed off**. The RTL at this commit counts transmit
credits and passes export beats from the first edge after their reset port
rises, and holds the lclk half's requests while the cclk reset that steps
the epoch is seen (specification sections 8.1 and 8.3). The scan enable's
transitions are timed by the own check `make scan_enable` on
`constraints/scan_enable.sdc`, which gives its reason.

**A clean checkout does not build run 19's layout.** `make signoff` from a
clean checkout of 073d0af, run on two other machines, gave SIGNOFF FAIL on
items that run 19 meets: setup at SS -32.2 ps at 13 endpoints
(`exp_in_data[509]` to `u_export.g_slice[3].first_data[125]`, func and
capture), cclk port skew 60.2 ps at SS against 47.15 ps (111 of 3,514
port registers over, func and capture), one V1.S.2 marker, and the record
of setup slack (-32.2 ps against run 19's -4.6 ps); those figures are
read from its sign-off output, and its build was not on this machine.
The same make here, run 20 (`runs/r20_clean_checkout.rst`), gave run 17's
figures up to the clock tree, but its global route of that tree
overflowed on 58 gcell edges (run 19: 16) and put seven of the eight
trunk repeaters of the cclk tree 12.6 to 35.5 ps later than placement
estimates, the median register 35.6 ps later (417.0 against 381.4 ps at
SS), where run 19's guides kept the tree as estimated; the early
subtree of the one repeater left as estimated is the cause read for the
port skew miss. The branch step of the global route stage moves late
level-1 buffers only, and the repair on those guides ended at -57.5 ps of
setup (run 19: -31.5 ps). Run 20 routed with 0 violations (2 h 50 min)
and read setup -105.1 ps at SS on its extracted wires before the ECO
round (run 19: -58.1 ps) and -67.2 ps after the round's func repair (run
19: -32.7 ps); it was in the ECO round's route at this commit and has no
sign-off. Each of these misses has a row in
`signoff/pending` with its figure; the recorded figures in
`runs/signoff.csv` are still run 19's.

Run 19 (`runs/r19_branch_guides.rst`) is the RTL of
9b19c0f with the placement and clock-tree stage of run 17, then the
global route stage of f633bb6, which hangs the late level-1 buffers of
the cclk tree again on the guides' parasitics before any repair
(`flow/guides.tcl`, `flow/branches.tcl`), the repair on the guides, the
detailed route (0 violations), the ECO round (its route 0 violations), the
swaps and finish. `make signoff FLOW=build/flow19 THREADS=8
ROUTE_THREADS=10 SIGNOFF_FLAGS=--record` at f633bb6 gave **SIGNOFF FAIL**,
24 groups passing (lvs, routing, ir, parasitics, equiv, gatesim, rtl,
bench, coverage, mutants and crossings among them):

- slack fails on output setup at SS in func and capture: -4.6 ps at 4 of
  1,163 output endpoints, `u_asm.read_slot[1]` to `attr_data[490]`
  through the select buffer tree of the output mux. Internal setup meets
  at SS (+15.9 ps); hold passes in every mode and corner (worst +4.1 ps at
  FF).
- clocks fails on clock slew: 70.8 ps at TT at 6 register clock pins
  against 60 ps. cclk port skew passes (28.7 ps at SS against 47.15 ps).
- electrical is open on signal slew: 5 pins at SS, worst 0.3457 ns
  against 0.32 ns.
- drc reads 0 markers; it and the other groups also failed because
  run 17's pending rows for setup, port skew and V1.S.2 had nothing under
  them. Those rows are gone at this commit, and rows for output setup
  were added.
- record is N/A: `--record` wrote run 19's figures to `runs/signoff.csv`.

The excerpt is `runs/r19_signoff_excerpt.txt`. Each miss has a row in
`signoff/pending` with its cause; with the rows of this commit,
`signoff run signoff/berwick_pac.toml -D flow=build/flow19 --only
slack,drc,clocks,electrical --out build/signoff/pendchk19` read drc
PASS and slack, clocks and electrical OPEN, each on its rows (SIGNOFF
PARTIAL, the other groups not run in it).
Of the own checks in the same make, utilization (47.98%), SLVT share
(7.63% of 75,179 cells), the scan enable check, four-state reset, scan
shift, the OCC simulations and `link_epoch` pass, and the hand-off views
and their checks pass; the clock report fails (cclk skew 135.4 ps and
insertion 399.7 ps at slow, against 80 and 350 ps).

Against the figures listed before for these misses (run 13 with its ECO
round), run 19's cclk skew at slow (135.4 against 136.3 ps) and tclk skew
in shift (135.4 against 151.2 ps) are better; cclk skew at typical and
fast (108.5 and 96.0 ps against 107.7 and 95.8), tclk skew in capture
(281.3 against 280.7 ps) and cclk insertion (399.7, 320.1 and 279.1 ps
against 382.2, 310.9 and 275.8; tclk 425.5 against 420.8 ps) are worse.
The late subtree of run 17, whose level-2 net detoured around bank 0's
tag RAM, is gone; what is left is a RAM clock pin at 264.3 ps, ahead of
the registers by the tree stage's design, and a tail of up to 30.1 ps
after the median in three level-3 subtrees. The hang of late branches on
the routed wires in the ECO round (run 18) is kept outside the flow and
CI as `flow/eco_branches.tcl`, which runs as part of `flow/eco.tcl` at
0aa0c05; `flow/touch.tcl` (a repair with only the changed nets routed
again beside the kept wires) runs at 66468b5 on run 17's ECO database.

Earlier runs and their sign-offs are recorded in `runs/` (`runs/runs.rst`
lists them); release 1.1 (below) is run 13's layout.

## Targets and results

Every figure below names the run and commit that made it; the runs are
described in `runs/`. "Run 19" is `make signoff FLOW=build/flow19 THREADS=8
ROUTE_THREADS=10 SIGNOFF_FLAGS=--record` at f633bb6, whose sign-off command
wrote `build/signoff/full` (kept as `build/signoff/full19`) and whose own
checks and views ran in the same make.

| Hit throughput (all-hit stream) | 100 lines per 100 cycles | 100 | run 19 sign-off (bench `test=workload`), f633bb6 |
| Hit latency | at most 8 cycles | 7 | run 19 sign-off, f633bb6 |
| Miss fill interval, 190 lclk round trip | at most 6 cycles | 5.94 | run 19 sign-off, f633bb6 |
| Bench, all runs | BENCH PASS | pass | run 19 sign-off, f633bb6 |
| Coverage, lines and branches | 90% | pass, 100% of 679 lines and of 289 branches | run 19 sign-off, f633bb6 |
| Mutants | 85% and 70% | pass, 29/30 and 19/20 (two survivors of the design's own bench listed in `doc/design_review.rst`) | run 19 sign-off, f633bb6 |
| Cells at synthesis | about 50,000 | 61,870 | run 19 sign-off, f633bb6 |
| Starting utilization | 48% | 47.98% (core 338.04 x 241.65 um) | run 19, `make utilization`, f633bb6 |
| Die area | at most 84,211 um2 | 84,210 um2 | run 19 sign-off, f633bb6 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 24 pass; slack, drc and clocks fail, electrical open, record N/A (recorded) | run 19, f633bb6 |
| Setup, routed | no negative slack | output setup -4.6 ps at SS, 4 of 1,163 output endpoints (func and capture); internal setup +15.9 ps at SS; TT +68.1 ps, FF +101.6 ps | run 19 sign-off, f633bb6 |
| Hold, routed | no negative slack | pass in every mode and corner, worst +4.1 ps at FF (shift and `ltx_` outputs included) | run 19 sign-off, f633bb6 |
| cclk port register skew | 47.15 ps | 28.7 ps at SS, 25.0 at TT, 22.9 at FF, 0 of 3,514 registers over | run 19 sign-off, f633bb6 |
| Clock slew, TT | 60 ps | 70.8 ps at 6 of 13,806 register clock pins | run 19 sign-off, f633bb6 |
| Signal slew | 0.32 ns | 5 pins over at SS, none at TT and FF, worst 0.3457 ns | run 19 sign-off, f633bb6 |
| DRC | no marker | 0 markers (deck of 258 rules) | run 19 sign-off, f633bb6 |
| LVS, routing, IR drop | pass | pass; IR drop 2.85% (19.9 mV) | run 19 sign-off, f633bb6 |
| Scan enable transitions | fall before the first launch pulse (4,715 ps cclk, 5,000 ps lclk), rise before the first shift edge (10,000 ps) | fall 2,795.5 ps (cclk) and 2,638.4 ps (lclk), rise 4,481.9 ps, at slow | run 19, `make scan_enable`, f633bb6 |
| Skew, cclk / lclk / pclk, slow | 80 ps | 135.4 / 31.1 / 17.7 ps; cclk 108.5 typical, 96.0 fast. Listed before from run 13 with its ECO round: 136.3 / 107.7 / 95.8 ps, so typical is 0.8 ps and fast 0.2 ps worse; cause: a RAM clock pin at 264.3 ps ahead of the registers by design, and registers up to 30.1 ps after the median in three subtrees | run 19, `scripts/clock_report.tcl`, f633bb6 |
| Insertion, cclk / lclk / pclk, slow | at most 350 ps | 399.7 / 171.4 / 112.7 ps; cclk 320.1 typical, 279.1 fast (both meet 350 ps). Worse than listed from run 13 with its ECO round (382.2 / 310.9 / 275.8 ps) by 17.5, 9.2 and 3.3 ps; cause: mean register 369.6 ps and a tail of 30.1 ps after it in three level-3 subtrees | run 19, `scripts/clock_report.tcl`, f633bb6 |
| tclk, slow | 80 ps skew, 350 ps insertion | shift 135.4 ps skew (listed 151.2), 425.5 ps insertion (listed 420.8, 4.7 ps worse); capture 281.3 ps skew (listed 280.7, 0.6 ps worse); the same cause as cclk | run 19, `scripts/clock_report.tcl`, f633bb6 |
| Detailed route | 0 violations | 0 after eight passes (1 h 18 min, 34.1 GB); the ECO round's route from the guides 0 (1 h 15 min, 36.9 GB), both at 10 threads | run 19, f633bb6 |
| Power on the bench workload | (recorded) | 187.2 mW, 155.0 mW of it in the RAMs, 11.3 mW in clock trees | run 19 sign-off, f633bb6 |
| Final utilization | (recorded) | 50.7%, 75,179 placed cells | run 19 sign-off, f633bb6 |
| SLVT share of cells | at most 28% | 7.63% of 75,179 cells | run 19, `make vt_share`, f633bb6 |
| Scan chains | at most 600 flip-flops, one domain | 26 chains, 53 to 562 | run 13 (`reports/scan_chains.txt`) |
| Scan shift simulation, routed netlist | every chain shifts | pass, 26 chains, 818 shift cycles | run 19, `make scan_shift`, f633bb6 |
| Four-state reset check | no control output unknown | pass, 27,457 samples | run 19, `make reset_xcheck`, f633bb6 |
| Clock-controller simulations | two full-width pulses | pass, both controllers | run 19, `make occ`, f633bb6 |
| Epoch order across the crossing | no request sent with the new epoch | pass, 6,400 trials with 0 to 600 ps of delay on one synchronized bit | run 19, `make link_epoch`, f633bb6 |
| Hand-off views | checks pass | LEF: 2,122 pins on side, layer and offset; model: 64 arcs of 48 ports within 2 ps in every mode and corner, worst 1.02 ps | run 19, `make handoff_checks`, f633bb6 |
| Protocol models | no error | pass, link and lookup | `make model`, 9126bd2 |
| CI time | about 20 minutes | 800 s (13 min 20 s) on the CI machine at 9816359, with the global placement that drops the timing driver | 9816359 |
| Rebuild from a clean checkout | SIGNOFF PASS | SIGNOFF FAIL: setup -32.2 ps at SS at 13 endpoints, cclk port skew 60.2 ps, one V1.S.2 marker, record of setup slack; read from its sign-off output on two other machines. Run 20, the same make here: 58 overflowing gcell edges, setup -57.5 ps at SS after the repair on the guides and -105.1 ps on the extracted wires before the ECO round; no sign-off yet | make signoff at 073d0af; run 20, 073d0af |
| `make signoff` wall time | (recorded) | 4 h 0 min from the detailed route on (route 1 h 24 min, ECO round 1 h 28 min, swaps and finish about 16 min, sign-off command 26 min, own checks and views about 20 min); the global route stage before it 32 min | run 19, f633bb6 |

`runs/signoff.csv` holds the figures of run 19, recorded by its `make
signoff` at f633bb6. Routed figures of each run are
in `runs/runs.rst`.

## Closed and open

Closed: the specification, interface, review table and protocol models; the
whole RTL at full size; the self-checking testbench and a test-mode bench;
the reference model; the constraints of the three modes; the flow from
synthesis to GDS, with a fixed outline, pins from the pin order files in
`pins/`, ties and constant nets repaired at placement, placement estimates
calibrated to extraction, a cclk tree built by script with an input buffer
at each clock port, its late branches hung again on the global route's
guides, repair on global-route parasitics, an ECO stage that
repairs on the extracted wires and routes the whole design again from its
guides, and threshold-voltage swaps on the routed database; on run 19,
0 router violations, lvs, routing, IR drop and drc passing, internal
setup, hold in every mode and corner and cclk port skew met, the scan
enable's transitions within their bounds; `make
signoff` to a verdict; the own checks (scan shift, four-state reset, SLVT
share, starting utilization, clock skew and insertion, scan enable,
`link_epoch`); the hand-off views, their checks and the integration notes
(`make handoff`, `make handoff_checks`, `doc/integration.rst`); CI
through global placement.

Open, each with its row in `signoff/pending` and its figure in the table
above: output setup at SS (-4.6 ps, 4 output endpoints), clock slew at six
registers of one leaf buffer, signal slew at five pins, and the own clock
report's cclk and tclk skew and insertion; of these, cclk skew at typical
and fast, tclk skew in capture and every insertion figure are also worse
than the figures listed before from run 13 with its ECO round, by 0.2 to
17.5 ps, each with its cause. A clean checkout builds another layout
than run 19 from the global route on, and its sign-off fails on setup
(-32.2 ps at 13 endpoints), cclk port skew (60.2 ps), one V1.S.2 marker
and the record of setup slack, each with its row in `signoff/pending`;
run 20, that build on this machine, has no sign-off yet, the rows carried
over from run 19 give run 19's figures, and no change has been tried
against the four misses. `doc/integration.rst` still gives run 13's figures and
has not been brought to run 19's.
The two mutants that the bench cannot catch at the ports and an unchecked
bound of the bench are listed in `doc/design_review.rst` section 6. The
runs before run 19 and what each decided are in `runs/`.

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

Run 19 is not released. Against release 1.1 it carries the reset and
epoch fixes, meets internal setup, hold in every mode, cclk port skew, drc
and the `ltx_` output hold and capacitance, misses output setup by 4.6 ps
at 4 endpoints (release 1.1: setup -80.5 ps at 122), signal slew at fewer
pins (5 against 83) and clock slew at fewer (6 against 13); its cclk skew
at slow and tclk skew in shift are better than run 13's and the other
clock report figures worse by 0.2 to 17.5 ps. A clean checkout does not
build it (above).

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
| `scripts/` | own checks that sign-off does not make, and probes that read a database (`clock_sinks.tcl`, `clock_subtrees.py`, `tree_arrivals.tcl`, `tree_compare.py`) |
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
