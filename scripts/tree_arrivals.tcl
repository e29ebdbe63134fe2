# ============================================================================
# tree_arrivals.tcl: arrival at every cclk tree buffer of a pre-route stage
# ============================================================================
# Writes one CSV row for each cell of the cclk tree (instances named cclk_*
# with pins A and Y): name, master, centre in um, the rising arrival at its
# input and output at SS, and the fanout of its output net. The stage is a
# checkpoint of the flow before the detailed route, timed on placement
# estimates or on the global route's guides, so that the same tree can be
# compared on both. TREE_TRACE names registers (as the timer writes them)
# whose clock path is printed from the register up to the clock port.
#
#   TREE_CHECKPOINT=6_groute TREE_PARASITICS=global_routing \
#   TREE_CSV=build/probe/tree_groute.csv FLOW_BUILD=build/flow \
#   openroad -exit -no_init -threads 2 scripts/tree_arrivals.tcl
#
# Run from the repository's root. The first line of output that starts with
# "cclk registers" gives first, median and last register arrival.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow route_setup.tcl]
source [file join [file dirname [info script]] .. flow branches.tcl]

proc fail {message} {
  puts "TREE ARRIVALS FAIL: $message"
  exit 1
}
foreach name {TREE_CHECKPOINT TREE_PARASITICS TREE_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set checkpoint $::env(TREE_CHECKPOINT)
set parasitics $::env(TREE_PARASITICS)
if {$parasitics ni {placement global_routing}} {
  fail "TREE_PARASITICS is $parasitics, not placement or global_routing"
}
if {![file exists [file join $build_dir $checkpoint.odb]]} {
  fail "[file join $build_dir $checkpoint.odb] is missing"
}
route_setup $checkpoint
estimate_parasitics -$parasitics
branch_figures stdout "$checkpoint on $parasitics"

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set out [open $::env(TREE_CSV) w]
puts $out "inst,master,x_um,y_um,arrival_a_ps,arrival_y_ps,fanout"
set rows 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match cclk_* $name]} {
    continue
  }
  set a [$inst findITerm A]
  set y [$inst findITerm Y]
  if {$a eq "NULL" || $y eq "NULL"} {
    continue
  }
  set net [$y getNet]
  set fanout [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
  lassign [branch_centre $inst] x_dbu y_dbu
  puts $out [format "%s,%s,%.1f,%.1f,%.1f,%.1f,%d" $name [[$inst getMaster] getName] \
    [expr {$x_dbu / $dbu}] [expr {$y_dbu / $dbu}] \
    [branch_arrival [branch_pin $a]] [branch_arrival [branch_pin $y]] $fanout]
  incr rows
}
close $out
if {$rows < 100} {
  fail "only $rows cclk tree cells found"
}
puts "tree cells: $rows in $::env(TREE_CSV)"

# Clock path of each traced register, from its clock pin up
if {[info exists ::env(TREE_TRACE)]} {
  foreach reg $::env(TREE_TRACE) {
    set inst NULL
    foreach candidate [$block getInsts] {
      if {[string map {\\ ""} [$candidate getName]] eq $reg} {
        set inst $candidate
        break
      }
    }
    if {$inst eq "NULL"} {
      fail "register $reg not found"
    }
    set iterm [$inst findITerm CLK]
    puts [format "trace %s at (%s) arrival %.1f ps" $reg [branch_centre $inst] \
      [branch_arrival [branch_pin $iterm]]]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      puts [format "  %s %s at (%s), output %.1f ps, net %s with %d loads" [$cell getName] \
        [[$cell getMaster] getName] [branch_centre $cell] [branch_arrival [branch_pin $driver]] \
        [$net getName] [expr {[llength [$net getITerms]] - 1}]]
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
}
