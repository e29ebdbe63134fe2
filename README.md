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

![Routed layout of run 9](runs/r09_final.png)

The picture is drawn by `flow/layout_image.py` from run 9's final database
with fill (`6_final.def`): the bank field with its two interleaved RAM rows,
the tag RAMs in the middle band, the queue RF in the west region and the
response RFs in the east region.

The design is **not signed off**. The RTL is frozen at commit 87001e2
(specification section 1). `make signoff FLOW=build/flow9 THREADS=10
SIGNOFF_FLAGS=--record ECO_MODES=` at commit 336a344 took run 9 from its
routed database (0 router violations) through fill, GDS and the whole
sign-off configuration. The verdict is **SIGNOFF OPEN**: 25 checks pass
(drc, lvs, routing, grid, macros, placement, structure, crossings, equiv,
gatesim, bench, coverage, mutants, power, ir, sdc, constrained, exceptions,
corners, parasitics, goals among them), and slack, clocks and electrical fail
and are listed in `signoff/pending` with their figures. The ECO stage was
left out of that run (`ECO_MODES=` empty), since its round on run 9 stopped
with DRT-1231 (`runs/r09_route_repair.rst`). Of the own checks that `make
signoff` runs next, utilization, SLVT share, scan shift, four-state reset and
the OCC simulations pass and the clock report fails on cclk, so `make
signoff` ends in failure. Run 8, the first routed layout, is in
`runs/r08_hold_buffers.rst`.

Run 10 (`runs/r10_cclk_tree.rst`) rebuilt the cclk tree by script and
moved the tie and constant-net repair to placement. Its tree stage and its
repair on global routes improved on run 9, but its detailed route was
stopped on Rect Only violations of the double-width clock trunk rule, since
changed to double spacing, so run 10 has no routed database and no sign-off
yet.

## Targets and results

Every figure below names the run and commit that made it; the runs are
described in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit throughput (all-hit stream) | 100 lines per 100 cycles | 100 | bench `test=workload`, 87001e2 |
| Hit latency | at most 8 cycles | 7 | bench `test=workload`, 87001e2 |
| Miss fill interval, 190 lclk round trip | at most 6 cycles | 5.94 (38 entries) | bench `test=workload`, 87001e2 |
| Bench, all twelve runs | BENCH PASS | pass, 17 s | `tb/run.sh`, 87001e2 |
| Coverage, lines and branches | 90% | pass (signoff) | `signoff --only coverage`, 87001e2 |
| Mutants | 26 of 30 and 14 of 20 | pass (29/30 and 19/20 at f9ce164) | `signoff --only mutants`, 87001e2 |
| Cells at synthesis | about 50,000 | 63,808 (run 6); 61,801 (run 7) | runs 6 and 7 |
| Setup, func, slow corner, placed | WNS no worse than -47 ps | -26.5 ps (run 6); -4.4 ps, TNS -12.5 ps (run 7) | run 6, 2e3f0f3; run 7, 87001e2 |
| Global route overflow, placed | 0 | 0 (run 6); 6 gcell edges (run 7) | run 6, 2e3f0f3; run 7, 87001e2 |
| Setup, func, slow, after the tree | no negative slack | -67.3 ps (TNS -0.37 ns) | run 7, ac52979 |
| Hold, fast, after the tree | no negative slack | -3.2 ps func, -19.4 ps capture | run 7, ac52979 |
| Hold buffers after the tree | as few as the skew allows | 12,101 (run 7); 2,512 (run 8); 2,601 func and 333 shift (run 9); 795 func, 141 shift, 196 capture (run 10) | run 7, ac52979; run 8, 45e3cc3; run 9, 1f2baae; run 10, 835b72e |
| Setup, func, slow, after the tree (run 10) | no negative slack | -10.1 ps (TNS -0.43 ns), placement estimates | run 10, 835b72e |
| Setup and hold on global routes after repair | no negative slack | -104.7 / +5.0 ps (run 9: -165.2 / -8.8) | run 10, 835b72e |
| Detailed route | 0 violations | 0 (runs 8 and 9); run 10 stopped at 206 (198 Rect Only on the trunk rule's nets) | run 8, 45e3cc3; run 9, 8416efd; run 10, 835b72e |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 25 pass; slack, clocks, electrical open | run 9, `make signoff`, 336a344 |
| Setup, routed, sign-off | no negative slack | -186.6 ps at SS, 1,412 endpoints (run 8: -271.4 ps) | run 9, `make signoff`, 336a344 |
| Hold, routed, sign-off | no negative slack | -14.9 ps at FF (func); -47.4 ps (shift); shift outputs -101.2 ps | run 9, `make signoff`, 336a344 |
| DRC, LVS, routing, IR | pass | pass; IR drop 2.84% (19.9 mV) | run 9, `make signoff`, 336a344 |
| Power on the bench workload | (recorded) | 185.6 mW, 155.0 mW of it in the RAMs | run 9, `make signoff`, 336a344 |
| Starting utilization | 48% | 48.00% (core 338.0 x 241.7 um) | runs 7 to 9, 87001e2 |
| Final utilization | (recorded) | 50.6%, 74,024 placed cells | run 9, `make signoff`, 336a344 |
| SLVT share of cells | at most 28% | 7.01% of 74,024 cells | run 9 routed, `scripts/vt_share.tcl` |
| Skew, cclk / lclk / pclk, slow | 80 ps | 338.3 / 4.6 / 20.3 ps routed (run 9); 112.3 / 25.1 / 20.8 ps on placement estimates, cclk registers alone 77 ps (run 10 tree) | run 9 routed; run 10 `5_cts.odb`, 835b72e; `scripts/clock_report.tcl` |
| Insertion, cclk / lclk / pclk, slow | at most 350 ps | 605.1 / 194.8 / 117.7 ps routed (run 9); 447.7 / 164.8 / 120.8 ps on placement estimates (run 10 tree) | run 9 routed; run 10 `5_cts.odb`, 835b72e; `scripts/clock_report.tcl` |
| Scan chains | at most 600 flip-flops, one domain | 26 chains, 53 to 568 | run 6, 2e3f0f3 |
| Scan shift simulation, routed netlist | every chain shifts | pass, 26 chains, 818 shift cycles | runs 8 and 9, `make scan_shift` |
| Four-state reset check | no control output unknown | pass, 27,457 samples | `make reset_xcheck` in run 9's `make signoff`, 336a344 |
| Clock-controller simulations | two full-width pulses | pass, both controllers | `make occ` in run 9's `make signoff`, 336a344 |
| Protocol models | no error | pass, link and lookup | `make model`, 9126bd2 |

`runs/signoff.csv` holds run 9's figures, recorded by its `make signoff`.
Routed figures of each run are in `runs/runs.rst`.

## Closed and open

Closed: the specification, interface, review table and protocol models; the
whole RTL at full size; the self-checking testbench and a test-mode bench;
the reference model; the constraints of the three modes; the flow from
synthesis to GDS, with a fixed outline, pins from the pin order files in
`pins/`, a cclk tree built by script, repair on global-route parasitics and
an ECO stage; routed GDS (runs 8 and 9) and `make signoff` to a verdict on
run 9; the own checks (scan shift, four-state reset, SLVT share, starting
utilization, clock skew and insertion); the hand-off views, their checks and the
integration notes (`make handoff`, `make handoff_checks`,
`doc/integration.rst`): on run 9's database the views were built, the LEF
check passes and the model check passes in func and shift at all three
corners, while the model check in capture has not run; CI through global
placement.

Open (`signoff/pending`): setup and hold on the routed layout; cclk skew and
insertion, clock slew and port-register skew (run 10's tree is not routed
yet, and its insertion misses 350 ps by about 100 ps on estimates); the
electrical misses, repaired at placement since run 10 but not yet signed
off; the ECO stage's retry after DRT-1231, which has not run; the
calibration of placement estimates proposed in
`runs/r09_wire_correlation.rst`, not yet run; CI time (about 44 minutes
against an aim of 20). Release 1.0 is not cut: no routed database of the
present flow exists, so `make signoff` would not reproduce run 9's figures.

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
the flow through global placement (`make global`: synthesis, scan,
floorplan, power grid, global placement, scan stitching and tie cells, with
the timing of each mode and the check for unconstrained endpoints). On that
database it then runs the early sign-off, the floorplan check (outline,
utilization, macros, keep-outs, pins against `pins/`, chains, layers), the
starting utilization and the scan shift simulation side by side. At commit
b189e4e it took 24 min 51 s on this machine with `THREADS=4`, while a
ten-thread route stage shared the cores; synthesis to the power grid took
8 minutes, the global stage with its timing reports 14, and the checks of the
placed design 6. Run one after the other at commits
68ccfba and b10b740, the same steps took 2,469 s and 2,646 s. The aim of
20 minutes is still missed.

`make signoff` builds the design from a clean checkout to GDS, runs the
sign-off command on every group, mode and corner, and then the own checks
(`make own_checks`: utilization, SLVT share, clock skew and insertion at
every mode and corner, four-state reset, scan shift, OCC simulations). Where
the sign-off command does not measure a target, the own check stands in; its
result is not a sign-off.

Other targets: `make global`, `make place`, `make groute`, `make cts`,
`make route`, `make eco`, `make finish`, `make handoff`, `make
handoff_checks`, `make bench`, `make testmode`, `make occ`, `make model`,
`make check`. `build/` is where every result goes; each stage runs again only
when the content of its inputs changes. `make place FLOW=build/other` runs
the flow in another folder.
