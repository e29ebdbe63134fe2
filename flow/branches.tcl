# ============================================================================
# branches.tcl: cclk level-1 buffers hung again by arrival on the wires
# ============================================================================
# Sourced by flow/grepair.tcl, which calls hang_cclk_branches on the global
# routes before any repair, and by flow/eco_branches.tcl (outside the make
# flow), which called the same steps on the routed wires of run 17.
#
# The tree stage places each buffer of the cclk tree at the centre of its
# children and balances the levels on placement estimates, which cannot see
# a detour. On run 17 every cclk register clocked after 420 ps at SS (525)
# sat below one level-3 buffer, cclk_root_level3_379: the level-2 net of
# cclk_root_level2_380 had guides of 216 um against a 129 um spanning tree
# of its pins, north over the data RAMs around the congested channel by
# bank 0's tag RAM, and its level-1 buffers came 34 to 68 ps later than
# the tree stage's estimates (record "Run 18: cclk branches hung on the
# routed wires", section 1).
#
# A level-1 buffer whose latest register reads more than `late` ps after
# the median register of the tree is taken off its net and hung on the
# tree net above the level-1 buffers whose estimate brings that register
# nearest the median, straight or through a buffer of its own
# (macro_clock_buffer) beside the net's driver: the driver's arrival, the
# buffer's delay if any and the Elmore delay of a straight wire to the
# level-1 buffer, as the RAMs are hung at the clock-tree stage, counting
# only drivers within `reach` um. A level-1 buffer whose best estimate
# gains less than `gain` ps stays, and a tree net takes at most
# `net_loads` new loads over all calls. Tree buffers left without loads
# are removed by a proc of their own. Arrivals are the rising edge's at the
# slow corner on whatever parasitics the caller set; the caller routes the
# changed nets.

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

# cclk register clock pins (RAMs and the controllers' own registers left
# out) as a dict of names, and their sorted arrivals
proc branch_registers {} {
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
  list $is_sink [lsort -real $arrivals]
}

# One line of figures: registers' first, median and last arrival
proc branch_figures {report label} {
  lassign [branch_registers] is_sink arrivals
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts $report [format "cclk registers %s: %d, first %.1f ps, median %.1f ps, last %.1f ps at SS" \
    $label [llength $arrivals] [lindex $arrivals 0] $median [lindex $arrivals end]]
  flush $report
}

# Returns the number of level-1 buffers hung again. Cells and nets it makes
# are named cclk_branch_<n> and cclk_branch_net_<n>, counting on from
# ::branch_index.
proc hang_cclk_branches {block report late gain reach pin_cap net_loads} {
  if {![info exists ::branch_index]} {
    set ::branch_index 0
  }
  lassign [branch_registers] is_sink arrivals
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
  lassign $::macro_clock_wire_rc wire_r wire_c
  set dbu [$block getDefUnits]
  set buffer_master [[ord::get_db] findMaster $::macro_clock_buffer]
  set moved 0
  # Loads that each tree net took in earlier calls
  if {![info exists ::branch_added]} {
    set ::branch_added [dict create]
    set ::branch_tried [dict create]
  }
  set ::branch_moves {}
  puts $report [format "cclk branches: %d registers, median %.1f ps at SS, bound %.1f ps, %d level-1 buffers, %d tree nets above them" \
    [llength $arrivals] $median [expr {$median + $late}] [llength $level1] [dict size $candidates]]
  foreach inst $level1 {
    set sinks [branch_sinks [[$inst findITerm Y] getNet] $is_sink]
    if {![llength $sinks]} {
      continue
    }
    set latest 0.0
    foreach iterm $sinks {
      set latest [expr {max($latest, [branch_arrival [branch_pin $iterm]])}]
    }
    if {$latest <= $median + $late} {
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
      if {$name eq [$old getName] || ([dict exists $::branch_added $name]
          && [dict get $::branch_added $name] >= $net_loads)
          || [dict exists $::branch_tried [$inst getName]/$name]} {
        continue
      }
      set length [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      if {$length > $reach} {
        continue
      }
      # Straight onto the net, or through a buffer beside its driver
      set wire [expr {0.69 * $wire_r * $length * ($wire_c * $length / 2 + $pin_cap)}]
      foreach {through delay} [list 0 0.0 1 $::macro_clock_buffer_delay] {
        set estimate [expr {$driver_arrival + $delay + $wire}]
        if {$best eq "" || abs($estimate - $target) < abs([lindex $best 1] - $target)} {
          set best [list $net $estimate $driver_x $driver_y $through]
        }
      }
    }
    if {$best eq ""} {
      puts $report [format "cclk branch: %s stays on %s, latest register %.1f ps, no tree net within reach" \
        [$inst getName] [$old getName] $latest]
      continue
    }
    lassign $best net estimate driver_x driver_y through
    if {$estimate > $arrival_in - $gain} {
      puts $report [format "cclk branch: %s stays on %s, latest register %.1f ps, best estimate %.1f ps on %s against %.1f" \
        [$inst getName] [$old getName] $latest $estimate [$net getName] $arrival_in]
      continue
    }
    set length [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    dict incr ::branch_added [$net getName]
    dict set ::branch_tried [$inst getName]/[$net getName] 1
    lappend ::branch_moves [list [$inst getName] [$old getName] [$net getName] $latest]
    incr moved
    if {!$through} {
      $input disconnect
      $input connect $net
      puts $report [format "cclk branch: %s from %s onto %s, %.1f um, latest register %.1f ps, input %.1f -> %.1f ps estimated (target %.1f)" \
        [$inst getName] [$old getName] [$net getName] $length $latest $arrival_in $estimate $target]
      continue
    }
    set index $::branch_index
    incr ::branch_index
    set cell [odb::dbInst_create $block $buffer_master cclk_branch_$index]
    set branch_net [odb::dbNet_create $block cclk_branch_net_$index]
    $branch_net setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $branch_net
    $input disconnect
    $input connect $branch_net
    $cell setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
    $cell setPlacementStatus PLACED
    puts $report [format "cclk branch: %s from %s to %s through cclk_branch_%d, %.1f um, latest register %.1f ps, input %.1f -> %.1f ps estimated (target %.1f)" \
      [$inst getName] [$old getName] [$net getName] $index $length $latest $arrival_in $estimate $target]
  }
  puts $report "cclk branches: $moved level-1 buffers hung again"
  flush $report
  return $moved
}

# The moves of the last call read again once the caller has routed and
# timed them: a level-1 buffer whose latest register is no earlier than
# before goes back onto its old net (a branch buffer left without loads is
# removed with the idle tree buffers), and the same move is not tried
# again. Returns the number of moves taken back.
proc review_cclk_branches {block report} {
  lassign [branch_registers] is_sink arrivals
  set undone 0
  foreach move $::branch_moves {
    lassign $move name old_name net_name before
    set inst [$block findInst $name]
    set sinks [branch_sinks [[$inst findITerm Y] getNet] $is_sink]
    set latest 0.0
    foreach iterm $sinks {
      set latest [expr {max($latest, [branch_arrival [branch_pin $iterm]])}]
    }
    if {$latest < $before} {
      puts $report [format "cclk branch: %s kept on %s, latest register %.1f -> %.1f ps" \
        $name $net_name $before $latest]
      continue
    }
    set input [$inst findITerm A]
    $input disconnect
    $input connect [$block findNet $old_name]
    dict incr ::branch_added $net_name -1
    incr undone
    puts $report [format "cclk branch: %s back on %s, latest register %.1f -> %.1f ps on %s" \
      $name $old_name $before $latest $net_name]
  }
  puts $report "cclk branches: $undone of [llength $::branch_moves] moves taken back"
  flush $report
  return $undone
}

# cclk tree buffers whose nets lost every load are removed, up the tree.
# The caller estimates the parasitics again afterwards.
proc remove_idle_tree_buffers {block report} {
  set idle {}
  foreach net [$block getNets] {
    if {[string match cclk_* [$net getName]]} {
      lappend idle [$net getName]
    }
  }
  set removed 0
  while {[llength $idle]} {
    set idle [lassign $idle name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set driver [$net getFirstOutput]
    if {[llength $loads] || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set above [[[$driver getInst] findITerm A] getNet]
    puts $report "cclk branches: [[$driver getInst] getName] removed, its net [$net getName] left without loads"
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
    if {$above ne "NULL"} {
      lappend idle [$above getName]
    }
  }
  puts $report "cclk branches: $removed tree buffers removed"
  flush $report
  return $removed
}
