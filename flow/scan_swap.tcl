# ============================================================================
# scan_swap.tcl: swap DFFHQN flip-flops for SDFH scan cells
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $build_dir/1_synth.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net in the netlist"
}

# Swap every flip-flop outside the non-scan list. SDFH has other pins than
# DFFHQN, so each one is rebuilt under its own name rather than swapped.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $non_scan {
    if {[string match $pattern $name]} {
      set excluded 1
      break
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}.scan_swap"]
  foreach term {D CLK QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# Report
set report $build_dir/reports/scan_swap.txt
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "swapped  $swapped"
puts $handle "kept     [llength $kept]"
foreach name [lsort $kept] {
  puts $handle "  $name"
}
close $handle
puts "scan swap: $swapped flip-flops swapped, [llength $kept] left out of the chains"
if {$swapped == 0} {
  error "no flip-flop was swapped"
}

write_db $build_dir/1_scan.odb
write_verilog $build_dir/1_scan.v
