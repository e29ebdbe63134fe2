# ============================================================================
# grepair.tcl: global route and repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_setup.tcl]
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
# on the guides' parasitics (flow/branches.tcl), before any repair, and the
# nets they change are routed again, twice at most.
source [file join [file dirname [info script]] branches.tcl]
estimate_parasitics -global_routing
set branch_report [open $reports/branches.txt w]
branch_figures $branch_report "on the guides"
for {set pass 1} {$pass <= $branch_passes} {incr pass} {
  global_route -start_incremental
  set moved [hang_cclk_branches [ord::get_db_block] $branch_report \
    $branch_late $branch_gain $branch_reach $branch_pin_cap]
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  branch_figures $branch_report "after pass $pass"
  if {!$moved} {
    break
  }
}
close $branch_report
puts [exec cat $reports/branches.txt]

# Repair on global-route parasitics
# Placement estimates miss the detours of long nets: on run 8's routed
# database, extraction gave -271 ps on the line read path where the
# placement estimate gave +10 ps and the global-route estimate -256 ps. So
# setup and then hold are repaired here, on the global routes, with the
# cells that moved legalized and their nets routed again before the
# detailed route.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Constant nets are repaired with their case analysis lifted, as at placement.
foreach port $constant_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
foreach port $constant_ports {
  set_case_analysis 0 [get_ports $port]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 5
set_dont_use [get_lib_cells $hold_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_checkpoint 6_grepair

