# ============================================================================
# holdback_guides.tcl: the global route stage with early subtrees held back
# ============================================================================
# A probe of a step that the flow does not have yet. From the first global
# route of a build (6_groute), it holds back each level-3 subtree of cclk
# whose registers' median reads more than HOLDBACK_EARLY ps (20) before the
# tree's on the guides, with a chain of HOLDBACK_BUFFER (BUFx12f) at its
# level-3 buffer's input, one for each HOLDBACK_STEP ps (17) of the gap,
# rounded up; takes a chain back if its subtree ends no nearer the median;
# and then runs the rest of flow/guides.tcl as it stands (the branch step
# and the removal of idle tree buffers), writing 6_branches. flow/grepair.tcl
# then runs on the probe's folder.
#
#   mkdir -p PROBE/reports && ln -s $PWD/build/flow/6_groute.odb PROBE/
#   FLOW_BUILD=PROBE FLOW_THREADS=4 openroad -exit -no_init -threads 4 \
#     scripts/holdback_guides.tcl > PROBE/guides.log
#   FLOW_BUILD=PROBE FLOW_THREADS=4 openroad -exit -no_init -threads 4 \
#     flow/grepair.tcl > PROBE/grepair.log
#
# Run from the repository's root. The figures go to PROBE/reports/branches.txt.
# It stops when FLOW_BUILD is unset or is the make's own build/flow.

proc probe_fail {message} {
  puts "HOLDBACK GUIDES FAIL: $message"
  exit 1
}
if {![info exists ::env(FLOW_BUILD)] || $::env(FLOW_BUILD) eq ""} {
  probe_fail "FLOW_BUILD is not set; it names the probe's own folder"
}
if {[file normalize $::env(FLOW_BUILD)] eq [file normalize [file join [file dirname [info script]] .. build flow]]} {
  probe_fail "FLOW_BUILD is the make's build/flow"
}
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow route_setup.tcl]
source [file join [file dirname [info script]] .. flow branches.tcl]
if {![file exists [file join $build_dir 6_groute.odb]]} {
  probe_fail "[file join $build_dir 6_groute.odb] is missing"
}
foreach {name default} {HOLDBACK_EARLY 20.0 HOLDBACK_STEP 17.0 HOLDBACK_BUFFER BUFx12f_ASAP7_75t_SL} {
  set ::[string tolower $name] [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Early subtrees held back
# The branch step moves only late level-1 buffers. On the guides of run 20
# (make signoff from a clean checkout of 073d0af) the level-4 net of the
# cclk tree, 21 loads over some 400 um of M6 and M7, reached seven of its
# eight trunk repeaters 45 to 84 ps after its driver and the eighth,
# cclk_root_repeat_485, 25 ps after it, so that the 1,116 registers below
# that repeater read a median of 375.9 ps against 417.0 ps for the tree
# (record "Run 20: make signoff from a clean checkout of 073d0af", section
# 3); among them are the port registers that sign-off found furthest from
# their mean. A level-3 buffer (`pattern`) whose registers' median reads
# more than `early` ps before the tree's gets a chain of buffers (master
# `master_name`) at its input, beside it, one for each `step` ps of the
# gap, rounded up. Cells and nets it makes are named cclk_holdback_<n> and
# cclk_holdback_net_<n>. Returns the number of subtrees held back; the
# caller routes the changed nets.
proc subtree_median {inst is_sink} {
  set arrivals [lsort -real [lmap iterm [branch_sinks [[$inst findITerm Y] getNet] $is_sink] {
    branch_arrival [branch_pin $iterm]
  }]]
  if {![llength $arrivals]} {
    return ""
  }
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
proc hold_back_early_subtrees {block report early step master_name {pattern cclk_root_level3_*}} {
  if {![info exists ::holdback_index]} {
    set ::holdback_index 0
  }
  lassign [branch_registers] is_sink arrivals
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "cclk hold-back: no master $master_name"
  }
  set ::holdback_moves {}
  set held 0
  # Every subtree is read before the first edit: a new load on the level-4
  # net drops its parasitics, and the timer then reads the other repeaters
  # without its wire.
  set repeaters {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set sub [subtree_median $inst $is_sink]
    if {$sub ne ""} {
      lappend repeaters [list $inst $sub]
    }
  }
  foreach entry $repeaters {
    lassign $entry inst sub
    set gap [expr {$median - $sub}]
    if {$gap <= $early} {
      puts $report [format "cclk hold-back: %s stays, its registers' median %.1f ps against %.1f ps" \
        [$inst getName] $sub $median]
      continue
    }
    set count [expr {max(1, int(ceil($gap / $step)))}]
    set input [$inst findITerm A]
    set net [$input getNet]
    lassign [branch_centre $inst] x y
    set cells {}
    for {set i 0} {$i < $count} {incr i} {
      set index $::holdback_index
      incr ::holdback_index
      set cell [odb::dbInst_create $block $master cclk_holdback_$index]
      set out [odb::dbNet_create $block cclk_holdback_net_$index]
      $out setSigType CLOCK
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $out
      $cell setLocation [expr {int($x)}] [expr {int($y)}]
      $cell setPlacementStatus PLACED
      lappend cells [$cell getName]
      set net $out
    }
    set old [$input getNet]
    $input disconnect
    $input connect $net
    lappend ::holdback_moves [list [$inst getName] [$old getName] $gap $cells]
    incr held
    puts $report [format "cclk hold-back: %s held back by %d %s, its registers' median %.1f ps against %.1f ps" \
      [$inst getName] $count $master_name $sub $median]
  }
  puts $report "cclk hold-back: $held subtrees held back"
  flush $report
  return $held
}
# The hold-backs of the last call read again once routed and timed: one
# that left its registers' median no nearer the tree's goes back, and the
# chain is removed. Returns the number taken back.
proc review_held_subtrees {block report} {
  lassign [branch_registers] is_sink arrivals
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set undone 0
  set readings {}
  foreach move $::holdback_moves {
    set inst [$block findInst [lindex $move 0]]
    lappend readings [expr {$median - [subtree_median $inst $is_sink]}]
  }
  foreach move $::holdback_moves now $readings {
    lassign $move name old_name gap cells
    set inst [$block findInst $name]
    if {abs($now) < abs($gap)} {
      puts $report [format "cclk hold-back: %s kept, its registers %.1f -> %.1f ps before the median (%.1f ps)" \
        $name $gap $now $median]
      continue
    }
    set input [$inst findITerm A]
    $input disconnect
    $input connect [$block findNet $old_name]
    foreach cell_name $cells {
      set cell [$block findInst $cell_name]
      set out [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out
    }
    incr undone
    puts $report [format "cclk hold-back: %s taken back, its registers %.1f -> %.1f ps before the median" \
      $name $gap $now]
  }
  puts $report "cclk hold-back: $undone of [llength $::holdback_moves] taken back"
  flush $report
  return $undone
}

route_setup 6_groute
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -global_routing
set branch_report [open $reports/branches.txt w]
branch_figures $branch_report "on the guides"

# The chain hangs below the trunk repeater, so that the level-4 net keeps
# its guides and the other subtrees their arrivals. A chain ahead of the
# repeater changed that net's pins, and its new route moved every other
# repeater by 15 to 40 ps on run 20's guides.
global_route -start_incremental
set held [hold_back_early_subtrees [ord::get_db_block] $branch_report \
  $holdback_early $holdback_step $holdback_buffer]
global_connect
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
if {$held} {
  branch_figures $branch_report "with early subtrees held back"
  global_route -start_incremental
  set undone [review_held_subtrees [ord::get_db_block] $branch_report]
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  if {$undone} {
    branch_figures $branch_report "with hold-backs taken back"
  }
}

# The rest as in flow/guides.tcl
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

