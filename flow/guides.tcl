# ============================================================================
# guides.tcl: global route of the tree database, cclk branches hung again
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] branches.tcl]
route_setup
set reports $build_dir/reports

# Global route
# Hold buffers and the tree leave a few overflowing gcell edges, which the
# detailed router resolves; the count is in the log. The router assigns
# layers by wire resistance, so that long nets take the upper layers: on
# run 10's tree database, before repair, that took setup on global-route
# parasitics from -172.5 to -152.8 ps and its total from -174.1 to -75.4 ns,
# and hold from -43.2 to -25.4 ps (run 11's record, section 2).
global_route -congestion_report_file $reports/route_congestion.rpt -verbose \
  -congestion_iterations $groute_overflow_iterations -allow_congestion -resistance_aware
save_checkpoint 6_groute

# cclk branches hung again on the global routes
# The tree stage balances the cclk tree on placement estimates; a tree net
# that the global route sends around a congested channel arrives late at
# every register below it, and the detailed route follows the guides (run
# 17: one level-2 net routed 216 um for a 129 um span, its registers up to
# 78 ps after the rest). The level-1 buffers are therefore hung again here
# on the guides' parasitics (flow/branches.tcl), before any repair. Each
# pass routes the nets it changed and reads their registers again, and a
# move that left them no earlier is taken back: the estimates assume a
# straight wire, and on run 17's guides a level-1 buffer hung 54 um away
# came 11 ps later than on its old net, its new wire detoured as well.
estimate_parasitics -global_routing
set branch_report [open $reports/branches.txt w]
branch_figures $branch_report "on the guides"
for {set pass 1} {$pass <= $branch_passes} {incr pass} {
  global_route -start_incremental
  set moved [hang_cclk_branches [ord::get_db_block] $branch_report \
    $branch_late $branch_gain $branch_reach $branch_pin_cap $branch_net_loads]
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  branch_figures $branch_report "after pass $pass"
  if {!$moved} {
    break
  }
  # Moves whose new wires made the registers no earlier go back.
  global_route -start_incremental
  set undone [review_cclk_branches [ord::get_db_block] $branch_report]
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  if {$undone} {
    branch_figures $branch_report "after pass $pass, moves taken back"
  }
}
# Tree buffers left without loads
global_route -start_incremental
remove_idle_tree_buffers [ord::get_db_block] $branch_report
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
branch_figures $branch_report "with idle tree buffers removed"
close $branch_report
puts [exec cat $reports/branches.txt]
save_checkpoint 6_branches

