# ============================================================================
# parasitics.tcl: extracted parasitics of a routed database
# ============================================================================

# Reads the routed wires of odb into the timer for each of the corners given
# (or once, with none). They come from spef when that file is newer than the
# database; otherwise the saved database is extracted with the platform's
# rules into spef first, by extract.tcl in a process of its own, since
# extraction rewrites the wires of the database that it reads (see there).
# The rules have one corner, so every corner gets the same wires and its own
# cell delays.
set ::parasitics_dir [file dirname [file normalize [info script]]]
proc routed_parasitics {odb spef {corners {}}} {
  if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
    set ::env(EXTRACT_ODB) [file normalize $odb]
    set ::env(EXTRACT_SPEF) [file normalize $spef.tmp]
    exec openroad -no_init -exit -threads $::threads \
      [file join $::parasitics_dir extract.tcl] >@ stdout 2>@ stderr
    file rename -force $spef.tmp $spef
  }
  if {[llength $corners]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
