# ============================================================================
# one_corner.tcl: a database timed at one corner, as at sign-off
# ============================================================================

source [file join [file dirname [info script]] .. flow handoff_kit.tcl]

# Reads the kit with one corner's Liberty, the database, the mode's
# constraints with propagated clocks, and its wires: extracted for a routed
# database (6_*), placement estimates otherwise. Returns which wires.
proc load_one_corner {odb mode corner} {
  read_corner_kit $corner
  read_db $odb
  set ::clock_tree_built 1
  read_mode_sdc $mode
  set_rc
  set_propagated_clock [all_clocks]
  if {![string match 6_* [file tail $odb]]} {
    estimate_parasitics -placement
    return "placement estimates"
  }
  # The flow's final report leaves the extracted wires beside the database.
  file mkdir build/checks
  set spef [file rootname $odb].spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
    set spef build/checks/[file rootname [file tail $odb]].spef
  }
  # A net named as an instance loses its wires when the SPEF is read back
  # (STA-1652), so such a database is not timed at all.
  set block [ord::get_db_block]
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    error "[llength $clashes] nets bear an instance's name and would lose\
      their extracted wires, first [lindex $clashes 0]"
  }
  routed_parasitics $odb $spef
  return "extracted ([file tail $spef])"
}
