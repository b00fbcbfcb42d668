# A copy of the laid-out top with one planted fault that a back-end check must catch

source [file dirname [info script]]/../../../flow/txeq/setup.tcl
source [file dirname [info script]]/../../../flow/lib/top_backend.tcl

read_top_corners
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_top_constraints

proc delay_pins {pins count name} {
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -buffer_name $name]
    set_dont_touch $buffer
  }
}

switch $::env(FAULT) {
  late_memory_clock {
    # Weight memory 2's read clock after the registers instead of before them.
    # Its write clock comes from a gate of its own on another net.
    delay_pins [get_pins u_weight_ram2.u_macro/rclk] 8 planted_delay
  }
  slow_dac_clock {
    # Lane 1's DAC clock held back in front of the partition
    delay_pins [get_pins u_lane1/dac_clk] 5 planted_delay
  }
  late_scan_branch {
    # The mon_clk mux takes scan_clk 12 buffers late
    set mux [get_cells -of_objects [get_pins -of_objects [clock_mux_output mon_clk] -filter "direction == output"]]
    set pins {}
    foreach pin [port_loads scan_clk] {
      if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name $mux]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      error "scan_clk does not reach the mon_clk mux"
    }
    # The branch is kept from repair
    [[odb_iterm [lindex $pins 0]] getNet] setDoNotTouch 0
    delay_pins $pins 12 planted_delay
  }
  late_register_clock {
    # One register of the gradient clocked late
    delay_pins [lindex [register_clock_pins core_clk] 100] 6 planted_delay
  }
  hold_cells {
    # Hold cells on the data inputs of registers, enough to pass the share
    set count 0
    foreach pin [register_clock_pins core_clk] {
      set data [get_pins -quiet [get_full_name [$pin instance]]/D]
      if {[llength $data] == 0} {
        continue
      }
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $data -buffer_name hold_planted
      if {[incr count] == $::env(HOLD_CELLS)} {
        break
      }
    }
  }
  default {
    error "no such fault: $::env(FAULT)"
  }
}

write_db $::env(FAULT_DB)
