.. ===========================================================================
.. runs.rst: table of flow runs of berwick_pac
.. ===========================================================================

==================
Berwick-PAC Runs
==================

1. Table
========

Each row is one run of the flow. Setup is at the slow corner and hold at the
fast corner, with ideal clocks before the clock tree. Area is the standard
cell area of the scan netlist. A dash means the stage was not reached. Run 5
was stopped during repair, and its figures are the repair log's at that
point. From run 6 on, the clock-tree rows have propagated clocks. Rows up to
the clock tree use placement estimates, global-route rows the global routes,
and detailed-route rows extracted parasitics; Overflow on a detailed-route
row is that of its global route. The global-route rows of runs 9 to 12 are
after their repair; run 11's hold repair did not end. Run 10's route stage ran twice on the same tree
database: first with the double-width clock trunk rule, which the detailed
router could not clear, then with double spacing alone (rows marked 2). Its
detailed-route row is the flow's own timer on the extracted final database,
before sign-off. From run 11 on, placement estimates carry the signal wire
capacitance fitted to extraction, so its placement and tree rows read worse
than run 10's for the same wires. Run 13's detailed-route row is its sign-off's
(func; hold in shift -48.2 ps). Its ECO-route row is the round of section
10 of its record, stopped in the fifth pass of its second detailed route;
DRC there is the router's count after the fourth pass. ECO route 2 is the
round at 8897100 (record section 12), stopped in its eleventh pass with 35
violations; ECO route 3 is the round at 8d568a7, whose route ended at 0,
and its row is its sign-off's (setup func at SS, worst hold over all
modes). Run 14 is ``make signoff`` from a clean checkout at 9210b2e; its
detailed-route row is the ECO round's timing before its repair (func), and
its ECO-route row is its sign-off's, whose worst hold is that of the
``ltx_`` outputs in shift at FF. Run 15's ECO-route row is the round of 419eea4 (scan
enable split) on run 14's routed database, stopped in its third route
attempt with 3 shorts; its swaps row is the swap stage on run 14's
database with the round of 7727558 (``build/flow14r``, 2b9b964), read by
a sign-off of slack, electrical and clocks only; its make signoff row
is the whole ``make signoff`` from a clean checkout at 2b9b964, whose
figures equal it. Run 16's RTL is that of 9b19c0f, built at 043f8b1; its
"swaps, no ECO" row is the sign-off of its routed database after the swap
stage and finish with ``ECO_MODES=`` empty (``build/flow16s``, 216e3a9):
setup at SS in func, the worst hold (shift at FF), and the detailed
route's violations. Run 17 is the same RTL with the clock-tree stage of
083c766; its "ECO, swaps" row is the sign-off of ``build/flow17e`` (the
ECO round of 71d234f, swaps and finish at 0094a3e, ``build/signoff/full17e``),
and its "touch route" row the attempt of ``flow/touch.tcl`` on it. Run 18
is run 17's routed database with the ECO round of ``0aa0c05``, which hangs
late cclk branches again, with swaps and finish; its row is its sign-off's
(``build/signoff/full18``). Run 19 is run 17's placement and clock-tree
stage with the global route stage of f633bb6, which hangs late cclk
branches again on the guides, and the rest of the flow at that commit;
its global-route row is after the repair on the guides, its
detailed-route row the ECO round's timing before its repair (func), and
its "ECO, swaps" row its sign-off's, whose worst setup is an output
endpoint (internal setup +15.9 ps). Run 20 is ``make signoff`` from a clean checkout of
073d0af, the flow of run 19; its clock-tree row equals run 17's, and its
global-route row is after the repair on the guides, whose global route
overflowed on 58 gcell edges against run 19's 16 on the same figures, and
its detailed-route row the ECO round's timing before its repair (func),
and its "ECO, swaps" row its sign-off's (setup func at SS, worst hold
over all modes). Run 21 is ``make signoff`` at ``a6b3fec`` (branch
``holdback``: early cclk subtrees held back on the guides) on run 20's
stages up to the clock tree; its global-route row is after the repair on
the guides, whose first global route equals run 20's.

===  ========  ===============  ==========  ==========  =========  ==============  =====  =========  ================================
Run  RTL       Stage reached    WNS (ps)    TNS (ns)    Hold (ps)  Overflow        DRC    Area um2   Record
===  ========  ===============  ==========  ==========  =========  ==============  =====  =========  ================================
1    working   placement        -246.2      -1,102.3    -9.7       \-              \-     9,616      r01_first_netlist.rst
2    working   global route     -43.0       -8.2        -9.9       not finished    \-     9,759      r02_second_netlist.rst
3    21499ed   global route     -122.6      -93.5       -6.1       4,507           \-     9,793      r03_final_rtl_placement.rst
4    4c51dd2   global place     \-          \-          \-         \-              \-     9,769      r04_scan_stitch_hang.rst
5    43e1845   timing repair    -280.8      -204.5      \-         \-              \-     9,770      r05_line_read_path.rst
6    2e3f0f3   placement        -26.5       -0.21       -9.9       0               \-     9,973      r06_interleaved_banks.rst
6    2e3f0f3   clock tree       -84.1       -35.4       +3.9       \-              \-     9,973      r06_interleaved_banks.rst
7    87001e2   placement        -4.4        -0.01       -10.8      6               \-     9,762      r07_frozen_rtl.rst
7    87001e2   clock tree       -67.3       -0.37       -3.2       \-              \-     9,762      r07_frozen_rtl.rst
8    87001e2   placement        -3.9        -0.01       -10.8      \-              \-     9,762      r08_hold_buffers.rst
8    87001e2   clock tree       -78.0       -5.74       +4.9       \-              \-     9,762      r08_hold_buffers.rst
8    87001e2   detailed route   -271.4      \-          -112.0     61              0      9,762      r08_hold_buffers.rst
9    87001e2   clock tree       -99.6       -1.27       +10.0      \-              \-     9,762      r09_route_repair.rst
9    87001e2   global route     -165.2      \-          -8.8       \-              \-     9,762      r09_route_repair.rst
9    87001e2   detailed route   -186.6      -58.9       -14.9      101             0      9,762      r09_route_repair.rst
10   87001e2   placement        -1.2        -0.003      -10.8      \-              \-     9,762      r10_cclk_tree.rst
10   87001e2   clock tree       -10.1       -0.43       +10.0      \-              \-     9,762      r10_cclk_tree.rst
10   87001e2   global route     -104.7      \-          +5.0       43              \-     9,762      r10_cclk_tree.rst
10   87001e2   detailed route   stopped     \-          \-         43              206    9,762      r10_cclk_tree.rst
10   87001e2   global route 2   -80.2       \-          -29.1      5               \-     9,762      r10_cclk_tree.rst
10   87001e2   detailed route   -140.3      -30.60      -18.4      5               0      9,762      r10_cclk_tree.rst
11   87001e2   placement        -12.3       -0.20       -10.7      \-              \-     9,762      r11_calibrated.rst
11   87001e2   clock tree       -68.6       -0.14       +10.0      \-              \-     9,762      r11_calibrated.rst
11   87001e2   global route     -8.0        \-          \-         13              \-     9,762      r11_calibrated.rst
12   b1dfa6a   placement        -2.4        -0.003      -9.4       \-              \-     9,744      r12_snoop_bypass.rst
12   b1dfa6a   clock tree       -14.6       -0.33       +10.0      \-              \-     9,744      r12_snoop_bypass.rst
12   b1dfa6a   global route     -1.2        \-          +5.3       0               \-     9,744      r12_snoop_bypass.rst
13   b1dfa6a   clock tree       -16.1       -0.28       +10.0      \-              \-     9,744      r13_tree_repeaters.rst
13   b1dfa6a   global route     -0.007      \-          +5.0       8               \-     9,744      r13_tree_repeaters.rst
13   b1dfa6a   detailed route   -80.5       -1.85       -6.3       8               0      9,744      r13_tree_repeaters.rst
13   b1dfa6a   ECO route        stopped     \-          \-         \-              881    9,744      r13_tree_repeaters.rst
13   b1dfa6a   ECO route 2      stopped     \-          \-         \-              35     9,744      r13_tree_repeaters.rst
13   b1dfa6a   ECO route 3      -47.3       -0.347      +0.7       8               0      9,744      r13_tree_repeaters.rst
14   b1dfa6a   detailed route   -83.0       \-          -6.3       8               0      9,744      r14_clean_rebuild.rst
14   b1dfa6a   ECO route        -154.8      -2.72       -3.8       8               0      9,744      r14_clean_rebuild.rst
15   b1dfa6a   ECO route        stopped     \-          \-         \-              3      9,744      r15_swap_stage.rst
15   b1dfa6a   swaps            +7.1        0           +3.5       8               0      9,744      r15_swap_stage.rst
15   b1dfa6a   make signoff     +7.1        0           +3.5       8               0      9,744      r15_swap_stage.rst
16   9b19c0f   clock tree       -5.3        -0.044      +10.0      \-              \-     \-         r16_reset_edges.rst
16   9b19c0f   global route     -71.6       \-          -9.3       67              \-     \-         r16_reset_edges.rst
16   9b19c0f   swaps, no ECO    -44.1       \-          -100.8     67              0      \-         r16_reset_edges.rst
17   9b19c0f   clock tree       -5.2        -0.044      +10.0      \-              \-     \-         r16_reset_edges.rst
17   9b19c0f   global route     -0.3        \-          +5.1       16              \-     \-         r16_reset_edges.rst
17   9b19c0f   detailed route   -80.6       \-          -54.5      16              0      \-         r16_reset_edges.rst
17   9b19c0f   ECO route        stopped     \-          \-         \-              8,619  \-         r16_reset_edges.rst
17   9b19c0f   swaps, no ECO    -23.9       -0.105      -47.9      16              0      \-         r16_reset_edges.rst
17   9b19c0f   ECO, swaps       -11.5       -0.019      +4.9       16              0      \-         r16_reset_edges.rst
17   9b19c0f   touch route      stopped     \-          \-         \-              277    \-         r16_reset_edges.rst
18   9b19c0f   ECO, swaps       -331.0      -10.69      -36.7      16              0      \-         r18_clock_branches.rst
19   9b19c0f   global route     -31.5       \-          +5.1       16              \-     \-         r19_branch_guides.rst
19   9b19c0f   detailed route   -58.1       \-          -10.6      16              0      \-         r19_branch_guides.rst
19   9b19c0f   ECO, swaps       -4.6        -0.010      +4.1       16              0      \-         r19_branch_guides.rst
20   9b19c0f   clock tree       -5.2        -0.044      +10.0      \-              \-     \-         r20_clean_checkout.rst
20   9b19c0f   global route     -57.5       \-          -3.8       58              \-     \-         r20_clean_checkout.rst
20   9b19c0f   detailed route   -105.1      \-          -4.2       58              0      \-         r20_clean_checkout.rst
20   9b19c0f   ECO, swaps       -31.6       -0.177      +3.5       58              0      \-         r20_clean_checkout.rst
21   9b19c0f   global route     -43.0       \-          +5.0       58              \-     \-         r20_clean_checkout.rst
===  ========  ===============  ==========  ==========  =========  ==============  =====  =========  ================================

Run 9's cclk tree is read sink by sink in ``r09_cclk_tree.rst`` (routed skew
338.3 ps and insertion 605.1 ps at the slow corner). Its placement estimates
are compared with its extraction in ``r09_wire_correlation.rst`` (200 worst
endpoints 191 ps optimistic on average, 152 ps with the proposed signal
wire capacitance).

Runs 1 and 2 used RTL from the working tree before it was committed; run 1's
netlist is older than commit ``21499ed`` by the pipeline changes of run 1's
record, and run 2's by the deadlock fix.

2. Miss-table size
==================

The specification's floor is 38 entries (section 12.1), and the accepted range
is 24 to 48. Every synthesis with 40 entries gave more than 50,000 cells
(63,808 to 65,161), so the rule of the floor and the nearest count to 50,000
points to 38. Commit ``87001e2`` sets ``MISS_ENTRIES`` to 38. Run 7 then
synthesised to 61,801 cells, and the bench measures 5.94 cycles a fill
against the limit of 6 (5.63 with 40).
