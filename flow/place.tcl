# ============================================================================
# place.tcl: placement, scan stitching and repair of berwick_pac
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_pdn func
set_thread_count $threads
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
save_checkpoint 4_global

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Electrical repair
# scan_en is held by case analysis in func, and repair leaves a constant net
# unbuffered. The flow frees it so that its 13,000 loads get a tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
if {$buffer_ports} {
  buffer_ports
}
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

save_checkpoint 4_place
