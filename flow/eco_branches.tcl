# ============================================================================
# eco_branches.tcl: cclk branches hung again by routed arrival
# ============================================================================
# Not part of the make flow. Its steps are in flow/branches.tcl, which the
# global route stage uses as well. It ran once, as a section of flow/eco.tcl's
# func session at 0aa0c05 (run 18: run 17's routed database with that ECO
# round, build/flow18), between the round's clock slew sizing and its
# repairs; at that commit flow/eco.tcl carries it in place. Run 18's clock
# report read cclk skew 170.6 ps and insertion 435.4 ps at slow against
# 203.4 and 467.8 ps for run 17 with the round of 71d234f, but the round's
# route then left 425 setup misses at SS (worst -331 ps) and 115 slew
# misses on nets routed far beyond their span, so the make flow keeps the
# round of 0094a3e (record runs/r18_clock_branches.rst). It reads the
# variables of that session: mode, block, report and the settings of
# config.tcl (macro_clock_buffer, macro_clock_buffer_delay,
# macro_clock_wire_rc).

# cclk branches hung by routed arrival
# On run 17's routed database all 525 cclk registers clocked after 420 ps
# at SS sat below one level-3 buffer of the tree (cclk_root_level3_379),
# whose level-2 and level-1 nets cross the congested channel by bank 0's
# tag RAM: routed, the level-2 net of cclk_root_level2_380 ran 216 um
# against a 129 um spanning tree of its pins, north over the data RAMs and
# back, and its level-1 buffers came 64 to 68 ps later than the tree
# stage's placement estimates, while most branches elsewhere came earlier
# than estimated, by up to 48 ps. Registers below the other level-3
# buffers spanned 334.9 to 390.2 ps; with that subtree, 334.9 to 467.8 ps
# (cclk skew 203.4 ps and insertion 467.8 ps against 80 and 350 ps).
# Estimates before the route cannot see a detour, so the branches are set
# here, on the routed wires.
# A level-1 buffer whose latest register reads more than eco_branch_late
# after the median register of the tree is taken off its net and driven
# by a buffer of its own (macro_clock_buffer) beside the driver of the
# tree net above it whose estimate brings that register nearest the
# median: the driver's routed arrival, the buffer's delay and the Elmore
# delay of a straight wire to the level-1 buffer, as the RAMs are hung at
# the clock-tree stage, counting only drivers within eco_branch_reach um (a
# first try without it hung level-1 buffers on drivers up to 150 um away).
# A level-1 buffer whose best estimate gains less than eco_branch_gain
# stays. A tree buffer left without loads is removed.
# The settings stand here and not in config.tcl, whose routing section is
# an input of the detailed route stage as well: eco_branch_late and
# eco_branch_gain in ps, eco_branch_pin_cap the level-1 buffer's input in
# fF (BUFx16f at SS, Liberty), eco_branch_reach in um.
set eco_branch_late    12.0
set eco_branch_gain    10.0
set eco_branch_pin_cap 2.3
set eco_branch_reach   70.0
source [file join [file dirname [info script]] branches.tcl]
if {$mode eq "func"} {
  report_worst_slack -max -digits 1
  hang_cclk_branches $block $report $eco_branch_late $eco_branch_gain \
    $eco_branch_reach $eco_branch_pin_cap 1000
  remove_idle_tree_buffers $block $report
}
