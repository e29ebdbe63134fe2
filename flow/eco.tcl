# ============================================================================
# eco.tcl: timing repair on the routed database of berwick_pac
# ============================================================================
# One round of repair on the routed database, timed on its extracted wires:
# in func, slew and capacitance, then setup by cell sizing and threshold
# voltage swaps; in every mode, hold. Cells that were there before stay
# where they are, new and resized cells are legalized around them, the nets
# whose pins changed lose their wires, and the global and detailed routers
# route those nets again. The result is measured on extracted parasitics.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# FLOW_MODE names the mode (func by default) and FLOW_ECO_IN the database
# that the round starts from (6_route by default); the round writes 6_eco.
set mode  [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set input [expr {[info exists ::env(FLOW_ECO_IN)] ? $::env(FLOW_ECO_IN) : "6_route"}]
# FLOW_ECO_ROUTE=0 leaves the detailed route to a later mode's round: the
# changed nets are written without wires and with their new guides, and
# the round of the last mode routes every change of the rounds at once.
# A detailed route on this routed database takes about 40 minutes for its
# first pass however few nets changed, since the router checks every part
# of the die.
set route [expr {[info exists ::env(FLOW_ECO_ROUTE)] ? $::env(FLOW_ECO_ROUTE) : 1}]
set ::clock_tree_built 1
load_checkpoint $input $mode
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_thread_count $threads
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $groute_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build_dir/reports

# Extraction orders every net's wires again in the database that it reads
# (flow/extract.tcl), and a detailed route in the same session then met
# 1.24 million violations. The round's databases are extracted by
# extract.tcl in a process of its own, and the timer reads its SPEF.
# (routed_parasitics of parasitics.tcl extracts in the session; the stages
# before this one, which route nothing after it, keep it unchanged.)
set ::eco_dir [file dirname [file normalize [info script]]]
proc eco_parasitics {odb spef} {
  if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
    set ::env(EXTRACT_ODB) [file normalize $odb]
    set ::env(EXTRACT_SPEF) [file normalize $spef.tmp]
    exec openroad -no_init -exit -threads $::threads \
      [file join $::eco_dir extract.tcl] >@ stdout 2>@ stderr
    file rename -force $spef.tmp $spef
  }
  routed_parasitics $odb $spef {slow fast}
}

proc slack_line {label} {
  set line $label
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
      set worst [sta::worst_slack_scene $scene $side]
      append line [format "  %s %s %.1f ps" $corner $check [expr {$worst > 1e29 ? 0 : $worst * 1e12}]]
    }
  }
  puts $line
  return $line
}

# The repair reads the routed wires: the round's input is extracted (or its
# SPEF read when newer) for the slow and fast corners. A net that the
# repair changes is timed on its global route from then on, and the global
# router must be set up for that before the first change (without it the
# resizer stopped with signal 11 on run 10's routed database). It starts in
# incremental mode from the guides that the routed database keeps, so that
# only the nets that the repair changes get new guides. A full global route
# here gave every net new guides, and the detailed route after run 13's
# round then worked through the whole die: 9,548 violations at 70% of its
# first pass, like a route from scratch. Rebuffering builds its trees from
# global routes, which a routed database does not hold for every net
# (RSZ-0074 on run 10's), so setup is repaired only by sizing and
# threshold-voltage swaps, which keep every wire's ends.
set report [open $reports/eco_$mode.txt w]
set held {test_mode tclk}
# The round's global router assigns layers without -resistance_aware. With
# it (run 14), a rerouted clock leaf net went back to M6 and M7, but the
# 49-load scan enable net of the miss table's clock gates grew from 276 to
# 358 um, and setup and signal slew came out far worse.
global_route -start_incremental
eco_parasitics $build_dir/$input.odb $build_dir/$input.spef
puts $report [slack_line "$mode, before repair:"]

# Cells and their connections before the repair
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

# Clock slew at the register clock pins. Sign-off bounds it at 60 ps at TT;
# the round times SS and FF only, and on run 13's routed tree the worst
# pins read 70.7 ps at TT and 90.0 ps at SS (u_miss.gen_entry[15].handle
# registers, behind one ICGx4), so SS is bounded here at 70 ps. A clock
# gate (the clock controllers' own aside) whose register pins exceed it
# takes the smallest larger gate of its threshold voltage that brings them
# under it, or the largest when none does. Repair itself leaves clock nets
# alone.
# The property is in the libraries' time unit, ps.
proc clock_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc net_sink_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [clock_pin_slew $pin])}]
  }
  return $worst
}
if {$mode eq "func"} {
  set clock_slew_bound 70.0
  set gates [dict create]
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [clock_pin_slew $pin] <= $clock_slew_bound} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]
          && ![string match {u_?clk_occ.*} [$driver getName]]} {
        set snet [get_nets -of_objects $pin]
        set cell [get_cells -of_objects [get_pins -of_objects $snet -filter "direction==output"]]
        dict set gates [$driver getName] [list $driver $snet $cell]
      }
    }
  }
  dict for {name entry} $gates {
    lassign $entry gate net cell
    set from [[$gate getMaster] getName]
    set before_slew [net_sink_slew $net]
    regexp {_ASAP7_75t_(\w+)$} $from -> flavor
    set chosen $from
    foreach size {x5 x5p33DC x6p67DC x8DC} {
      set master ICG${size}_ASAP7_75t_$flavor
      if {![replace_cell $cell $master]} {
        error "clock slew: $name cannot take $master"
      }
      set chosen $master
      if {[net_sink_slew $net] <= $clock_slew_bound} {
        break
      }
    }
    puts $report [format "clock slew: %s %s -> %s, register pins %.1f -> %.1f ps at SS" \
      $name $from $chosen $before_slew [net_sink_slew $net]]
  }
  puts $report "clock slew: [dict size $gates] clock gates resized"
  flush $report
}

# Repair skips nets that case analysis holds constant, such as those of
# test_mode, whose slew sign-off still measures in every mode (2.46 ns on a
# clock controller's SE pin in run 8), so the constant nets are repaired
# with the mode's case analysis lifted; it is set again for timing. Tie
# cells are fanned out at global placement: fanned out again here, every
# tie cell was replaced and every tie net lost its wires (run 10's ECO round).
if {$mode eq "func"} {
  foreach port $held {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  foreach port $held {
    set_case_analysis 0 [get_ports $port]
  }
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 2
set_dont_use [get_lib_cells $hold_cells]
puts $report [slack_line "$mode, after repair, before routing:"]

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

# Nets whose pins changed, or whose cells moved or changed master, are routed
# again from scratch.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    if {![$net isSpecial]} {
      dict set touched $name $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
# Cells that this round added, moved or resized, with those of the rounds
# before it in this stage (6_eco.changed beside 6_eco.odb), for the nets
# that cross them below.
set changed_names {}
if {$input eq "6_eco" && [file exists $build_dir/6_eco.changed]} {
  set handle [open $build_dir/6_eco.changed]
  set changed_names [split [string trim [read $handle]] \n]
  close $handle
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed_names $name
  }
}
set changed_names [lsort -unique [lsearch -all -inline -not -exact $changed_names {}]]
# Nets that an earlier round left without wires are routed with these.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unrouted
  }
}
puts $report "cells added $added, nets changed [dict size $touched], nets without wires $unrouted"
if {$unrouted == 0} {
  # Nothing changed: the routed database passes through.
  if {$input ne "6_eco"} {
    file copy -force $build_dir/$input.odb $build_dir/6_eco.odb
  }
  close $report
  exit
}
global_connect
# The global router routes again only the nets that the repair changed; the
# detailed router keeps every net that still has its wires and routes the
# rest.
global_route -end_incremental -allow_congestion
if {!$route} {
  save_checkpoint 6_eco
  set handle [open $build_dir/6_eco.changed w]
  puts $handle [join $changed_names \n]
  close $handle
  puts $report "$mode: detailed route left to the next round"
  close $report
  exit
}
# Pins that meet DRT-1231 on this routed database
# A router worker keeps only the access points inside its own box, and a
# kept net whose wires reach a pin inside the box while every access point
# of that pin lies outside stops the route. Run 13's rounds met it on these
# two pins, on nets that no round changed. Their nets lose their wires
# here and keep their guides, so that the round need not start its route
# again. A pin that is not in the database, or whose net has no wires, is
# reported and left.
set reroute_pins [list {u_bank_1.pin\[792\]$_SDFFE_PN0P_/SI} {u_bank_2.pin\[703\]$_SDFFE_PN0P_/D}]
foreach pin $reroute_pins {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    puts $report "pin $pin: not in the database or its net has no wires; left"
    continue
  }
  set net [$iterm getNet]
  if {![llength [$net getGuides]]} {
    error "pin $pin: net [$net getName] has no guides to route it again"
  }
  odb::dbWire_destroy [$net getWire]
  puts $report "pin $pin: net [$net getName] taken off its wires before the route"
}
# Kept nets across changed cells
# A resized cell can bring shapes where a kept net's wires already run: the
# larger clock gates have Metal2 in their drawing. In run 13's round with
# the trunk rule dropped, 35 violations stayed from the ninth pass on, all
# but a few shorts on Metal2 between a kept net and such a cell or a net
# routed again beside it, within the miss table's block; a kept net has no
# guides in the route and was not moved. Kept nets whose wires on Metal1 to
# Metal3 cross a pin or obstruction of a changed cell on the same layer,
# or a Metal1 pin on Metal2, bloated by 40 nm, lose their wires here and
# keep their guides. Wire segments are read from the wire's encoding, from
# point to point, without their width, which the bloat covers.
proc eco_box_hit {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
      return 1
    }
  }
  return 0
}
proc eco_crossing_nets {block insts bloat bin} {
  set keep [dict create]
  foreach inst $insts {
    set master [$inst getMaster]
    set origin_x [[$inst getBBox] xMin]
    set origin_y [[$inst getBBox] yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "kept nets across changed cells: [$inst getName] has orientation $orient"
    }
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    foreach shape $shapes {
      if {[$shape getTechLayer] eq "NULL"} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M1 M2 M3}} {
        continue
      }
      set xa [$shape xMin]
      set xb [$shape xMax]
      set ya [$shape yMin]
      set yb [$shape yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $xb}] [expr {$width - $xa}]] xa xb
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $yb}] [expr {$height - $ya}]] ya yb
      }
      set x0 [expr {$origin_x + $xa - $bloat}]
      set y0 [expr {$origin_y + $ya - $bloat}]
      set x1 [expr {$origin_x + $xb + $bloat}]
      set y1 [expr {$origin_y + $yb + $bloat}]
      set layers [expr {$layer eq "M1" ? {M1 M2} : [list $layer]}]
      foreach on $layers {
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
          for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            dict lappend keep $on,$bx,$by [list $x0 $y0 $x1 $y1]
          }
        }
      }
    }
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    set layer ""
    set px ""
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set px ""
        continue
      }
      if {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
        if {[$decoder getLayer] ne "NULL"} {
          set layer [[$decoder getLayer] getName]
        }
        continue
      }
      if {$op != $::odb::dbWireDecoder_POINT && $op != $::odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$decoder getPoint] x y
      if {$px ne "" && $layer in {M1 M2 M3}} {
        set x0 [expr {min($x, $px)}]
        set x1 [expr {max($x, $px)}]
        set y0 [expr {min($y, $py)}]
        set y1 [expr {max($y, $py)}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin && !$hit} {incr bx} {
          for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin && !$hit} {incr by} {
            if {[dict exists $keep $layer,$bx,$by]
                && [eco_box_hit [dict get $keep $layer,$bx,$by] $x0 $y0 $x1 $y1]} {
              set hit 1
            }
          }
        }
      }
      set px $x
      set py $y
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}
set changed_insts {}
foreach name $changed_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend changed_insts $inst
  }
}
# Takes the nets off their wires, keeping their guides; returns how many.
proc eco_strip {nets why} {
  foreach net $nets {
    if {![llength [$net getGuides]]} {
      error "$why: [$net getName] has no guides"
    }
    odb::dbWire_destroy [$net getWire]
  }
  return [llength $nets]
}
set crossing [eco_strip [eco_crossing_nets $block $changed_insts 40 2000] "kept nets across changed cells"]
puts $report "changed cells [llength $changed_insts]; kept nets across them taken off their wires: $crossing"
flush $report

# Route from the guides
# Routing beside kept wires serves a small change. In run 17's round (526
# changed cells, 2,023 nets routed again, 76,756 kept) the route stood at
# 8,619 violations from its sixth pass to its tenth, since a kept net has
# no guides and is not moved, and three of its five attempts stopped on
# DRT-1231 at pins of unchanged nets; the same database's first route had
# ended at 0 in eight passes (1 h 2 min). With eco_route_all set, every
# signal net loses its wires and keeps its guides, and the route runs as the
# first route did, to the full count of passes from its first attempt.
set eco_route_all 1
if {$eco_route_all} {
  set wired {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend wired $net
    }
  }
  set stripped [eco_strip $wired "route from the guides"]
  puts $report "route from the guides: $stripped nets taken off their wires"
  flush $report
}

# Trunk rule on kept nets
# Read back from the routed database, the router holds the M1 pins of the
# trunk nets' cells to twice the spacing from the rails, which the cells'
# own drawing does not give: 328 of 881 violations after the fourth pass of
# run 13's round, none of them cleared by a pass. Nets that keep their
# wires drop the rule, so only their few ripped-up pieces lose the wider
# spacing; rerouted trunk nets keep it.
set trunk_kept 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr trunk_kept
  }
}
puts $report "trunk nets that keep their wires, rule dropped: $trunk_kept"

# The routed database keeps every net's guides, and the detailed router
# assigns tracks along all of them and adds those wires to every net,
# beside the wires that a kept net already has. With all guides in place,
# run 13's round gave 1,134 violations at 20% of the first pass, slower
# than a route from scratch. Nets that keep their wires lose their guides
# here, so that the router works only on the nets that lost theirs.
# Guides are kept aside for the retry below before they are cleared.
set saved_guides [dict create]
set guided 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getGuides]]} {
      incr guided
    } elseif {[$net getTermCount] > 1} {
      error "net [$net getName] lost its wires and has no guides"
    }
  } elseif {[llength [$net getGuides]]} {
    dict set saved_guides [$net getName] [lmap guide [$net getGuides] {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
    }]
    $net clearGuides
    incr unguided
  }
}
puts $report "nets routed again, with guides: $guided; nets that keep their wires, guides cleared: $unguided"
flush $report
# The router can find no access point on a pin of an old net (DRT-1231:
# run 9 on a scan enable pin; every round on run 13 on
# u_bank_1.pin\[792\]$_SDFFE_PN0P_/SI, with no changed cell within 2 um,
# and a detailed route of run 13's unchanged routed database met it too).
# That net then loses its wires too, gets back its guides and the route
# runs again, up to eco_route_attempts times. Taking off the wires of every
# net beside a changed cell beforehand (4,767 nets on run 13) did not
# prevent it and raised the first pass's violations from 1,760 to 7,273
# at 20%.
# A route that ends with violations left is run again in the same way: the
# nets that its last report names lose their wires and get back their
# guides. In run 13's round the violations stood at 35 from the ninth pass
# to the eleventh, each such pass taking about 14 minutes, while a route
# from scratch ended at 0 in its seventh pass; so every route but the last
# ends after eco_route_first_iterations passes.
set eco_route_first_iterations 10
proc eco_restore {net saved_guides} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength [$net getGuides]]} {
    if {![dict exists $saved_guides [$net getName]]} {
      error "route: [$net getName] has no guides"
    }
    foreach guide [dict get $saved_guides [$net getName]] {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
  }
}
for {set attempt 1} {1} {incr attempt} {
  set iterations [expr {$attempt < $eco_route_attempts && !$eco_route_all ? $eco_route_first_iterations : $route_end_iteration}]
  file delete -force $reports/eco_drc.rpt
  if {![catch {detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 1 \
                 -droute_end_iter $iterations -verbose 1} message]} {
    set handle [open $reports/eco_drc.rpt]
    set drc [read $handle]
    close $handle
    set violations [regexp -all {violation type:} $drc]
    puts $report "route attempt $attempt: $violations violations after at most $iterations passes"
    flush $report
    if {$violations == 0 || $attempt >= $eco_route_attempts} {
      break
    }
    set again [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $drc] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route attempt $attempt: no net named $name in the report"
      }
      if {![$net isSpecial]} {
        dict set again $name $net
      }
    }
    if {![dict size $again]} {
      puts $report "route attempt $attempt: the violations name no signal net; left"
      break
    }
    dict for {name net} $again {
      eco_restore $net $saved_guides
    }
    puts $report "route attempt $attempt: [dict size $again] nets of the violations routed again"
    flush $report
    continue
  }
  # The error carries only its code; the pin is named in the log, which
  # FLOW_LOG gives.
  set log ""
  if {[info exists ::env(FLOW_LOG)] && [file exists $::env(FLOW_LOG)]} {
    set handle [open $::env(FLOW_LOG)]
    set log [read $handle]
    close $handle
  }
  set pins [lsort -unique [lmap {match pin} [regexp -all -inline \
    {Pin (\S+) does not have access point} $log] {set pin}]]
  if {$attempt >= $eco_route_attempts || ![llength $pins]} {
    error $message
  }
  set again [dict create]
  # The router prints the database's names, whose brackets inside a name
  # keep their backslashes (run 13's first round: u_bank_1.pin\[792\]...).
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "route attempt $attempt: no cell named in $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route attempt $attempt: no net on $pin"
    }
    set net [$iterm getNet]
    puts $report "route attempt $attempt: $pin has no access point; [$net getName] routed again"
    dict set again [$net getName] $net
  }
  # Such a net lost its guides with its wires kept; it gets them back from
  # the routed database's copy.
  dict for {name net} $again {
    eco_restore $net $saved_guides
  }
  flush $report
}
check_antennas -report_file $reports/eco_antenna.rpt

save_checkpoint 6_eco
eco_parasitics $build_dir/6_eco.odb $build_dir/6_eco.spef
puts $report [slack_line "$mode, after repair:"]
close $report
