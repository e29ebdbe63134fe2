# ============================================================================
# eco_branches.tcl: cclk branches hung again by routed arrival
# ============================================================================
# Not part of the make flow. It ran once, as a section of flow/eco.tcl's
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
# The rising edge's arrival: the tree has no inverter, and the falling
# edge's arrival counts the half period.
proc branch_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc branch_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc branch_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
# Register clock pins below a net, through buffers and clock gates
proc branch_sinks {net is_sink} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $is_sink [string map {\\ ""} [$inst getName]]/$pin]} {
        lappend found $iterm
      } elseif {[string match BUF* $master] || ([string match ICG* $master] && $pin eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
if {$mode eq "func"} {
  report_worst_slack -max -digits 1
  set is_sink [dict create]
  set arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock cclk -clock_pins]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [string match {u_?clk_occ.*} [$inst getName]]} {
      continue
    }
    dict set is_sink [get_full_name $pin] 1
    lappend arrivals [branch_arrival $pin]
  }
  if {[llength $arrivals] < 1000} {
    error "cclk branches: only [llength $arrivals] cclk register clock pins found"
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set level1 {}
  foreach inst [$block getInsts] {
    if {[string match cclk_root_level1_* [$inst getName]]} {
      lappend level1 $inst
    }
  }
  if {![llength $level1]} {
    error "cclk branches: no level-1 buffer of the cclk tree"
  }
  # Tree nets above the level-1 buffers, from their input nets up through
  # buffers, with their driver's arrival and place
  set candidates [dict create]
  foreach inst $level1 {
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && ![dict exists $candidates [$net getName]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      dict set candidates [$net getName] [list $net [branch_arrival [branch_pin $driver]] \
        {*}[branch_centre [$driver getInst]]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  lassign $macro_clock_wire_rc wire_r wire_c
  set dbu [$block getDefUnits]
  set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
  set moved 0
  set emptied {}
  puts $report [format "cclk branches: %d registers, median %.1f ps at SS, bound %.1f ps, %d level-1 buffers, %d tree nets above them" \
    [llength $arrivals] $median [expr {$median + $eco_branch_late}] [llength $level1] [dict size $candidates]]
  foreach inst $level1 {
    set sinks [branch_sinks [[$inst findITerm Y] getNet] $is_sink]
    if {![llength $sinks]} {
      continue
    }
    set latest 0.0
    foreach iterm $sinks {
      set latest [expr {max($latest, [branch_arrival [branch_pin $iterm]])}]
    }
    if {$latest <= $median + $eco_branch_late} {
      continue
    }
    set input [$inst findITerm A]
    set arrival_in [branch_arrival [branch_pin $input]]
    set target [expr {$arrival_in + $median - $latest}]
    lassign [branch_centre $inst] x y
    set old [$input getNet]
    set best ""
    dict for {name candidate} $candidates {
      lassign $candidate net driver_arrival driver_x driver_y
      if {$name eq [$old getName]} {
        continue
      }
      set length [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      if {$length > $eco_branch_reach} {
        continue
      }
      set wire [expr {0.69 * $wire_r * $length * ($wire_c * $length / 2 + $eco_branch_pin_cap)}]
      set estimate [expr {$driver_arrival + $macro_clock_buffer_delay + $wire}]
      if {$best eq "" || abs($estimate - $target) < abs([lindex $best 1] - $target)} {
        set best [list $net $estimate $driver_x $driver_y]
      }
    }
    if {$best eq ""} {
      puts $report [format "cclk branch: %s stays on %s, latest register %.1f ps, no tree net within reach" \
        [$inst getName] [$old getName] $latest]
      continue
    }
    lassign $best net estimate driver_x driver_y
    if {$estimate > $arrival_in - $eco_branch_gain} {
      puts $report [format "cclk branch: %s stays on %s, latest register %.1f ps, best estimate %.1f ps on %s against %.1f" \
        [$inst getName] [$old getName] $latest $estimate [$net getName] $arrival_in]
      continue
    }
    set cell [odb::dbInst_create $block $buffer_master cclk_branch_$moved]
    set branch_net [odb::dbNet_create $block cclk_branch_net_$moved]
    $branch_net setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $branch_net
    $input disconnect
    $input connect $branch_net
    $cell setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
    $cell setPlacementStatus PLACED
    lappend emptied $old
    incr moved
    puts $report [format "cclk branch: %s from %s to %s through cclk_branch_%d, %.1f um, latest register %.1f ps, input %.1f -> %.1f ps estimated (target %.1f)" \
      [$inst getName] [$old getName] [$net getName] [expr {$moved - 1}] \
      [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}] $latest $arrival_in $estimate $target]
  }
  # Tree buffers whose nets lost every load, up the tree
  set removed 0
  while {[llength $emptied]} {
    set emptied [lassign $emptied net]
    if {[$block findNet [$net getName]] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set driver [$net getFirstOutput]
    if {[llength $loads] || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set above [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
    if {$above ne "NULL"} {
      lappend emptied $above
    }
  }
  puts $report "cclk branches: $moved level-1 buffers hung again, $removed tree buffers removed"
  flush $report
}
