# Hand-off views of a routed level: Liberty at one corner, mode constraints, netlist and abstract

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/../flow/lib/backend.tcl
source [file dirname [info script]]/../flow/lib/views.tcl

set design $::env(DESIGN)
set step $::env(VIEW_STEP)
set out $::env(OUT)

proc need {args} {
  foreach file $args {
    if {![file isfile $file] || [file size $file] == 0} {
      error "views: input $file is missing or empty"
    }
  }
}

proc read_lefs {} {
  foreach lef $::env(VIEW_LEFS) {
    need $lef
    read_lef $lef
  }
}

# Kit cells of one corner, then the memories and partitions of the level
proc corner_views {corner} {
  set files [corner_libraries $corner]
  lappend files {*}$::env(MACRO_LIBS_$corner)
  need {*}$files
  return $files
}

# The SDC sets the output loads, which the timer leaves on nets read
# before it until the SPEF is read again.
proc read_layout_timing {} {
  need $::env(DB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)
  read_db $::env(DB_FILE)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(SPEF_FILE)
}

switch $step {
  liberty {
    # One corner a session, since a model written with several loaded
    # takes the slow clock to output. The constraints leave out their
    # driving cells, which the model would count into every arc, unless
    # KEEP_DRIVING_CELLS asks for them to compare. The scan inputs keep
    # their hold arcs for shift mode (flow/lib/views.tcl).
    set corner $::env(CORNER)
    read_lefs
    foreach file [corner_views $corner] {
      read_liberty $file
    }
    set ::timing_views [expr {![info exists ::env(KEEP_DRIVING_CELLS)]}]
    read_layout_timing
    keep_scan_hold_arcs
    write_timing_model -library_name ${design}_$corner $out
  }
  sdc {
    # All three corners, so that the register picked as each clock's mean
    # arrival stands near the mean at every corner
    read_lefs
    define_corners SS TT FF
    foreach corner {SS TT FF} {
      foreach file [corner_views $corner] {
        read_liberty -corner $corner $file
      }
    }
    read_layout_timing
    write_sdc $out

    # The driving cells name the first corner's library, which a session at
    # another corner has not loaded, so the library is left to the timer.
    set channel [open $out]
    set text [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set channel [open $out w]
    puts -nonewline $channel $text
    close $channel

    # Clock arrival at each reference pin that the written constraints name
    set references {}
    foreach {match clock pin} [regexp -all -inline -- \
        {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
      dict set references "$clock $pin" 1
    }
    set table [open $::env(REFERENCES) w]
    puts $table "corner\tclock\tpin\tearly_ps\tlate_ps"
    foreach reference [lsort [dict keys $references]] {
      lassign $reference clock pin
      foreach corner {SS TT FF} {
        with_output_to_variable arrival [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
          error "views: no rising $clock arrival at $pin at $corner"
        }
        puts $table [join [list $corner $clock $pin $early $late] \t]
      }
    }
    close $table
    puts "views: [dict size $references] reference pins in $out"
  }
  layout {
    read_lefs
    need $::env(DB_FILE)
    read_db $::env(DB_FILE)
    write_verilog $out
    if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT) ne ""} {
      write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
    }
  }
  default {
    error "views: VIEW_STEP must be liberty, sdc or layout"
  }
}
