# ============================================================================
# grepair.tcl: repair on the global route's parasitics
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] branches.tcl]
# The guides with the cclk branches hung again (flow/guides.tcl), loaded
# anew: repairs in the session that changed the tree stop on an
# inconsistent parasitics state (EST-0104, run 19's first global route
# stage), which estimating the parasitics again did not clear.
route_setup 6_branches
set reports $build_dir/reports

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
set branch_report [open $reports/branches.txt a]
branch_figures $branch_report "after the repairs"
close $branch_report
save_checkpoint 6_grepair

