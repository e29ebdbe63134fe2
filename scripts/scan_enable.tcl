# ============================================================================
# scan_enable.tcl: scan_en arrival at every SE and TE pin
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow parasitics.tcl]

proc fail {message} {
  puts "SCAN_ENABLE FAIL: $message"
  exit 1
}

set odb     [expr {[info exists ::env(SCAN_ENABLE_ODB)] ? $::env(SCAN_ENABLE_ODB) : "build/flow/6_final.odb"}]
set corners [expr {[info exists ::env(SCAN_ENABLE_CORNER)] ? $::env(SCAN_ENABLE_CORNER) : "slow"}]
if {![file exists $odb]} {
  fail "$odb is missing"
}
foreach corner $corners {
  if {![dict exists $corner_files $corner]} {
    fail "corner $corner is not one of [dict keys $corner_files]"
  }
}

# ----------------------------------------------------------------------------
# Kit, database and constraints
# ----------------------------------------------------------------------------
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
read_lef $tech_lef
foreach vt [concat $vts $repair_vts] {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [liberty_files $corner] [macro_liberty $corner]] {
    read_liberty -corner $corner $file
  }
}
read_db $odb
read_mode_sdc scan_enable
set_rc
set_propagated_clock [all_clocks]

# Bounds, with an override for a trial
foreach edge {fall rise} {
  foreach domain {cclk lclk pclk} {
    set name SCAN_ENABLE_[string toupper $edge]_PS
    set bound($edge,$domain) [expr {[info exists ::env($name)] ? $::env($name) : [set scan_enable_${edge}($domain)]}]
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted wires for a routed database (6_*), from the SPEF beside it when
# that is current. Before routing the timer gets the flow's own placement
# estimate.
if {[string match 6_* [file tail $odb]]} {
  set spef [file rootname $odb].spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
    file mkdir build/checks
    set spef build/checks/[file rootname [file tail $odb]].spef
  }
  routed_parasitics $odb $spef $corners
  set wires "extracted ([file tail $spef])"
} else {
  set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
  estimate_parasitics -placement
  set wires "ESTIMATE from placement, no SPEF for [file tail $odb]"
}
puts "scan_en wires: $wires"

# ----------------------------------------------------------------------------
# Loads of scan_en
# ----------------------------------------------------------------------------
# Walked from the port through buffers and inverters. Each load keeps its
# polarity: an inverted load sees the port's fall as a rise.
set port_net [get_nets -quiet scan_en]
if {$port_net eq ""} {
  fail "no net scan_en at the port"
}
set loads {}
set others {}
set pending [list [list $port_net 0]]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net inverted
  set net_name [get_full_name $net]
  if {[dict exists $seen $net_name]} {
    continue
  }
  dict set seen $net_name 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port   [get_property $pin lib_pin_name]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set flip [regexp {INV} $master]
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend pending [list $next [expr {$inverted ^ $flip}]]
        }
      }
    } elseif {[string match SDF* $master] && $port eq "SE"} {
      lappend loads [list $pin $inverted flop [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
    } elseif {[string match ICG* $master] && $port eq "SE"} {
      lappend loads [list $pin $inverted gate [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
    } else {
      lappend others "[get_full_name $pin] ($master)"
    }
  }
}

# Scan flip-flops and clock gates of the netlist, to find any SE or TE pin
# that scan_en does not reach
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
set gates      [get_cells -quiet -filter "ref_name =~ ICG*" *]
set flop_loads [llength [lsearch -all -index 2 $loads flop]]
set gate_loads [llength [lsearch -all -index 2 $loads gate]]
set controller_gates [llength [get_cells -quiet -filter "ref_name =~ ICG*" u_?clk_occ.*]]
puts [format "scan_en loads: %d SE pins of %d scan flip-flops, %d TE pins of %d clock gates (%d controller gates tied low), %d other loads" \
  $flop_loads [llength $scan_flops] $gate_loads [llength $gates] $controller_gates [llength $others]]
foreach other $others {
  puts "  other load $other"
}
if {$flop_loads == 0 && $gate_loads == 0} {
  fail "scan_en reaches no SE or TE pin in $odb"
}
if {$flop_loads != [llength $scan_flops]} {
  fail "scan_en reaches $flop_loads of [llength $scan_flops] scan flip-flop SE pins"
}
if {$gate_loads != [llength $gates] - $controller_gates} {
  fail "scan_en reaches $gate_loads of [expr {[llength $gates] - $controller_gates}] functional clock gate TE pins"
}

# ----------------------------------------------------------------------------
# Arrival by domain
# ----------------------------------------------------------------------------
# The domain is the functional clock at the cell's clock pin. tclk reaches
# every root in test mode and does not decide it, except behind the pclk
# mux, which passes tclk alone while test_mode is high.
foreach domain {cclk lclk pclk} {
  foreach edge {fall rise} {
    set worst($edge,$domain) -1e30
    set where($edge,$domain) ""
  }
  set count($domain) 0
}
foreach load $loads {
  lassign $load pin inverted kind clock_pin
  set name [get_full_name $pin]
  set clocks [lsort -unique [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
  if {$clocks ne "tclk"} {
    set clocks [lsearch -all -inline -not -exact $clocks tclk]
  } else {
    set clocks pclk
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {cclk lclk pclk}} {
    fail "$name: the clock pin carries [expr {[llength $clocks] ? [join $clocks {, }] : {no functional clock}}]"
  }
  set domain [lindex $clocks 0]
  incr count($domain)
  foreach edge {fall rise} {
    set pin_edge [expr {$inverted ? ($edge eq "fall" ? "rise" : "fall") : $edge}]
    set arrival [get_property $pin arrival_max_$pin_edge]
    if {![string is double -strict $arrival] || $arrival < -1e20 || $arrival > 1e20} {
      fail "$name has no arrival for the scan_en $edge"
    }
    if {$arrival > $worst($edge,$domain)} {
      set worst($edge,$domain) $arrival
      set where($edge,$domain) $name
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set status 0
foreach domain {cclk lclk pclk} {
  if {!$count($domain)} {
    puts [format "scan_en %-4s  no SE or TE pins" $domain]
    continue
  }
  set line [format "scan_en %-4s  pins %6d" $domain $count($domain)]
  set verdict met
  foreach edge {fall rise} {
    set slack [expr {$bound($edge,$domain) - $worst($edge,$domain)}]
    if {$slack < 0} {
      set verdict MISSED
      set status 1
    }
    append line [format "  %s %8.1f ps (bound %8.1f, slack %8.1f)" $edge $worst($edge,$domain) $bound($edge,$domain) $slack]
  }
  puts "$line  $verdict"
  foreach edge {fall rise} {
    puts "  worst $edge $where($edge,$domain)"
  }
}
puts "SCAN_ENABLE [expr {$status ? "FAIL" : "PASS"}]: [file tail $odb] at [join $corners {, }], $wires"
exit $status
