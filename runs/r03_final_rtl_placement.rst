.. ===========================================================================
.. r03_final_rtl_placement.rst: placement of the committed core RTL
.. ===========================================================================

=============================================
Run 3: committed RTL through global route
=============================================

1. Setup
========

The run took the RTL of commit ``21499ed`` (core units after their last
deadlock and timing fixes) and the flow of commit ``713679a``, in which the
placement script releases the case analysis on ``scan_en`` before
repair_design. Threads were fixed at 8.

2. Result
=========

Synthesis gave 64,444 cells and 37,637 um2 with the macros. The scan
netlist's 9,793 um2 of cells set a core of 338.3 x 241.7 um at 48.00%.

The table below gives the placed timing, slow corner for setup and fast for
hold, ideal clocks.

==========  =====================  ====================
Mode        Setup WNS / TNS        Hold WNS / TNS
==========  =====================  ====================
func        -122.6 ps / -93.5 ns   -6.1 ps / -0.10 ns
capture     -122.6 ps / -95.1 ns   -6.1 ps / -0.10 ns
shift       +7,160 ps / 0          -6.1 ps / -0.10 ns
==========  =====================  ====================

The run is worse than run 2 (-43.0 ps), because the core RTL changed after
run 2 to mend a full-queue deadlock that the bench found.

3. Diagnosis
============

repair_timing ended with::

  final | 11 | 919 | 25 | 1 | 0 | +0.0% | -115.210 | -148589.2 | -90423.8 | 1863 | u_miss.current_entry[2]

The 1,862 violating endpoints were grouped by register. The worst were the
queue tail and current entry (-122.6 ps), the queue write reference, 160 entry
state bits (-110.1 ps) and 358 waiter-count bits (-102.1 ps). All of them lay
behind the 40-entry handle compare: the compare fed the merge flag, the merge
flag the allocation need, that the hold, and the hold the commit that enables
everything in stage 4. The second family was the data RAM pins and the 860
output buffer bits (-110 to -78 ps), on the line read across the bank field.

Global route no longer warned of ``scan_en`` (the fix of run 2 held), but it
still overflowed after its main phase and was in its twelfth extra iteration
after 25 minutes when it was stopped, without an overflow count. It was then
run again on the same placement with the flow of commit ``4c51dd2``, limited to
ten congestion passes, and ended in 18.7 minutes with this report::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              969142        260432           26.87%             3 /  0 / 407
  M3             1743057        606140           34.77%             1 /  3 / 26
  M4             1456764        350786           24.08%             4 /  0 / 1340
  M5             1732160        472073           27.25%             1 /  3 / 30
  M6             1559086        581977           37.33%             5 /  0 / 2685
  M7             1584034        195636           12.35%             1 /  2 / 19
  Total          9044243       2467044           27.28%            15 /  8 / 4507

The average use is 27%, so the overflow is local. The congestion map
(``r03_congestion.png``, drawn by ``flow/heatmap.py`` from the router's
report) puts almost all of the 3,798 overflowing gcells in one strip, from
x = 128 to 161 um over the full height. That is the third data-RAM pair of
both rows and the middle band between them, where the horizontal layers M4
and M6 carry the read buses and lookup wiring west past the RAMs. R8 is
therefore not closed: the buses do not spread over the RAM rows as the plan
intended but cross in one column.

4. Fix
======

A tag miss never matches an unfilled entry, so allocation now follows the
registered tag result and the handle compare only selects the reference and
enables the waiter counts. Timing repair may use SLVT cells. Global route is
limited to ten congestion passes so that it ends with its congestion report.
Run 4 checks the timing changes. The congestion strip still needs its cause
found in the placement (which cells sit at the third pair and which nets cross
it) before the floorplan or the bank-select placement is changed.
