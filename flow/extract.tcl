# ============================================================================
# extract.tcl: the routed wires of a database extracted into SPEF
# ============================================================================
# Runs as a process of its own, started by the ECO round (eco.tcl) and the
# swap stage (swap.tcl) when the round left no SPEF, on the
# database that EXTRACT_ODB names, and writes
# EXTRACT_SPEF. Extraction orders every net's wires again inside the
# database that it reads: on run 13's routed database every one of its
# 77,661 routed nets changed its encoding, and a detailed route after an
# extraction in the same session met 1.24 million violations 20% into its
# first pass (the ECO round's shift session). The database here is not
# written back, so the caller's wires stay as the router left them.

source [file join [file dirname [info script]] config.tcl]

foreach name {EXTRACT_ODB EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
