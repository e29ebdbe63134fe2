# ============================================================================
# route_setup.tcl: the tree database made ready for global routing
# ============================================================================
# Shared by the global route stage (flow/guides.tcl on the tree database,
# flow/grepair.tcl on the guides) and by scripts/route_layers.tcl, which
# judges global-router options on the same start.

proc route_setup {{checkpoint 5_cts}} {
  # Port budgets count from the built tree's mean arrival.
  set ::clock_tree_built 1
  load_checkpoint $checkpoint func
  set_thread_count $::threads
  set_dont_use [get_lib_cells $::dont_use]
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  foreach {layer adjustment} $::groute_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Clock trunk rule
  # The cclk trunk and the upper levels of its tree carry the longest clock
  # wires and every register's arrival. They are routed at twice the
  # spacing, for less coupling. Twice the width as well left 198 Rect Only
  # violations on these nets that the detailed router could not clear
  # (run 10).
  # A later checkpoint holds the rule and its nets already.
  if {$checkpoint ne "5_cts"} {
    return
  }
  create_ndr -name clock_trunk -spacing {*2}
  set trunk_nets 0
  foreach net [[ord::get_db_block] getNets] {
    foreach pattern $::trunk_net_patterns {
      if {[string match $pattern [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
        break
      }
    }
  }
  puts "clock trunk nets under the rule: $trunk_nets"
}
