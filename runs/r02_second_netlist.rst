.. ===========================================================================
.. r02_second_netlist.rst: placement after the stage-4 pipeline changes
.. ===========================================================================

=======================================
Run 2: second netlist through placement
=======================================

1. Setup
========

The run used the RTL after the pipeline changes of run 1, in the working
tree before commit ``21499ed`` (the miss table and assembler changed once more
before that commit), with the flow settings of run 1. The content hashes saw
the changed RTL and re-ran every stage.

2. Result
=========

Synthesis gave 64,159 cells and 13,333 flip-flops, with 8,161 um2 of logic.
The scan netlist's 9,759 um2 set a core of 338.0 x 241.7 um at 48.00%. 13,315
flip-flops were swapped to SDFH and 18 left out, and 24 chains were stitched:
22 in cclk of 590 or 591, one in lclk of 261 and one in pclk of 53.

The table below gives the placed timing, slow corner for setup and fast for
hold, ideal clocks.

==========  ====================  ====================
Mode        Setup WNS / TNS       Hold WNS / TNS
==========  ====================  ====================
func        -43.0 ps / -8.23 ns   -9.9 ps / -0.15 ns
capture     -43.0 ps / -10.80 ns  -9.9 ps / -0.15 ns
shift       +7,191 ps / 0         -9.9 ps / -0.15 ns
==========  ====================  ====================

Before repair_timing the placement started at -213.9 ps with 2,538 violating
endpoints, against -503.4 ps and 6,157 in run 1. The func figure meets the
target of -47 ps (5% of the period) for this stage.

3. Global route
===============

Global route did not finish. After its main phase it still overflowed and
was in its extra iterations (GRT-0101) when it was stopped after 36 minutes,
as the run-1 attempt had been after 30. One cause was read from the router's
own lines::

  [WARNING GRT-0281] Net scan_en has a large fanout of 13385 terminals.

Case analysis holds ``scan_en`` at 0 in the functional constraints, and
repair_design leaves a constant net alone, so the 13,385-pin net reached the
router unbuffered. The placement script now releases the case on ``scan_en``
before repair_design so that it gets a buffer tree. Run 3 checks the effect.

4. Not checked
==============

No congestion map was drawn, since the route never finished. Hold before the
clock tree is -9.9 ps and is left to the tree and hold repair.
