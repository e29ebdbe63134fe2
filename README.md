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

![Routed layout of run 20](runs/r20_final.png)

The picture is drawn by `flow/layout_image.py` from the final database of
run 20 (`build/flow/6_final.def`, `make signoff` from a clean checkout of
073d0af): the bank
field with its two interleaved RAM rows, the tag RAMs in the middle band,
the queue RF in the west region and the response RFs in the east region.

The design is **not signed off**. The RTL at this commit counts transmit
credits and passes export beats from the first edge after their reset port
rises, and holds the lclk half's requests while the cclk reset that steps
the epoch is seen (specification sections 8.1 and 8.3). The scan enable's
transitions are timed by the own check `make scan_enable` on
`constraints/scan_enable.sdc`, which gives its reason.

**Current layout: run 20.** It is `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of 073d0af, whose RTL (9b19c0f) and flow are this
commit's, run on this machine with the defaults (`runs/r20_clean_checkout.rst`).
It gave **SIGNOFF FAIL**, 24 groups passing (lvs, routing, ir, parasitics,
equiv, gatesim, rtl, bench, coverage, mutants and crossings among them):

- slack is open on setup at SS in func and capture: -31.6 ps at 13 of
  31,400 endpoints, `exp_in_data[509]` to
  `u_export.g_slice[3].first_data[125]`, an input path with three hold
  buffers whose capture register clocks 41.5 ps before the port budget's
  reference register; and on output setup at SS: -15.2 ps at 22 of 1,163
  output endpoints, `u_asm.read_slot[1]` to `attr_data[490]`. Setup meets
  at TT (+115.2 ps) and FF (+193.3 ps); hold passes in every mode and
  corner (worst +3.5 ps at FF).
- clocks fails on cclk port skew: 60.0 ps at SS, 54.6 at TT and 52.4 at
  FF against 47.15 ps, 107, 88 and 85 of 3,514 port registers over, the
  furthest `u_asm.gen_buffer[0].line[206]`. Clock slew passes.
- drc is open on one V1.S.2 marker at (303.11, 90.89).
- clocks, electrical and record also failed because the rows for clock
  slew, signal slew and the record of setup slack, carried from run 19,
  had nothing under them; those rows are gone at this commit. `--record`
  wrote run 20's figures to `runs/signoff.csv`.

Each miss has a row in `signoff/pending` with its figure and cause. The
same make on two other machines gave the same items with slightly other
figures (setup -32.2 ps at the same 13 endpoints, port skew 60.2, 54.8 and
52.6 ps, the V1.S.2 marker at the same place), read from its sign-off
output. The excerpt is `runs/r20_signoff_excerpt.txt` and the layout
picture `runs/r20_final.png`.

The cause read for the setup and port skew misses is the global route of
the cclk tree: it reached seven of the eight trunk repeaters 12.6 to 35.5
ps later than placement estimates and the eighth as estimated, so the
1,116 registers below that one read a median 41.2 ps before the tree's,
and the branch step of the global route stage moves only late level-1
buffers. A step that holds such a subtree back with a chain of buffers at
its level-3 buffer's input was judged on run 20's guides
(`scripts/holdback_guides.tcl`, `scripts/port_spread.tcl`): the port
registers' furthest from their mean went from 79.2 to 40.5 ps on the
repaired guides, and setup after the repair on the guides from -57.5 to
-36.9 ps at SS. That step in the flow is commit a6b3fec on the branch
`holdback`, not on main; run 21, `make signoff` at that commit on run
20's stages up to the clock tree, was in its detailed route at this
commit and has no routed figure.

Of the own checks in the same make, utilization (47.98%), SLVT share
(9.20% of 75,782 cells), the scan enable check, four-state reset, scan
shift, the OCC simulations and `link_epoch` pass, and the hand-off views
and their checks pass; the clock report fails (cclk skew
179.6 ps and insertion 442.4 ps at slow, against 80 and 350 ps), worse
than the figures listed before from run 13 with its ECO round (136.3 and
382.2 ps) and than run 19's (135.4 and 399.7 ps), for the cause above.

Run 19 (`runs/r19_branch_guides.rst`), the layout listed before, is the
same RTL and flow on run 17's stages up to the clock tree; its global
route, which a clean checkout does not repeat, kept the cclk tree as
estimated, and it met setup inside the block (+15.9 ps), cclk port skew
(28.7 ps) and drc, and missed output setup by 4.6 ps, clock slew at 6
pins and signal slew at 5 (`runs/r19_signoff_excerpt.txt`).

Earlier runs and their sign-offs are recorded in `runs/` (`runs/runs.rst`
lists them); release 1.1 (below) is run 13's layout.

## Targets and results

Every figure below names the run and commit that made it; the runs are
described in `runs/`. "Run 20" is `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of 073d0af (THREADS=8, ROUTE_THREADS=10), whose
sign-off command wrote `build/signoff/full` (kept as
`build/signoff/full20`) and whose own checks and views ran in the same
make; 073d0af has the RTL and flow of this commit.

| Hit throughput (all-hit stream) | 100 lines per 100 cycles | 100 | run 20 sign-off (bench `test=workload`), 073d0af |
| Hit latency | at most 8 cycles | 7 | run 20 sign-off, 073d0af |
| Miss fill interval, 190 lclk round trip | at most 6 cycles | 5.94 | run 20 sign-off, 073d0af |
| Bench, all runs | BENCH PASS | pass | run 20 sign-off, 073d0af |
| Coverage, lines and branches | 90% | pass, 100% of 679 lines and of 289 branches | run 20 sign-off, 073d0af |
| Mutants | 85% and 70% | pass, 29/30 and 19/20 (two survivors of the design's own bench listed in `doc/design_review.rst`) | run 20 sign-off, 073d0af |
| Cells at synthesis | about 50,000 | 61,870 | run 20 sign-off, 073d0af |
| Starting utilization | 48% | 47.98% (core 338.04 x 241.65 um) | run 20, `make utilization`, 073d0af |
| Die area | at most 84,211 um2 | 84,210 um2 | run 20 sign-off, 073d0af |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 24 pass; clocks, electrical and record fail (electrical and record only on rows with nothing under them, now removed), slack and drc open | run 20, 073d0af |
| Setup, routed | no negative slack | -31.6 ps at SS at 13 of 31,400 endpoints (input paths of `exp_in_data`, func and capture); output setup -15.2 ps at SS at 22 of 1,163 output endpoints; TT +115.2 ps, FF +193.3 ps | run 20 sign-off, 073d0af |
| Hold, routed | no negative slack | pass in every mode and corner, worst +3.5 ps at FF | run 20 sign-off, 073d0af |
| cclk port register skew | 47.15 ps | 60.0 ps at SS, 54.6 at TT, 52.4 at FF; 107, 88 and 85 of 3,514 registers over | run 20 sign-off, 073d0af |
| Clock slew, TT | 60 ps | pass | run 20 sign-off, 073d0af |
| Signal slew | 0.32 ns | pass | run 20 sign-off, 073d0af |
| DRC | no marker | 1 V1.S.2 marker at (303.11, 90.89) | run 20 sign-off, 073d0af |
| LVS, routing, IR drop | pass | pass; IR drop 2.85% (19.9 mV) | run 20 sign-off, 073d0af |
| Scan enable transitions | fall before the first launch pulse (4,715 ps cclk, 5,000 ps lclk), rise before the first shift edge (10,000 ps) | fall 2,792.0 ps (cclk) and 2,664.7 ps (lclk), rise 4,479.6 ps, at slow | run 20, `make scan_enable`, 073d0af |
| Skew, cclk / lclk / pclk, slow | 80 ps | 179.6 / 31.7 / 17.3 ps; cclk 149.2 typical, 137.4 fast. Listed before from run 13 with its ECO round: 136.3 / 107.7 / 95.8 ps, so 43.3, 41.5 and 41.6 ps worse; cause: a RAM clock pin at 262.8 ps ahead of the registers by design, and the latest register 34.8 ps after the mean, the tree arriving later on its global route than estimated | run 20, `scripts/clock_report.tcl`, 073d0af |
| Insertion, cclk / lclk / pclk, slow | at most 350 ps | 442.4 / 171.7 / 112.5 ps; cclk 363.1 typical (over 350 ps), 323.7 fast. Worse than listed from run 13 with its ECO round (382.2 / 310.9 / 275.8 ps) by 60.2, 52.2 and 47.9 ps; cause: the median register 35.6 ps later on the guides than on placement estimates, the mean register at 407.6 ps | run 20, `scripts/clock_report.tcl`, 073d0af |
| tclk, slow | 80 ps skew, 350 ps insertion | shift 179.6 ps skew (listed 151.2, 28.4 ps worse), 478.5 ps insertion (listed 420.8, 57.7 ps worse); capture 302.4 ps skew (listed 280.7, 21.7 ps worse); the same cause as cclk | run 20, `scripts/clock_report.tcl`, 073d0af |
| Detailed route | 0 violations | 0 after eight passes (2 h 50 min, 34.2 GB); the ECO round's route from the guides 0 after seven (2 h 40 min, 36.8 GB), both at 10 threads | run 20, 073d0af |
| Power on the bench workload | (recorded) | 187.7 mW, 155.0 mW of it in the RAMs, 11.2 mW in clock trees | run 20 sign-off, 073d0af |
| Final utilization | (recorded) | 50.8%, 75,782 placed cells | run 20 sign-off, 073d0af |
| SLVT share of cells | at most 28% | 9.20% of 75,782 cells | run 20, `make vt_share`, 073d0af |
| Scan chains | at most 600 flip-flops, one domain | 26 chains, 53 to 562 | run 13 (`reports/scan_chains.txt`) |
| Scan shift simulation, routed netlist | every chain shifts | pass, 26 chains, 818 shift cycles | run 20, `make scan_shift`, 073d0af |
| Four-state reset check | no control output unknown | pass, 27,457 samples | run 20, `make reset_xcheck`, 073d0af |
| Clock-controller simulations | two full-width pulses | pass, both controllers | run 20, `make occ`, 073d0af |
| Epoch order across the crossing | no request sent with the new epoch | pass, 6,400 trials with 0 to 600 ps of delay on one synchronized bit | run 20, `make link_epoch`, 073d0af |
| Hand-off views | checks pass | LEF: 2,122 pins on side, layer and offset; model: 64 arcs of 48 ports within 2 ps in every mode and corner, worst 1.09 ps | run 20, `make handoff_checks`, 073d0af |
| Protocol models | no error | pass, link and lookup | `make model`, 9126bd2 |
| CI time | about 20 minutes | 800 s (13 min 20 s) on the CI machine at 9816359, with the global placement that drops the timing driver | 9816359 |
| Rebuild from a clean checkout | SIGNOFF PASS | SIGNOFF FAIL, as above: run 20 is that rebuild. On two other machines the same make gave the same items, setup -32.2 ps and port skew 60.2 ps at SS (read from its sign-off output) | run 20, 073d0af; make signoff at 073d0af elsewhere |
| `make signoff` wall time | (recorded) | synthesis to the clock tree 56 min, global route stage 43 min, detailed route 3 h 1 min, ECO round 3 h 7 min (run again from its start after a stop; its route 2 h 40 min), swaps and finish 23 min, sign-off command 39 min, own checks and views 38 min, 9 h 27 min in all without the first start of the ECO round | run 20, 073d0af |

`runs/signoff.csv` holds the figures of run 20, recorded by its `make
signoff` from a clean checkout of 073d0af. Routed figures of each run are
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
guides, and threshold-voltage swaps on the routed database; on run 20,
0 router violations, lvs, routing and IR drop passing, hold in every mode
and corner, clock slew and signal slew met, the scan enable's
transitions within their bounds; `make
signoff` to a verdict; the own checks (scan shift, four-state reset, SLVT
share, starting utilization, clock skew and insertion, scan enable,
`link_epoch`); the hand-off views, their checks and the integration notes
(`make handoff`, `make handoff_checks`, `doc/integration.rst`); CI
through global placement.

Open, each with its row in `signoff/pending` and its figure in the table
above, on run 20, which is what a clean checkout builds: setup at SS
(-31.6 ps at 13 input endpoints), output setup at SS (-15.2 ps at 22
output endpoints), cclk port skew (60.0 ps at SS against 47.15 ps), one
V1.S.2 marker, and the own clock report's cclk and tclk skew and
insertion, all worse than the figures listed before from run 13 with its
ECO round, by 21.7 to 60.2 ps, with their cause. The hold-back of early
cclk subtrees on the guides, the change tried against the setup and port
skew misses, is on the branch `holdback` (a6b3fec) and not yet routed.
The output setup paths and the V1.S.2 vias of run 20 were not read.
`doc/integration.rst` still gives run 13's figures and has not been
brought to run 20's.
The two mutants that the bench cannot catch at the ports and an unchecked
bound of the bench are listed in `doc/design_review.rst` section 6. The
runs before run 20 and what each decided are in `runs/`.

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

Runs 19 and 20 are not released. Against release 1.1, run 20 carries the
reset and epoch fixes, meets hold in every mode, clock slew, signal slew
and the `ltx_` output hold and capacitance, and misses setup by 31.6 ps at
13 endpoints (release 1.1: -80.5 ps at 122), output setup by 15.2 ps,
cclk port skew and one V1.S.2 marker; its clock report figures are worse
than run 13's by 21.7 to 60.2 ps.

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
| `scripts/` | own checks that sign-off does not make, and probes that read a database (`clock_sinks.tcl`, `clock_subtrees.py`, `tree_arrivals.tcl`, `tree_compare.py`, `holdback_guides.tcl`, `port_spread.tcl`), and `signoff_excerpt.py` for the excerpts in `runs/` |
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
