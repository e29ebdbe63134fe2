# ============================================================================
# common.tcl: kit loading and checkpoints shared by the stages
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# A clock gate held open passes no rising edge in OpenSTA, because the
# falling-only arc's condition disables its default arc. The timer gets a
# copy of each sequential library without that condition.
proc timer_copy {path} {
  set copy [file join $::build_dir lib [file tail $path]]
  if {![file exists $copy]} {
    file mkdir [file dirname $copy]
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set handle [open $copy.tmp w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.tmp $copy
  }
  return $copy
}

proc liberty_files {corner {timer 1}} {
  set code [dict get $::corner_files $corner]
  set files {}
  foreach vt [expr {$timer ? [concat $::vts $::repair_vts] : $::vts}] {
    set flavour [dict get $::vt_suffix $vt]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $::lib_dir/asap7sc7p5t_[format $group $flavour $code]
    }
    set sequential $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
    lappend files [expr {$timer ? [timer_copy $sequential] : $sequential}]
  }
  return $files
}

# The macros have one typical view for every corner. The timer takes one
# library of a name, so the fast corner reads a renamed copy.
proc macro_liberty {{corner slow}} {
  set files {}
  foreach name $::macros {
    set path $::lib_dir/$name.lib
    if {$corner ne "slow"} {
      set copy [file join $::build_dir lib ${name}_$corner.lib]
      if {![file exists $copy]} {
        file mkdir [file dirname $copy]
        set handle [open $path]
        set text [read $handle]
        close $handle
        regsub {library\s*\(\s*\w+\s*\)} $text "library (${name}_$corner)" text
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
      }
      set path $copy
    }
    lappend files $path
  }
  return $files
}

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
proc read_kit {} {
  source $::platform/liberty_suppressions.tcl
  suppress_message STA 1111
  read_lef $::tech_lef
  foreach vt [concat $::vts $::repair_vts] {
    read_lef $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach name $::macros {
    read_lef $::lef_dir/$name.lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [concat [liberty_files $corner] [macro_liberty $corner]] {
      read_liberty -corner $corner $file
    }
  }
}

proc set_rc {} {
  source $::platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
  # Clock wires run on M5 to M7, far below the platform's 51 ohm/um estimate.
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
proc load_checkpoint {name {mode func}} {
  read_kit
  read_db [file join $::build_dir $name.odb]
  read_mode_sdc $mode
  set_rc
}

# A constraint whose object matches nothing stops the stage.
proc read_mode_sdc {mode} {
  set ::env(SIGNOFF_MODE) $mode
  sta::redirect_string_begin
  read_sdc [file join $::root_dir constraints $mode.sdc]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set missing [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $text]
  if {[llength $missing]} {
    error "$mode.sdc names objects that do not exist: [join $missing {; }]"
  }
}

proc save_checkpoint {name} {
  write_db [file join $::build_dir $name.odb]
}

