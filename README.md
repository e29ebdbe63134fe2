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

![Placed layout of run 3](runs/layout.png)

The picture is drawn by `flow/layout_image.py` from run 3's global-route
database.

The design is **not signed off**. It has been taken through placement and a
global route that still overflows; clock tree, detailed routing, GDS and the
full sign-off run are still open.

## Targets and results

Every figure below names the run that made it; the runs are described in
`runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit throughput (all-hit stream) | 100 lines per 100 cycles | 100 | bench `test=workload`, 4c51dd2 |
| Hit latency | at most 8 cycles | 6 | bench `test=workload`, 4c51dd2 |
| Miss fill interval, 190 lclk round trip | at most 6 cycles | 5.63 | bench `test=workload`, 4c51dd2 |
| Bench, all twelve runs | BENCH PASS | pass, 24 s | `tb/run.sh`, 4c51dd2 |
| Coverage, lines and branches | 90% | passed | `signoff --only coverage`, 713679a |
| Mutants | 26 of 30 and 14 of 20 | not drawn: the clean run fails (open) | `signoff --only mutants`, 8878aec |
| Setup, func, slow corner, placed | WNS no worse than -47 ps at this stage | -122.6 ps (TNS -93.5 ns) | run 3, 21499ed |
| Setup, all modes, routed | no negative slack | not routed yet | |
| Hold, fast corner, placed | no negative slack | -6.1 ps before the clock tree | run 3, 21499ed |
| Global route overflow | 0 | 4,507 gcell edges | run 3, 21499ed |
| Starting utilization | 48% | 48.00% (core 338.3 x 241.7 um) | run 3, 21499ed |
| SLVT share of cells | at most 28% | 0% (no SLVT cell is offered to the flow yet) | run 3, 21499ed |
| Skew per domain | 80 ps | no clock tree yet | |
| Insertion delay | at most 350 ps | no clock tree yet | |
| Static IR drop | 3% per rail | not run | |
| Clock-controller simulations | two full-width pulses | pass, both controllers | `make occ`, de626e5 |
| Protocol models | no error | pass, link and lookup | `make model`, 9126bd2 |

## Closed and open

Closed: the specification, interface, review table and protocol models; the
whole RTL at full size; the self-checking testbench with its directed cases
and the reference model; the constraints of the three modes; the flow through
synthesis, scan insertion, floorplan, power grid, placement and global route;
CI.

Open:

- placed timing: run 3 misses the -47 ps placement target at -122.6 ps; the
  stage-4 change of commit 4c51dd2 is not measured yet, because run 4 stopped
  in a scan-stitch loop that is now mended (runs/r04_scan_stitch_hang.rst);
- global route overflows by 4,507 in one strip over the third data-RAM pair
  (runs/r03_final_rtl_placement.rst), so R8 is not closed;
- the mutant draw stops at its clean run, because one bench run fails on the
  RTL as Yosys reads it while it passes on the RTL itself (`signoff/pending`);
- clock tree, routing, GDS, the hand-off views and the own scripts for skew,
  insertion, SLVT share and scan shift (`make cts` and later stages are not
  written yet);
- hold repair, which waits for the clock tree.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, link-layer model, scoreboard; macro and cell models |
| `model/` | behavioral reference model of the block at its ports |
| `formal/` | Murphi models of the link protocol and the lookup pipeline |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `flow/` | Yosys and OpenROAD stage scripts and their settings |
| `scripts/` | own checks that sign-off does not make |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review table, models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | clock-controller check; project inputs in `tests/cases/` |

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
lock,design,bench,coverage,mutants`, the flow through placement, the early
sign-off run on the placed database and the floorplan check. CI takes about
an hour, most of it placement, against an aim of 20 minutes.

Other targets: `make place`, `make groute`, `make bench`, `make occ`,
`make model`, `make check`, `make signoff`. `build/` is where every result
goes; each stage runs again only when the content of its inputs changes.
`make place FLOW=build/other` runs the flow in another folder.
