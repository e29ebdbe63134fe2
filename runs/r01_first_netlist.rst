.. ===========================================================================
.. r01_first_netlist.rst: first synthesis and placement of the full RTL
.. ===========================================================================

======================================
Run 1: first netlist through placement
======================================

1. Setup
========

The run took the whole RTL, as it stood in the working tree before commit
``21499ed``, through synthesis, scan swap, floorplan, power grid and
timing-driven placement with ideal clocks, 8 threads, slow corner, 5% OCV,
10% on the macros and 30 ps setup uncertainty.

2. Result
=========

Synthesis gave 65,161 cells, of which 13,241 flip-flops and 70 clock gates,
with 8,025 um2 of logic beside 29,445 um2 of macros. The scan netlist's
9,616 um2 set a core of 337.6 x 241.1 um at 47.99%. The placement failed the
timing target by a wide margin.

The table below gives the placed timing.

==========================  ==========  ===========  ==============
Step                        WNS (ps)    TNS (ns)     Endpoints
==========================  ==========  ===========  ==============
before repair_timing        -503.4      -2,055.8     6,157
placed, func                -246.2      -1,102.3     5,930
placed, capture             -246.8      -1,171.8
placed, shift               +7,145.0    0
hold, fast corner           -9.7        -0.52
==========================  ==========  ===========  ==============

3. Diagnosis
============

The violators were grouped by register. Two families held almost all of
them, and both were logic depth in the RTL rather than placement.

* The 4,096 pin-table bits were set straight from the stage-4 decision, so the
  40-entry handle compare ran on into the pin writes of all four banks
  (-246 ps).
* The assembler's head-entry decision drove the address pins of all 16 data
  RAMs, whose last two buffers took 150 and 179 ps of wire across the bank
  field (-245 ps).

A floorplan defect was also found: ``place_macro`` snaps a macro's M4 pins to
the tracks, which lifted the north data RAMs 42 nm out of the core. The
macro legality check in the floorplan script stopped the stage, and the north
row is now asked for at the next track below.

4. Fix
======

The pin set was moved one edge after the stage-4 commit, with stage 4 adding
the last two commits to the registered pins of its set. The stage-3 lookup
behind a tag miss is replayed, which takes the late decision out of the
stage-3 control. Free entry, request choice and the limit flag are chosen
one cycle ahead. The assembler's probe of a miss entry is registered. Run 2
shows the effect.
