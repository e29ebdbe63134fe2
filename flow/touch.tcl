# ============================================================================
# touch.tcl: last repairs on the routed database after the ECO round
# ============================================================================
# Not part of the make flow. It ran once, on run 17's ECO round
# (build/flow17e), as a stage between the round and the swaps, and was
# stopped: its first route attempt stopped on DRT-1231 in its third pass,
# and its second stood at 277 to 280 violations from its fifth pass to its
# 58th, between rerouted and kept nets (record runs/r16_reset_edges.rst,
# section 16). It is kept as
# the script of that attempt; it runs as
#   FLOW_BUILD=$PWD/build/flowNN FLOW_THREADS=10 FLOW_LOG=build/flowNN/touch.log \
#     openroad -exit -no_init -threads 10 flow/touch.tcl > build/flowNN/touch.log
# and writes 6_touch.odb and 6_touch.spef beside 6_eco.odb.
#
# The ECO round (eco.tcl) repairs on the extracted wires and then routes the
# whole design again from its guides, so the wires that sign-off reads are
# not those that it repaired on. This script reads the round's database with
# its extracted wires and makes a few changes, each with its reason below:
# register clock pins over the clock slew bound move to a nearer leaf buffer
# of the same tree, named loads are fed past a chain of buffers from nearer
# its source, named nets lose their wires to be routed again, and slew and
# capacitance are repaired. Every other net keeps its wires, and only the
# changed nets are routed again. With nothing to change, 6_eco passes
# through as 6_touch.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set input  6_eco
set output 6_touch
set ::clock_tree_built 1
load_checkpoint $input func
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_thread_count $threads
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $groute_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/reports/touch.txt w]
proc note {text} {
  puts $::report $text
  flush $::report
  puts $text
}

# Extraction in a session orders every net's wires again and loses the
# router's patches in the database that the session writes (swap.tcl), so
# the SPEF is written by flow/extract.tcl in a process of its own.
set ::touch_dir [file dirname [file normalize [info script]]]
proc touch_wires {name} {
  set odb $::build_dir/$name.odb
  set spef $::build_dir/$name.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
    set ::env(EXTRACT_ODB) [file normalize $odb]
    set ::env(EXTRACT_SPEF) [file normalize $spef.tmp]
    exec openroad -no_init -exit -threads $::threads \
      [file join $::touch_dir extract.tcl] >@ stdout 2>@ stderr
    file rename -force $spef.tmp $spef
  }
  routed_parasitics $odb $spef {slow fast}
}
proc touch_slack {label} {
  set line $label
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
      set worst [sta::worst_slack_scene $scene $side]
      append line [format "  %s %s %.1f ps" $corner $check [expr {$worst > 1e29 ? 0 : $worst * 1e12}]]
    }
  }
  note $line
}
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
proc iterm_of {name} {
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no cell for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $name"
  }
  return $iterm
}
proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The round's global router starts in incremental mode from the guides that
# the routed database keeps, so that only the nets changed here get new
# guides (eco.tcl).
global_route -start_incremental
touch_wires $input
touch_slack "touch, before:"

# Cells and connections before the changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Sign-off bounds clock slew at register pins at 60 ps at TT. On run 17's
# round (build/flow17e) six pin-array registers of banks 2 and 3 read 77.1
# ps at TT: their leaf buffer cclk_root_leaf_123 stands by seven registers
# at x = 47 um and reaches the six 23 um away, whose wire alone gives them
# 22 to 25 ps; four of them are also the cclk port registers furthest from
# the mean arrival (66.0 ps at SS against 47.15). The tree's register leaves
# are plain buffers of one ungated tree (cclk_root_leaf_*), so a register
# pin may hang from any of them. A pin over touch_clock_slew at the slow
# corner moves to the leaf buffer within touch_leaf_reach whose output
# arrives no later than its own buffer's plus touch_leaf_late and which has
# fewer than touch_leaf_loads loads, the one with the earliest estimate of
# arrival at the pin (output arrival and touch_leaf_ps_um for each um).
set touch_clock_slew 58.0
set touch_leaf_reach 25.0
set touch_leaf_late  5.0
set touch_leaf_loads 28
set touch_leaf_ps_um 0.5
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match cclk_root_leaf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    set out [$inst findITerm Y]
    if {[$out getNet] ne "NULL"} {
      dict set leaves [$inst getName] [list $inst [$out getNet] [pin_arrival [get_pins [$inst getName]/Y]]]
    }
  }
}
set moves {}
foreach pin [get_pins [all_registers -clock_pins]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [pin_slew $pin] <= $touch_clock_slew} {
    continue
  }
  set net [$iterm getNet]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [[$term getInst] getName]
    }
  }
  if {![dict exists $leaves $driver]} {
    note "clock leaves: [get_full_name $pin] [format %.1f [pin_slew $pin]] ps behind $driver, not a leaf buffer; left"
    continue
  }
  lassign [inst_point [$iterm getInst]] px py
  set own_arrival [lindex [dict get $leaves $driver] 2]
  set best ""
  set best_score 1e30
  dict for {name entry} $leaves {
    lassign $entry inst leaf_net arrival
    if {$name eq $driver || $arrival > $own_arrival + $touch_leaf_late
        || [llength [$leaf_net getITerms]] > $touch_leaf_loads} {
      continue
    }
    lassign [inst_point $inst] lx ly
    set reach [expr {(abs($lx - $px) + abs($ly - $py)) / double($dbu)}]
    if {$reach > $touch_leaf_reach} {
      continue
    }
    set score [expr {$arrival + $touch_leaf_ps_um * $reach}]
    if {$score < $best_score} {
      set best $name
      set best_score $score
    }
  }
  if {$best eq ""} {
    note "clock leaves: [get_full_name $pin] [format %.1f [pin_slew $pin]] ps behind $driver: no leaf buffer in reach; left"
    continue
  }
  lappend moves [list $iterm $driver $best [get_full_name $pin] [pin_slew $pin]]
}
foreach move $moves {
  lassign $move iterm from to name slew
  $iterm disconnect
  $iterm connect [lindex [dict get $leaves $to] 1]
  note [format "clock leaves: %s %.1f ps at SS, from %s to %s" $name $slew $from $to]
}
note "clock leaves: [llength $moves] register clock pins moved"

# ----------------------------------------------------------------------------
# Loads fed past a buffer chain
# ----------------------------------------------------------------------------
# Each entry names load pins on one net, how many buffers up the chain that
# drives it the new buffer taps, and the new buffer's cell; the buffer
# stands at the loads' centre. On run 17's round the enables of the miss
# table's row clock gate and its four copies (x = 148 to 184 um) were the
# last setup misses (-11.5 ps at SS after the swaps): their net's driver,
# place15602, stands at x = 204 um behind place15604 (x = 202 um), which is
# fed from place15608 at x = 105 um, so the enable runs about 100 um east
# and 40 um back west through two buffers. All three are plain buffers, so
# the source net carries the same value.
set touch_bypass {
  {{u_miss.u_row_gate.u_cell/ENA u_miss.u_row_gate.u_cell_clone1/ENA
    u_miss.u_row_gate.u_cell_clone2/ENA u_miss.u_row_gate.u_cell_clone3/ENA
    u_miss.u_row_gate.u_cell_clone4/ENA} 2 BUFx6f_ASAP7_75t_SL}
}
set index 0
foreach entry $touch_bypass {
  lassign $entry names levels cell
  set iterms [lmap name $names {iterm_of $name}]
  set net [[lindex $iterms 0] getNet]
  foreach iterm $iterms name $names {
    if {[$iterm getNet] ne $net} {
      error "bypass: $name is not on [$net getName]"
    }
  }
  set source $net
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach term [$source getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "bypass: [$source getName] is not driven by a buffer"
    }
    set source [[$driver findITerm A] getNet]
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "bypass: no cell $cell"
  }
  set name touch_bypass_$index
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    error "bypass: $name is taken"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $out
  set xs 0
  set ys 0
  foreach iterm $iterms {
    lassign [inst_point [$iterm getInst]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    $iterm disconnect
    $iterm connect $out
  }
  $buffer setLocation [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  note "bypass: $name ($cell) feeds [llength $iterms] pins of [$net getName] from [$source getName]"
  incr index
}

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------
# Sign-off's drawing rules include some that the router does not know. On
# run 17's round the deck found one V1.S.2 marker (corner-to-corner spacing
# of two V1 cuts with M2 end caps) at (303.11, 90.89) um, where the cclk
# leaf net below cclk_root_level1_438 drops to the clock pin of a clock gate
# copy of the miss table. The net loses its wires and is routed again.
set touch_reroute {cclk_root_level1_net_438}
foreach name $touch_reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: no net $name"
  }
  if {[$net getWire] eq "NULL" || ![llength [$net getGuides]]} {
    error "reroute: $name has no wires or no guides"
  }
  odb::dbWire_destroy [$net getWire]
  note "reroute: $name taken off its wires"
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# As in the ECO round, the nets held constant by case analysis are repaired
# with it lifted.
set held {test_mode tclk}
foreach port $held {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
foreach port $held {
  set_case_analysis 0 [get_ports $port]
}
touch_slack "touch, after the changes, before routing:"

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------
# Only new and changed cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  }
}
# Nets on a changed cell, and nets whose pins changed, lose their wires.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# A kept net whose wires on M1 to M3 run over a new or moved cell's box,
# bloated by 40 nm, loses its wires too: the router would not move it, and
# the cell's pins and obstructions would short to it (35 shorts on M2 under
# resized clock gates in run 13's round).
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - 40}] [expr {[$box yMin] - 40}] \
                   [expr {[$box xMax] + 40}] [expr {[$box yMax] + 40}]]
}
set over {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || ![llength $boxes]} {
    continue
  }
  $decoder begin [$net getWire]
  set layer ""
  set last ""
  set hit 0
  while {!$hit} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      if {[$decoder getLayer] ne "NULL"} {
        set layer [[$decoder getLayer] getName]
      }
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$layer in {M1 M2 M3}} {
        set from [expr {$last eq "" ? $point : $last}]
        lassign $from ax ay
        lassign $point bx by
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {min($ax, $bx) <= $x1 && max($ax, $bx) >= $x0 && min($ay, $by) <= $y1 && max($ay, $by) >= $y0} {
            set hit 1
            break
          }
        }
      }
      set last $point
    }
  }
  if {$hit} {
    lappend over $net
  }
}
foreach net $over {
  if {![llength [$net getGuides]]} {
    error "kept net over a changed cell: [$net getName] has no guides"
  }
  odb::dbWire_destroy [$net getWire]
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unrouted
  }
}
note "changed cells [llength $changed], nets changed [dict size $touched], kept nets over changed cells [llength $over], nets without wires $unrouted"
if {$unrouted == 0} {
  file copy -force $build_dir/$input.odb $build_dir/$output.odb
  file copy -force $build_dir/$input.spef $build_dir/$output.spef
  note "nothing changed: $input passes through"
  close $report
  exit
}
global_connect
global_route -end_incremental -allow_congestion

# Nets that keep their wires drop the trunk rule and their guides, as in the
# ECO round (eco.tcl): read back from the database, the rule held the trunk
# cells' M1 pins to twice the spacing from the rails, and guides on kept
# nets make the router add wires beside theirs. Their guides are kept
# aside for nets that a later attempt routes again.
set saved [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
  if {[llength [$net getGuides]]} {
    dict set saved [$net getName] [lmap guide [$net getGuides] {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
    }]
    $net clearGuides
  }
}
proc touch_again {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength [$net getGuides]]} {
    if {![dict exists $::saved [$net getName]]} {
      error "route: [$net getName] has no guides"
    }
    foreach guide [dict get $::saved [$net getName]] {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
  }
}
# An attempt that stops on a pin without an access point (DRT-1231), or
# ends with violations, is run again with the nets that it names routed
# again too, up to eco_route_attempts attempts.
set drc_report $build_dir/reports/touch_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  file delete -force $drc_report
  set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 \
                       -droute_end_iter $route_end_iteration -verbose 1} message]
  set again {}
  if {!$failed} {
    set handle [open $drc_report]
    set drc [read $handle]
    close $handle
    set violations [regexp -all {violation type:} $drc]
    note "route attempt $attempt: $violations violations"
    if {$violations == 0} {
      break
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $drc] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend again $net
      }
    }
  } else {
    set log ""
    if {[info exists ::env(FLOW_LOG)] && [file exists $::env(FLOW_LOG)]} {
      set handle [open $::env(FLOW_LOG)]
      set log [read $handle]
      close $handle
    }
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set net [[iterm_of $pin] getNet]
      if {$net ne "NULL"} {
        lappend again $net
      }
    }
    note "route attempt $attempt stopped: $message; nets named: [llength $again]"
  }
  if {$attempt >= $eco_route_attempts || ![llength $again]} {
    error "route: attempt $attempt left violations or stopped, and nothing is left to route again"
  }
  foreach net [lsort -unique $again] {
    touch_again $net
  }
}
check_antennas -report_file $build_dir/reports/touch_antenna.rpt
save_checkpoint $output
touch_wires $output
touch_slack "touch, after routing:"
set over 0
foreach pin [get_pins [all_registers -clock_pins]] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] && [pin_slew $pin] > $touch_clock_slew} {
    incr over
  }
}
note "register clock pins over [format %.1f $touch_clock_slew] ps at SS: $over"
close $report
