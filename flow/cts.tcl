# ============================================================================
# cts.tcl: clock trees and timing repair of berwick_pac
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 4_place func
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_thread_count $threads
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# Clock gate cloning
# A gate with hundreds of registers needs a deep tree of its own, which the
# tree builder balances against the plain registers with chains of delay
# buffers (190 ps of them ahead of the register tree in run 9). Each gate is
# cloned instead, so that no copy drives more registers than its entry of
# cts_gate_fanout allows and needs no tree below it. The sinks are split by
# halving the longer side of their bounding box, and each copy stands at the
# centre of its own group.
proc first_match {table name} {
  foreach {pattern value} $table {
    if {[string match $pattern $name]} {
      return $value
    }
  }
  return ""
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A group is halved while it has more sinks than fanout or, where span is
# given (in database units), while the longer side of its box exceeds it.
proc split_sinks {sinks fanout {span 0}} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $fanout && ($span <= 0 || max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half   [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [split_sinks [lrange $sorted $half end] $fanout $span]
}

proc centre_of {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1] / [llength $sinks]}]
    set y [expr {$y + [lindex $sink 2] / [llength $sinks]}]
  }
  list [expr {int($x)}] [expr {int($y)}]
}

set leaf_span [expr {$own_leaf_span * [$block getDefUnits]}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match {u_?clk_occ.*} [$inst getName]]} {
    lappend gates $inst
  }
}
set cloned 0
foreach inst $gates {
  set master [first_match $cts_gate_master [$inst getName]]
  if {$master ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[pin_centre $iterm]]
    }
  }
  set groups [split_sinks $sinks [first_match $cts_gate_fanout [$inst getName]] $leaf_span]
  $inst setLocation {*}[centre_of [lindex $groups 0]]
  $inst setPlacementStatus PLACED
  set index 0
  foreach members [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$index]
    set net   [odb::dbNet_create $block [$gated getName]_clone$index]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[centre_of $members]
    $clone setPlacementStatus PLACED
    incr cloned
  }
}
puts "clock gates: [llength $gates], clones: $cloned"
global_connect

# Clock controllers
# Left to the placer, a controller sits between its pin and the test clock
# pin, far from its registers, with long unbuffered wires inside it. Its
# cells are fixed beside its clock pin instead, and take a stronger SLVT
# master, so that the tree starts at the pin.
# Each clock port gets an input buffer at its pin, ahead of the controller,
# which drives the controller's gates and its registers on the raw clock:
# without it, run 10's cclk port drove six registers directly.
set tie_cells_moved 0
foreach {port cells} $clock_controllers {
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin] + 8000), [$core xMax] - 16000)}]
  set y [expr {min(max([$box yMin], [$core yMin] + 8000), [$core yMax] - 8000)}]
  set port_net [[$block findBTerm $port] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_port_buffer] ${port}_port_buffer]
  set net [odb::dbNet_create $block ${port}_port_buffered]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr x 2000
  foreach {cell master} $cells {
    set inst [$block findInst $cell]
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x 2000
    # A tie cell that drives only this cell's pin follows it: left where
    # global placement put it, the tie cells of the lclk controller's
    # gates stood about 227 um from their SE pins, which read 389 ps of
    # slew at SS on placement estimates of run 16's clock-tree database.
    foreach iterm [$inst getITerms] {
      set tie_net [$iterm getNet]
      if {![$iterm isInputSignal] || $tie_net eq "NULL" || [$tie_net getITermCount] != 2} {
        continue
      }
      foreach other [$tie_net getITerms] {
        set tie [$other getInst]
        if {[$other isOutputSignal] && [string match TIE* [[$tie getMaster] getName]]} {
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          incr x 1000
          incr tie_cells_moved
        }
      }
    }
  }
}
puts "tie cells moved beside the clock controllers: $tie_cells_moved"
detailed_placement
foreach {port cells} $clock_controllers {
  [$block findInst ${port}_port_buffer] setPlacementStatus FIRM
  foreach {cell master} $cells {
    [$block findInst $cell] setPlacementStatus FIRM
  }
}

# RAM clock pins
# The tree builder puts RAMs on a tree of their own and balances it against
# the registers with chains of delay buffers. The RAM clock pins are taken
# off the root nets before the tree is built and hung on it afterwards by
# arrival.
set root_nets {}
foreach {root pin} $clock_roots {
  lappend root_nets [[[$block findInst $root] findITerm $pin] getNet]
}
set hung {}
set registers_of {}
foreach net $root_nets {
  set registers {}
  foreach sink [$net getITerms] {
    set master [[$sink getInst] getMaster]
    if {![$sink isInputSignal]} {
      continue
    }
    if {[$master isBlock] && [[$sink getMTerm] getName] in $macro_clock_pins} {
      lappend hung [list $sink [$net getName] {*}[pin_centre $sink]]
    } elseif {![string match ICG* [$master getName]] && [[$sink getMTerm] getName] eq "CLK"} {
      lappend registers [$sink getInst]
    }
  }
  dict set registers_of [$net getName] $registers
}
foreach entry $hung {
  [lindex $entry 0] disconnect
}
puts "RAM clock pins taken off the root nets: [llength $hung]"

# cclk tree
# The tree builder's cclk tree came out 605 ps deep with 338 ps of skew in
# run 9: it buffers the port net ahead of the controller, puts the gates on
# a tree of their own, and balances the two with chains of delay buffers.
# cclk gets a tree built here instead. Plain registers are split into
# groups of own_leaf_fanout, each driven by a leaf buffer at its centre,
# and the gate copies serve as leaf drivers of their own registers. Above
# them every leaf driver sits the same number of levels below the root: the
# drivers are split by halving the longer side of their bounding box into
# as many groups as each level of own_levels has children, and each buffer
# stands at the centre of its children. Every branch of the top level gets
# a repeater at its midpoint, so that all branches have the same stages and
# none is left for the clock net repair, which in run 12 put two buffers in
# series on one branch (74.5 ps that the others lacked). A trunk buffer
# beside the controller drives the top level.
proc tree_level {name items levels} {
  set block [ord::get_db_block]
  lassign [lindex $levels 0] count master
  set depth [llength $levels]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_level${depth}_$::tree_index]
  set net [odb::dbNet_create $block ${name}_level${depth}_net_$::tree_index]
  incr ::tree_index
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {$depth == 1} {
    foreach item $items {
      [lindex $item 0] connect $net
    }
    set place [centre_of $items]
  } else {
    set below 1
    foreach level [lrange $levels 1 end] {
      set below [expr {$below * [lindex $level 0]}]
    }
    set children {}
    foreach group [split_sinks $items $below] {
      set child [tree_level $name $group [lrange $levels 1 end]]
      $child connect $net
      lappend children [list $child {*}[[$child getInst] getLocation]]
    }
    set place [centre_of $children]
    if {$depth == [llength $::own_levels] / 2} {
      foreach child $children {
        lassign $child input x y
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::own_branch_repeater] ${name}_repeat_$::tree_index]
        set repeat_net [odb::dbNet_create $block ${name}_repeat_net_$::tree_index]
        incr ::tree_index
        $repeat_net setSigType CLOCK
        $input disconnect
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $repeat_net
        $input connect $repeat_net
        $repeater setLocation [expr {([lindex $place 0] + $x) / 2}] [expr {([lindex $place 1] + $y) / 2}]
        $repeater setPlacementStatus PLACED
      }
    }
  }
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

lassign $own_tree_root root pin
set root_net [[[$block findInst $root] findITerm $pin] getNet]
set name [$root_net getName]
set registers {}
set drivers {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend drivers [list $iterm {*}[pin_centre $iterm]]
  } else {
    lappend registers [list $iterm {*}[pin_centre $iterm]]
  }
}
foreach item [concat $registers $drivers] {
  [lindex $item 0] disconnect
}

set tree_index 0
set leaf_master [[ord::get_db] findMaster $own_leaf_master]
foreach group [split_sinks $registers $own_leaf_fanout $leaf_span] {
  set buffer [odb::dbInst_create $block $leaf_master ${name}_leaf_$tree_index]
  set net [odb::dbNet_create $block ${name}_leaf_net_$tree_index]
  incr tree_index
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach item $group {
    [lindex $item 0] connect $net
  }
  $buffer setLocation {*}[centre_of $group]
  $buffer setPlacementStatus PLACED
  lappend drivers [list [$buffer findITerm A] {*}[centre_of $group]]
}

set levels {}
foreach {count master} $own_levels {
  lappend levels [list $count $master]
}
set top [tree_level $name $drivers $levels]
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $own_trunk_master] ${name}_trunk]
set trunk_net [odb::dbNet_create $block ${name}_trunk_net]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $root_net
[$trunk findITerm Y] connect $trunk_net
$top connect $trunk_net
$trunk setLocation {*}[[$block findInst $root] getLocation]
$trunk setPlacementStatus PLACED
puts "cclk tree: [llength $registers] registers, [llength $drivers] leaf drivers, [llength $levels] levels"
global_connect

# lclk and pclk trees
# Both are small and local, and the tree builder serves them. Only the nets
# below the controllers are listed: the port nets feed just the controller
# beside the pin.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -apply_ndr none \
  -clk_nets [lmap net $root_nets { expr {$net eq $root_net ? [continue] : [$net getName]} }] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_buffer $cts_leaf_buffer
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# RAMs hung by arrival
# Each RAM is set against the mean arrival of the registers of its root: a
# data RAM or register file early, so that its inputs, driven straight from
# registers, meet the RAMs' 50 ps hold time without delay cells (run 7, with
# the RAMs clocked about 100 ps after their registers, took 3,000 hold
# buffers on RAM inputs), and a tag RAM level, since its address path is the
# one that binds. A RAM gets a buffer of its own beside the tree driver, so
# that the net it hangs on gains one input pin and no long wire.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc macro_early {name} {
  foreach {pattern early} $::macro_clock_early {
    if {[string match $pattern $name]} {
      return $early
    }
  }
  error "no entry of macro_clock_early matches $name"
}

# The tree nets above the registers of each root, with their driver's
# arrival and place, found by walking up from every leaf through the tree
# buffers.
set candidates_of {}
set mean_of {}
foreach net $root_nets {
  set candidates {}
  set sum 0.0
  set registers [dict get $registers_of [$net getName]]
  foreach register $registers {
    set sum [expr {$sum + [arrival [$register findITerm CLK]]}]
    set tree_net [[$register findITerm CLK] getNet]
    set height 0
    while {$tree_net ne "NULL" && ![dict exists $candidates [$tree_net getName]] && [incr height] <= $hang_height} {
      set driver [$tree_net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      dict set candidates [$tree_net getName] [list $tree_net [arrival $driver] {*}[pin_centre $driver]]
      set tree_net [$input getNet]
    }
  }
  dict set candidates_of [$net getName] $candidates
  dict set mean_of [$net getName] [expr {$sum / [llength $registers]}]
}

# The estimate is the driver's arrival, plus the buffer's own delay,
# plus the Elmore delay of the wire from the driver to the RAM's pin; a
# second pass corrects each estimate by the error that the first measured.
proc pick {candidates x y target error} {
  lassign $::macro_clock_wire_rc wire_r wire_c
  set best 1e18
  set pick {}
  dict for {name candidate} $candidates {
    lassign $candidate net driver_arrival driver_x driver_y
    set length [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::units)}]
    set wire [expr {0.69 * $wire_r * $length * ($wire_c * $length / 2 + $::macro_clock_pin_cap)}]
    set estimate [expr {$driver_arrival + $::macro_clock_buffer_delay + $wire + $error}]
    if {abs($estimate - $target) < $best} {
      set best [expr {abs($estimate - $target)}]
      set pick [list $net $estimate $driver_x $driver_y]
    }
  }
  if {![llength $pick]} {
    error "no tree net above the registers of a RAM clock pin"
  }
  return $pick
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set units [$block getDefUnits]
set index 0
set rows {}
foreach entry $hung {
  lassign $entry iterm root x y
  set target [expr {[dict get $mean_of $root] - [macro_early [[$iterm getInst] getName]]}]
  lassign [pick [dict get $candidates_of $root] $x $y $target 0] nearest chosen driver_x driver_y
  set cell [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net  [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  $iterm connect $net
  $cell setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
  $cell setPlacementStatus PLACED
  set input [$cell findITerm A]
  $input connect $nearest
  incr index
  lappend rows [list $iterm $root $x $y $cell $input $target $chosen]
}
global_connect
estimate_parasitics -placement
repair_clock_nets
detailed_placement

proc hung_table {title rows} {
  set text "$title\n"
  append text [format "%-32s %-5s %8s %9s %8s\n" macro pin target estimate arrival]
  foreach row $rows {
    lassign $row iterm root x y cell input target chosen
    append text [format "%-32s %-5s %8.1f %9.1f %8.1f\n" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      $target $chosen [arrival $iterm]]
  }
  return $text
}

# Further passes
# Each pass measures every RAM and hangs one that is off its target by more
# than the tolerance again, corrected by the error it measured. A RAM whose
# pick returns to a net already measured takes the best net measured, since
# one error does not fit every net: after a single correction, two RAMs of
# run 12 were still 60 and 76 ps late.
estimate_parasitics -placement
set first [hung_table "First pass" $rows]
set measured [dict create]
for {set pass 2} {$pass <= $macro_clock_passes} {incr pass} {
  set moved 0
  set next {}
  set index 0
  foreach row $rows {
    lassign $row iterm root x y cell input target chosen
    set actual [arrival $iterm]
    set current [$input getNet]
    dict set measured $index [$current getName] $actual
    if {abs($actual - $target) > $macro_clock_tolerance} {
      set candidates [dict get $candidates_of $root]
      lassign [pick $candidates $x $y $target [expr {$actual - $chosen}]] nearest estimate driver_x driver_y
      if {[dict exists $measured $index [$nearest getName]]} {
        set best 1e18
        dict for {net_name arrival_seen} [dict get $measured $index] {
          if {abs($arrival_seen - $target) < $best && [dict exists $candidates $net_name]} {
            set best [expr {abs($arrival_seen - $target)}]
            lassign [dict get $candidates $net_name] nearest driver_arrival driver_x driver_y
            set estimate $arrival_seen
          }
        }
      }
      set old_input [$input getNet]
      if {$old_input ne $nearest} {
        $input disconnect
        $input connect $nearest
        # A buffer that the repair put in front of this one now drives nothing.
        set driver [$old_input getFirstOutput]
        if {[llength [lmap load [$old_input getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]] == 0
            && $driver ne "NULL" && [string match wire* [[$driver getInst] getName]]} {
          odb::dbInst_destroy [$driver getInst]
          odb::dbNet_destroy $old_input
        }
        $cell setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
        $cell setPlacementStatus PLACED
        incr moved
      }
      set chosen $estimate
    }
    lappend next [list $iterm $root $x $y $cell $input $target $chosen]
    incr index
  }
  set rows $next
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement
  estimate_parasitics -placement
  if {!$moved} {
    break
  }
}
set last_pass [expr {min($pass, $macro_clock_passes)}]

estimate_parasitics -placement
set handle [open $build_dir/reports/macro_clocks.txt w]
puts $handle "RAM clock pins against the mean arrival of the registers of their root, slow corner, ps\n"
puts $handle $first
puts $handle [hung_table "Pass $last_pass, $moved moved" $rows]
close $handle
puts [exec cat $build_dir/reports/macro_clocks.txt]
save_checkpoint 5_tree

# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_mode_sdc func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

# Scan enable nets of the clock gates
# The scan enable tree that repair built at placement drives up to 70 loads
# a net from BUFx16f repeaters, and the gate copies above join the nets of
# their originals (231 loads and 1,137 ps at SS on one net of run 16). The
# repair below then gave nets of up to 49 clock gates that still read up to
# 217 ps at SS on placement estimates, and on routed wires sign-off read
# the SE pins of the miss table's clock gates at up to 0.845 ns against
# 0.32 ns (run 15). Each net that reaches a clock gate's SE pin, has
# at least se_split_min_loads loads and reads more than se_split_slew at SS
# has its loads split by place into groups of about se_split_group
# (k-means on the cells' centres, seeded along y), each group behind a
# buffer at its centre; the repair below then sees the nets as they are.
proc se_cluster {points size} {
  set count [llength $points]
  set wanted [expr {int(ceil(double($count) / $size))}]
  set sorted [lsort -real -index 2 $points]
  set centres {}
  for {set i 0} {$i < $wanted} {incr i} {
    lappend centres [lrange [lindex $sorted [expr {int(($i + 0.5) * $count / $wanted)}]] 1 2]
  }
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set groups [lrepeat $wanted {}]
    foreach point $points {
      lassign $point pin x y
      set best 0
      set best_distance 1e30
      for {set i 0} {$i < $wanted} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset groups $best [linsert [lindex $groups $best] end $point]
    }
    for {set i 0} {$i < $wanted} {incr i} {
      set group [lindex $groups $i]
      if {[llength $group]} {
        lset centres $i [point_centre $group]
      }
    }
  }
  return $groups
}
proc point_centre {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 1]}]
    set sy [expr {$sy + [lindex $point 2]}]
  }
  list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set se_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict set se_nets [$net getName] 1
    }
  }
}
set se_split 0
set se_buffers 0
foreach name [lsort [dict keys $se_nets]] {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1 || [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set slew 0.0
  foreach pin $loads {
    set slew [expr {max($slew, [pin_slew $pin])}]
  }
  if {[llength $loads] < $se_split_min_loads || $slew <= $se_split_slew} {
    continue
  }
  set points {}
  foreach pin $loads {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend points [list $pin [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                      [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  set made 0
  foreach group [se_cluster $points $se_split_group] {
    if {[llength $group] < 2} {
      continue
    }
    insert_buffer -buffer_cell $se_split_buffer -net $name -load_pins [lmap point $group {lindex $point 0}] \
      -location [point_centre $group] -buffer_name se_split -net_name se_split
    incr made
  }
  incr se_split
  incr se_buffers $made
  puts [format "scan enable split: %s, %d loads at %.1f ps, %d buffers" $name [llength $loads] $slew $made]
}
puts "scan enable split: $se_split nets, $se_buffers buffers"
estimate_parasitics -placement

# Clock gate sizing
# The miss table's gate copies drive 14 or 15 registers over about 40 um:
# as ICGx4 their register pins read up to 68.9 ps at SS on placement
# estimates of run 16's clock-tree database, and sign-off read up to 75.0
# ps at TT against 60 ps on routed wires (run 15). With the tree and the
# RAMs' nets in place, a gate copy whose register pins read more than
# cts_gate_slew at SS takes the smallest larger gate of its flavour that
# brings them under it, or the largest when none does.
proc leaf_slew {gate} {
  set worst 0.0
  set net [get_nets [[[$gate findITerm GCLK] getNet] getName]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [pin_slew $pin])}]
  }
  return $worst
}
set sized 0
foreach gate [$block getInsts] {
  set from [[$gate getMaster] getName]
  if {![string match ICG* $from] || [string match {u_?clk_occ.*} [$gate getName]]
      || [[$gate findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set before [leaf_slew $gate]
  if {$before <= $cts_gate_slew} {
    continue
  }
  regexp {^ICG(\w+)_ASAP7_75t_(\w+)$} $from -> size flavor
  set sizes [lrange $cts_gate_sizes [expr {[lsearch -exact $cts_gate_sizes $size] + 1}] end]
  set cell [get_cells -of_objects [get_pins -of_objects \
    [get_nets [[[$gate findITerm GCLK] getNet] getName]] -filter "direction==output"]]
  foreach larger $sizes {
    if {![replace_cell $cell ICG${larger}_ASAP7_75t_$flavor]} {
      error "clock gate sizing: [$gate getName] cannot take ICG${larger}_ASAP7_75t_$flavor"
    }
    if {[leaf_slew $gate] <= $cts_gate_slew} {
      break
    }
  }
  incr sized
  puts [format "clock gate sizing: %s %s -> %s, register pins %.1f -> %.1f ps at SS" \
    [$gate getName] $from [[$gate getMaster] getName] $before [leaf_slew $gate]]
}
puts "clock gate sizing: $sized gates"
# A cell swap leaves the estimates inconsistent for the repair (EST-0104).
estimate_parasitics -placement

# Timing repair
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
# Hold delay comes from the delay cells, which are barred everywhere else.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 20
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
optimize_mirroring
check_placement -verbose

save_checkpoint 5_cts
