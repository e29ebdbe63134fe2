# ============================================================================
# port_spread.tcl: cclk port registers' clock arrival around their mean
# ============================================================================
# A probe before the detailed route. Registers clocked by cclk that the
# data inputs reach, or that reach the data outputs, in one step of logic
# cone (walked on the netlist; clock, reset and scan ports left out),
# timed at the slow corner on the guides of a checkpoint: count, mean, and
# the earliest and latest register against the mean. The sign-off command's
# own list of port registers is not read, so the count can differ from its.
#
#   SPREAD_CHECKPOINT=6_grepair FLOW_BUILD=PROBE \
#   openroad -exit -no_init -threads 2 scripts/port_spread.tcl
#
# Run from the repository's root.

proc spread_fail {message} {
  puts "PORT SPREAD FAIL: $message"
  exit 1
}
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow route_setup.tcl]
if {![info exists ::env(SPREAD_CHECKPOINT)] || ![file exists [file join $build_dir $::env(SPREAD_CHECKPOINT).odb]]} {
  spread_fail "SPREAD_CHECKPOINT is unset or its database is missing in $build_dir"
}
route_setup $::env(SPREAD_CHECKPOINT)
estimate_parasitics -global_routing
# Cones walked on the netlist: forward from each data input through
# combinational cells to the registers it reaches, backward from each
# output to the registers that drive it.
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match DFF* $master] || [string match SDF* $master]}
}
set skip {*clk* *rst* *scan* test_mode}
set block [ord::get_db_block]
set regs [dict create]
set seen [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[llength [lmap p $skip {expr {[string match $p $name] ? 1 : [continue]}}]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  lappend queue [list [$bterm getIoType] [$bterm getNet]]
}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item way net
  if {[dict exists $seen $way/[$net getName]]} {
    continue
  }
  dict set seen $way/[$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$way eq "INPUT" && [$iterm isInputSignal]} {
      if {[is_register $inst]} {
        dict set regs [$inst getName] 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list INPUT [$out getNet]]
        }
      }
    } elseif {$way eq "OUTPUT" && [$iterm isOutputSignal]} {
      if {[is_register $inst]} {
        dict set regs [$inst getName] 1
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} {
          lappend queue [list OUTPUT [$in getNet]]
        }
      }
    }
  }
}
set arrivals {}
foreach pin [get_pins -quiet [all_registers -clock cclk -clock_pins]] {
  set cell [[[sta::sta_to_db_pin $pin] getInst] getName]
  if {![dict exists $regs $cell]} {
    continue
  }
  lappend arrivals [list [get_property $pin arrival_max_rise] $cell]
}
if {[llength $arrivals] < 100} {
  spread_fail "only [llength $arrivals] cclk port registers found"
}
set arrivals [lsort -real -index 0 $arrivals]
set sum 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [llength $arrivals]}]
lassign [lindex $arrivals 0] first first_cell
lassign [lindex $arrivals end] last last_cell
puts [format "cclk port registers on %s: %d, mean %.1f ps, earliest %.1f ps (%.1f before, %s), latest %.1f ps (%.1f after, %s) at SS" \
  $::env(SPREAD_CHECKPOINT) [llength $arrivals] $mean $first [expr {$mean - $first}] $first_cell $last [expr {$last - $mean}] $last_cell]
foreach bound {47.15} {
  set over 0
  foreach entry $arrivals {
    if {abs([lindex $entry 0] - $mean) > $bound} {
      incr over
    }
  }
  puts [format "cclk port registers further than %.2f ps from the mean: %d" $bound $over]
}
