# ============================================================================
# pdn.tcl: power grid of berwick_pac from M1 rails to M9 straps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $build_dir/2_floorplan.odb

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, a mesh from M5 to M9, block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
set previous M2
foreach layer {M5 M6 M7 M8 M9} {
  if {[dict exists $pdn_cut_pitch $previous]} {
    set cut [dict get $pdn_cut_pitch $previous]
    add_pdn_connect -grid core -layers [list $previous $layer] -cut_pitch [list $cut $cut]
  } else {
    add_pdn_connect -grid core -layers [list $previous $layer]
  }
  set previous $layer
}
add_pdn_connect -grid core -layers {M1 M2}

# Macros: their M4 pins meet the M5 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every supply pin must be on the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are on no net"
}

write_db $build_dir/3_pdn.odb
