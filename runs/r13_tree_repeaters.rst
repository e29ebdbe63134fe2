.. ===========================================================================
.. r13_tree_repeaters.rst: run 13, top-level repeaters and RAM hanging passes
.. ===========================================================================

==============================================================
Run 13: top-level repeaters and RAM hanging in four passes
==============================================================

1. Setup
========

Run 13 takes run 12's netlist and placement (RTL of ``b1dfa6a``), whose
stages the flow found unchanged by content, and builds the tree again with
the two changes tried in sections 5 and 6 of run 12's record: a repeater at
the midpoint of every top-level branch, and RAM hanging in up to four
passes. The tree stage ran at commit ``c039c79`` with 8 threads in
``build/flow13``, beside run 12's detailed route.

2. Tree stage
=============

The clock report on the tree database (func, placement estimates) against
run 12's:

=======  ==========================  ==========================
Corner   Run 12 skew / insertion     Run 13 skew / insertion
=======  ==========================  ==========================
slow     159.7 / 439.9 ps            103.7 / 403.8 ps
typical  124.5 / 357.7 ps            86.5 / 334.9 ps
fast     108.2 / 316.9 ps            88.5 / 308.0 ps
=======  ==========================  ==========================

``scripts/clock_spread.tcl`` gives the registers at 339.2 to 403.8 ps (span
64.7 ps) and the RAM clock pins at 300.1 to 387.7 ps at the slow corner, so
the registers alone meet 80 ps on estimates, and the skew that is left is
the RAMs' spread around their targets, the data RAMs 50 ps early on
purpose. Insertion at the typical and fast corners now meets 350 ps; at the
slow corner it misses by 53.8 ps. lclk (34.7 ps, 182.2 ps) and pclk
(22.0 ps, 132.1 ps) meet both.

Timing after the tree (func, slow corner for setup, fast for hold):

=====================  ====================  ====================
Figure                 Run 12                Run 13
=====================  ====================  ====================
setup                  -14.6 ps, -0.333 ns   -16.1 ps, -0.279 ns
hold, func / shift     +10.0 / -1.5 ps       +10.0 / +10.0 ps
delay cells            2,886 / 384 / 3       2,422 / 780 / 0
=====================  ====================  ====================

Delay cells are given for func, shift and capture. The setup repair left
32 endpoints at up to -20.5 ps, the worst on the enable of an export bus
first-gate copy, as in run 12.

3. Global route
===============

The global route and repair (``make grepair``, 10 threads) ran on this
database beside run 12's detailed route. The global route ended with 8
overflowing edges (6 on M4) and 1,478,097 um of wire, against none and
1,441,252 um for run 12 on the same placement. On its parasitics setup read
-104.1 ps and hold -16.0 ps before repair. The slew repair fixed 231 misses
with 398 buffers and left setup at -103.3 ps on 300 endpoints, the worst at
``queue_write_reference[15]`` in the miss table, which the assembler change
does not touch. The setup repair (523 resized cells, 19 buffers) then left
one endpoint, ``attr_data[424]``, at -0.007 ps, and the hold repair added 75
cells for +5.0 ps; the stage wrote ``6_grepair.odb`` after about 50 minutes.

=================================  ============  ==========  ============
Step                               Setup (ps)    Endpoints   Hold (ps)
=================================  ============  ==========  ============
after the global route             -104.1        \-          -16.0
after the slew repair              -103.3        300         \-
after the repair                   -0.007        1           +5.0
run 12, after the repair           -1.2          4           +5.3
=================================  ============  ==========  ============

Why the same placement routes globally with more wire and overflow under
this tree than under run 12's was not read. Run 13's detailed route has not
run; it waits for the machine's one detailed route at a time.

4. Repair on extracted wires, tried on run 10's routed database
================================================================

Until now the ECO round repaired on placement estimates, which do not see
the misses of a routed layout (run 10's round, ``r10_cclk_tree.rst``
section 11). While run 13's detailed route ran, the resizer was tried on a
copy of run 10's routed database (``6_route.odb``) with its extracted wires
(``6_final.spef``, read for the slow and fast corners), in func, at two
threads, without legalizing or routing the result. Each step was a short
OpenROAD session of its own with the flow's settings.

- With the SPEF read, the timer gave setup -140.274 ps on 959 endpoints and
  hold -18.379 ps, the figures of run 10's sign-off (-140.3 ps, -18.4 ps).
- ``repair_timing -setup`` stopped with signal 11 in the global router
  (``GlobalRouter::addDirtyNet``, from a pin swap) when no global route had
  been set up; with ``-skip_pin_swap`` it stopped the same way in
  rebuffering (``getPinGridPositions``). After ``global_route`` on the
  routed database (9 to 11 s), it stopped at once with RSZ-0074 ("Failed
  to build tree from global routes ... found route to 1 pins, expected 2")
  in rebuffering and again in buffer removal.
- Sizing and threshold-voltage swaps only (``-skip_pin_swap
  -skip_buffering -skip_gate_cloning -skip_buffer_removal``) ran to its end
  in 208 s: 1,153 cells resized (278 up, 873 to a faster threshold
  voltage), violating endpoints 959 -> 129, the sum of endpoint slack
  -30.6 -> -11.4 ns, the worst endpoint (``release_valid``) -140.3 ->
  -136.6 ps. The changed nets lost their wires (2,365), so they are routed
  again by the round.
- ``repair_timing -hold`` at 5 ps margin found 11 endpoints and added 11
  hold buffers in 6 s: -18.4 -> +5.3 ps.
- ``repair_design`` with 20% margins found 442 slew misses and resized 57
  cells and added 439 buffers on 413 nets in 52 s; the pins over 320 ps at
  the slow corner fell from 344 to 34 (worst 423.1 -> 395.4 ps), the rest
  on nets that it had buffered, now timed on estimates.

The ECO round (``flow/eco.tcl``) now works this way: the global router is
set up, the input's wires are extracted (or its SPEF read), and in func
slew and capacitance are repaired, then setup by sizing only; hold is
repaired in every mode; legalization and the reroute of the changed nets
follow as before. Figures after rerouting are not known yet.
