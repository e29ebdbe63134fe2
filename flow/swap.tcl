# ============================================================================
# swap.tcl: threshold-voltage swaps on the routed database of berwick_pac
# ============================================================================
# The ECO round (eco.tcl) repairs on extracted wires, but the nets that it
# changes are timed on global-route estimates until its detailed route, and
# run 14's round read setup +0.1 ps before that route and -137.2 ps after it
# (build/flow14r, reports/eco_func.txt and timing_6_final_func.txt). This
# stage repairs what is left without moving a wire: a cell changes only its
# threshold voltage, and the kit's three flavours of a cell have the same
# outline, pins and obstructions in their abstracts (they differ in the
# implant layers alone), so every wire and every extracted parasitic of the
# routed database stays valid.
#
# FLOW_MODE names the mode of this session; the Makefile runs func, shift,
# capture and func again. In func, cells on setup paths at SS move to the
# fastest flavour (SL); in every mode, cells on hold paths at FF move one
# flavour slower (SL to L, L to R). A swap for setup skips a cell whose
# output has less hold slack than swap_hold_guard in any mode timed so far,
# and a swap for hold skips a cell whose output has less func setup slack
# than swap_setup_guard. Each session writes the slack of every cell's
# outputs in its mode (6_swap.<mode>.slack), which the later sessions read
# for these guards.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set mode  [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set input [expr {[info exists ::env(FLOW_SWAP_IN)] ? $::env(FLOW_SWAP_IN) : "6_eco"}]
# Margins in ps, the libraries' time unit
set swap_setup_margin 15.0
set swap_hold_margin  3.0
# Output ports are held to more: their hold is timed against the tclk or
# lclk arrival at the register nearest the mean, and sign-off, with its own
# extraction, found a reference about 7 ps later than the flow's timer does
# (run 14 at FF in shift: u_bank_2.pin[197] at 228.1 ps; build/flow14r after
# this stage: u_miss.gen_entry[15].handle[1] at 221.4 ps).
set swap_port_hold_margin 10.0
set swap_setup_guard  30.0
set swap_hold_guard   15.0
set swap_passes       12
# The share of SL cells at which setup swaps stop (sign-off bounds it at 28%)
set swap_sl_share_max 0.20

set ::clock_tree_built 1
load_checkpoint $input $mode
set_thread_count $threads
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build_dir/reports
# Wires are those of 6_eco in every session of the stage. The ECO round
# leaves 6_eco.spef beside its database; where it does not (ECO_MODES
# empty, when 6_eco is a copy of 6_route), the SPEF is written by
# flow/extract.tcl in a process of its own, since an extraction in this
# session orders every net's wires again and drops the router's patches
# in the database that this stage writes: run 16's make finish with
# ECO_MODES empty at 043f8b1 extracted here, its routed database's nets
# written as DEF held 170,209 patch rectangles and the final DEF none, and
# sign-off found 12 wires of the database missing from the GDS and M2
# enclosure and spacing markers at stacked vias (V1.M2.EN.2, 37,436 in the
# windows that it read).
set spef $build_dir/6_eco.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/6_eco.odb]} {
  set ::env(EXTRACT_ODB) [file normalize $build_dir/6_eco.odb]
  set ::env(EXTRACT_SPEF) [file normalize $spef.tmp]
  exec openroad -no_init -exit -threads $threads \
    [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
  file rename -force $spef.tmp $spef
}
routed_parasitics $build_dir/6_eco.odb $spef {slow fast}

set report [open $reports/swap_$mode.txt a]
proc note {text} {
  puts $::report $text
  flush $::report
  puts $text
}
proc worst_line {label} {
  set parts [list $label]
  foreach {corner side check} {slow max setup slow min hold fast max setup fast min hold} {
    set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
    lappend parts [format "%s %s %.1f ps" $corner $check [expr {$worst > 1e29 ? 0 : $worst * 1e12}]]
  }
  return [join $parts "  "]
}
note "== $mode session on $input"
note [worst_line "$mode, before swaps:"]

# Flavours from fastest to slowest
set flavours {SL L R}
proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}
# The design's cells keep their function and outline in a swap, so the
# synthesis exclusions (dont_use: scan flops, the xp sizes of the hold
# buffers) do not apply; the target must be in the libraries read.
proc usable {name} {
  return [expr {[llength [get_lib_cells -quiet $name]] > 0}]
}
proc out_pins {cell} {
  return [get_pins -quiet -of_objects $cell -filter "direction==output"]
}
proc pin_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {$value eq "" || ![string is double $value]} {
    return 1e30
  }
  return $value
}
proc inst_slack {cell side} {
  set worst 1e30
  foreach pin [out_pins $cell] {
    set worst [expr {min($worst, [pin_slack $pin $side])}]
  }
  return $worst
}
proc is_macro {cell} {
  return [string match fake* [get_property $cell ref_name]]
}
# Slack files of the sessions before this one: cell -> worst slack of its
# outputs, setup in func and hold in the others.
proc read_slack {path} {
  set table [dict create]
  if {[file exists $path]} {
    set handle [open $path]
    foreach line [split [read $handle] \n] {
      if {[llength $line] == 2} {
        dict set table [lindex $line 0] [lindex $line 1]
      }
    }
    close $handle
  }
  return $table
}
set hold_tables {}
foreach other {func shift capture} {
  set table [read_slack $build_dir/6_swap.$other.slack]
  if {[dict size $table]} {
    lappend hold_tables $table
  }
}
set func_setup [read_slack $build_dir/6_swap.func.setup]

proc sl_share {} {
  set total 0
  set fast 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match {TAP*} $master] || [string match {FILL*} $master]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
      incr fast
    }
  }
  return [expr {double($fast) / max($total, 1)}]
}

# Cells driving the data part of a path. A path's pins run from its
# endpoint back to the clock port through the clock network, so the walk
# stops at the launching register's clock pin.
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} {
      break
    }
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
      continue
    }
    if {![is_macro $cell]} {
      lappend cells $cell
    }
  }
  return $cells
}

# chosen: cell name -> {cell, target master}. Each swap is listed in
# 6_swap.cells (mode, purpose, cell, old and new master) and the pass in the
# report; the count of swaps is returned, 0 when there was none to make.
proc apply_swaps {chosen purpose head tail} {
  if {![dict size $chosen]} {
    note "$purpose $head, no cell left to swap ($tail: 0)"
    return 0
  }
  set handle [open $::build_dir/6_swap.cells a]
  dict for {name entry} $chosen {
    lassign $entry inst target
    set from [get_property $inst ref_name]
    if {![replace_cell $inst $target]} {
      error "$purpose swap: $name cannot take $target"
    }
    puts $handle [list $::mode $purpose $name $from $target]
  }
  close $handle
  note "$purpose $head, [dict size $chosen] $tail; [worst_line {now:}]"
  return [dict size $chosen]
}

set swapped_setup 0
set swapped_hold 0
# Setup, func only: cells on paths within swap_setup_margin go to SL.
if {$mode eq "func"} {
  for {set pass 1} {$pass <= $swap_passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $swap_setup_margin]
    if {![llength $ends]} {
      break
    }
    if {[sl_share] >= $swap_sl_share_max} {
      note "setup pass $pass: SL share at its bound; stopped"
      break
    }
    # A timer query after find_timing_paths can free its paths, so their
    # cells are read first.
    set end_count [llength $ends]
    set cell_lists [lmap path_end $ends {path_cells $path_end}]
    unset ends
    set chosen [dict create]
    set guarded 0
    foreach cells $cell_lists {
      foreach inst $cells {
        set name [get_full_name $inst]
        if {[dict exists $chosen $name]} {
          continue
        }
        set parts [flavour_of [get_property $inst ref_name]]
        if {![llength $parts] || [lindex $parts 1] eq "SL"} {
          continue
        }
        set target [lindex $parts 0]SL
        if {![usable $target]} {
          continue
        }
        set hold [inst_slack $inst min]
        foreach table $hold_tables {
          if {[dict exists $table $name]} {
            set hold [expr {min($hold, [dict get $table $name])}]
          }
        }
        if {$hold < $swap_hold_guard} {
          incr guarded
          continue
        }
        dict set chosen $name [list $inst $target]
      }
    }
    set done [apply_swaps $chosen setup "pass $pass: $end_count endpoints within $swap_setup_margin ps" \
                "cells to SL, $guarded held by the hold guard"]
    if {!$done} {
      break
    }
    incr swapped_setup $done
  }
}

# Hold, every mode: one cell per path per pass moves one flavour slower,
# the one with the most func setup slack.
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
  set cell_lists {}
  set end_names {}
  foreach {to margin} [list {} $swap_hold_margin [all_outputs] $swap_port_hold_margin] {
    set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $margin {*}[expr {[llength $to] ? [list -to $to] : {}}]]
    foreach path_end $ends {
      set end_name [get_full_name [[$path_end path] pin]]
      if {$end_name ni $end_names} {
        lappend cell_lists [path_cells $path_end]
        lappend end_names $end_name
      }
    }
    unset ends
  }
  set end_count [llength $end_names]
  if {!$end_count} {
    break
  }
  set chosen [dict create]
  set stuck {}
  foreach cells $cell_lists end_name $end_names {
    set best ""
    set best_slack -1e30
    foreach inst $cells {
      set name [get_full_name $inst]
      set parts [flavour_of [get_property $inst ref_name]]
      if {![llength $parts] || [lindex $parts 1] eq "R"} {
        continue
      }
      set slower [lindex $flavours [expr {[lsearch $flavours [lindex $parts 1]] + 1}]]
      set target [lindex $parts 0]$slower
      if {![usable $target]} {
        continue
      }
      set setup [expr {$mode eq "func" ? [inst_slack $inst max] : 1e30}]
      if {[dict exists $func_setup $name]} {
        set setup [expr {min($setup, [dict get $func_setup $name])}]
      }
      if {$setup < $swap_setup_guard} {
        continue
      }
      if {$setup > $best_slack} {
        set best [list $inst $target]
        set best_slack $setup
      }
    }
    if {$best eq ""} {
      lappend stuck "$end_name ([join [lmap inst $cells {get_property $inst ref_name}] {, }])"
    } elseif {![dict exists $chosen [get_full_name [lindex $best 0]]]} {
      dict set chosen [get_full_name [lindex $best 0]] $best
    }
  }
  foreach line [lrange $stuck 0 9] {
    note "hold pass $pass: no cell to swap on the path to $line"
  }
  set done [apply_swaps $chosen hold "pass $pass: $end_count endpoints within $swap_hold_margin ps ($swap_port_hold_margin ps at output ports)" \
              "cells one flavour slower"]
  if {!$done} {
    break
  }
  incr swapped_hold $done
}

# Slack of every cell's outputs in this mode, for the later sessions
proc write_slack {path side} {
  set handle [open $path.tmp w]
  foreach cell [get_cells *] {
    if {[is_macro $cell]} {
      continue
    }
    set slack [inst_slack $cell $side]
    if {$slack < 1e29} {
      puts $handle "[list [get_full_name $cell]] $slack"
    }
  }
  close $handle
  file rename -force $path.tmp $path
}
write_slack $build_dir/6_swap.$mode.slack min
if {$mode eq "func"} {
  write_slack $build_dir/6_swap.func.setup max
}

note [format "%s: %d cells to SL for setup, %d one flavour slower for hold; SL share %.2f%%" \
        $mode $swapped_setup $swapped_hold [expr {100 * [sl_share]}]]
note [worst_line "$mode, after swaps:"]
close $report
save_checkpoint 6_swap
