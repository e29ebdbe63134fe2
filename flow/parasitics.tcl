# ============================================================================
# parasitics.tcl: extracted parasitics of a routed database
# ============================================================================

# Reads the routed wires of odb into the timer for each of the corners given
# (or once, with none). They come from spef when that file is newer than the
# database; otherwise the wires are extracted with the platform's rules and
# written to spef first, since extraction alone does not annotate the timer.
# The rules have one corner, so every corner gets the same wires and its own
# cell delays.
proc routed_parasitics {odb spef {corners {}}} {
  if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef.tmp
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
