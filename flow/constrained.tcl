# ============================================================================
# constrained.tcl: endpoints that no mode constrains
# ============================================================================

# tclsh flow/constrained.tcl REPORTS STAGE MODE...

lassign $argv reports stage
set modes [lrange $argv 2 end]
set common {}
set first 1
foreach mode $modes {
  set handle [open $reports/unconstrained_${stage}_$mode.txt]
  set names [split [string trim [read $handle]] \n]
  close $handle
  if {$first} {
    set common $names
    set first 0
  } else {
    set common [lmap name $common { expr {$name in $names ? $name : [continue]} }]
  }
}
set common [lsearch -all -inline -not -exact $common ""]
if {[llength $common]} {
  puts "[llength $common] endpoints are constrained in no mode:"
  foreach name [lrange $common 0 19] {
    puts "  $name"
  }
  exit 1
}
puts "every endpoint is constrained in some mode"
