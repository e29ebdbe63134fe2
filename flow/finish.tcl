# ============================================================================
# finish.tcl: fill, supplies and hand-off files of berwick_pac
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
load_checkpoint 6_swap func
set_thread_count $threads

# A net that bears an instance's name reads back from SPEF as that
# instance's pins, since OpenSTA looks a name up as an instance first: the
# net's own wires and its coupling to its neighbours are then dropped
# (STA-1652). The clock-tree stage's insert_buffer calls give the scan
# enable split buffers and their nets one prefix, whose counters can meet.
# Such nets take a suffix here, ahead of every extraction of the final
# layout.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "nets renamed away from instance names: $renamed"

# Fill and supplies
# Each threshold flavour's rows take its own fill cells, so every cell named
# in fill_cells is offered in every flavour that the design uses.
set fillers {}
foreach cell $fill_cells {
  foreach vt [concat $vts $repair_vts] {
    lappend fillers [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose

# Database and netlists before extraction
save_checkpoint 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
