.. ===========================================================================
.. r04_scan_stitch_hang.rst: placement stopped in the scan stitch
.. ===========================================================================

========================================
Run 4: placement stopped in scan stitch
========================================

1. Setup
========

The run took commit ``4c51dd2``: the stage-4 change that keeps the handle
compare out of the hold and commit logic, and SLVT offered to timing repair.
It ran in ``build/flow4`` with 6 threads, beside the global-route diagnosis of
run 3.

2. Result
=========

Synthesis gave 64,234 cells and 37,613 um2 with the macros, and the scan
netlist's 9,769 um2 set a core of 338.1 x 241.7 um at 48.00%. Global
placement ended normally::

  [INFO GPL-1014] Final placement area: 12983.00 (+2.54%)

After that the log stayed silent for 40 minutes at full use of one core, and
the run was stopped. No placed timing was measured.

3. Diagnosis
============

The silent step was the scan stitch. The same stitch on run 4's global
placement, without SLVT loaded, also made no progress in 7 minutes. Reading
the stitch script shows the cause, which was not confirmed by a trace. It keeps a
synchronizer's first stage off the end of a chain by swapping the last two
flip-flops, and it repeats while the last one is a first stage. With two first
stages at the end of one chain, as this placement produced, the two swap for
ever. Runs 1 to 3 evidently never had two at an end.

4. Fix
======

A first stage at the end of a chain is now moved to the chain's start, and
the stitch stops with an error if a chain could hold only first stages.
SLVT is switched off again for timing repair until a placement with it has
been measured, since this run could not show whether it slows repair. Run 5
repeats the run with these changes.
