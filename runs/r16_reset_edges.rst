.. ===========================================================================
.. r16_reset_edges.rst: run 16, grants and beats on the first reset edges
.. ===========================================================================

=====================================================
Run 16: grants and beats on the first reset edges
=====================================================

1. Causes and fixes
===================

``pac_reset_sync`` releases its domain two edges after the reset port rises.
``pac_link`` held its registered grant and the credit count at zero while the
synchronized lclk reset was low, so a grant sampled on the first or second
edge after ``lclk_rst_n`` rose was lost, and ``pac_export_pipe`` gated both
export stages with the synchronized cclk reset, which dropped the beats of
those two edges. Grants now pass two registers without reset and are counted
once the synchronized reset ends, and the export stages take every beat,
with the reset masking only ``exp_out_valid``.

In ``pac_link`` the epoch steps on ``core_reset`` as seen in lclk, while
``send`` was held only by ``crossing_reset``, and the two bits cross in
separate flip-flops. Either may be seen first, so a request waiting at the
reset could leave with the new epoch. ``send`` now also waits for
``core_reset``, which is held until the cclk half is clearing.

The sign-off modes hold ``scan_en`` by case analysis, so its edges were not
timed. ``constraints/scan_enable.sdc`` and ``scripts/scan_enable.tcl``
(``make scan_enable``) bound its fall at every SE and test-enable pin to five
periods of the pin's clock and its rise to one tclk period.

2. Tests
========

Each test was run on the RTL before the fix and on the fixed RTL.

=====================================  ===========================================  ==========
Test                                   Before the fix                               After
=====================================  ===========================================  ==========
bench ``test=link_reset``, grant at    credit of edges 1 and 2 lost, no request     pass
edge 1 to 6 after the release          in 800 cycles
bench ``test=core_reset`` and the      beats of edges 1 and 2 lost (36 of 38        pass
export checker of every run            beats of a 16-cycle reset passed)
``make link_epoch``, 6,400 trials      356 trials fail, the waiting request         pass
                                       leaves with epoch 01
``make scan_enable``, bound 100 ps     \-                                           fails, as
                                                                                    intended
=====================================  ===========================================  ==========

The twelve bench runs pass on the fixed RTL in 12.96 s together, and on the
reference model, which takes the same two changes. In ``make link_epoch`` a
100 ps transport delay on ``crossing_reset`` ahead of its synchronizer,
with a grant one lclk cycle after the reset edge, fails at phases up to
35 ps on the earlier RTL; 300 and 600 ps widen the window. The 1-cycle
reset trials, shorter than the interface allows, also fail on the earlier
RTL when the pulse is not sampled in lclk.

3. Flow
=======

Run 16 is ``make grepair THREADS=8`` from an empty build folder on the fixed
RTL. Synthesis gives 61,893 cells (run 15: 61,758). The clock-tree stage
reads -5.3 ps of setup at SS (44.1 ps total) and +10.0 ps of hold at FF in
func. The repair on global routes had not ended when this record was
written, and the detailed route, ECO round, swaps, finish and sign-off have
not run.

The scan enable check has run only on a placed database of this RTL
(``make place`` with CI's global placement, placement estimates). Its 326
buffer nets reach 13,788 SE pins and 65 test-enable pins; the worst fall
arrives at 2,642.5 ps at SS at a cclk pin against 4,715 ps, the lclk fall at
1,906.4 ps against 5,000 ps, and the worst rise at 4,391.5 ps against
10,000 ps. Repair built the net as a chain of BUFx16f repeaters, more than
16 deep to the worst pin. Routed figures are open.
