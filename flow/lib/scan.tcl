# Scan flops and chains by database edits

# The scan flop that stands in for a plain rising-edge flop, or "".
# SDFH has only QN, so a flop with Q gets an inverter behind it.
proc scan_twin {master} {
  if {![regexp {^DFFHQN?x([1-4])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

proc connect_pin {inst pin net} {
  if {$net ne ""} {
    [$inst findITerm $pin] connect $net
  }
}

# Swap every plain flop for its scan twin, keeping its name
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(DFFL|DFFASR|SDF)} $name] && ![string match SDF* $name]} {
      error "scan: $name ([$inst getName]) has no scan twin"
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
      continue
    }

    set inst_name [$inst getName]
    set clock [iterm_net $inst CLK]
    set data [iterm_net $inst D]
    set output_pin [expr {[$master findMTerm QN] ne "NULL" ? "QN" : "Q"}]
    set output [iterm_net $inst $output_pin]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $inst_name]
    connect_pin $flop CLK $clock
    connect_pin $flop D $data
    connect_pin $flop SE $enable_net
    if {$output_pin eq "QN"} {
      connect_pin $flop QN $output
    } else {
      set vt [lindex [split [$twin getName] _] end]
      set inverter [odb::dbInst_create $block \
        [[ord::get_db] findMaster INVx2_ASAP7_75t_$vt] ${inst_name}_scan_inverter]
      set inverted_net [odb::dbNet_create $block ${inst_name}_scan_qn]
      connect_pin $flop QN $inverted_net
      connect_pin $inverter A $inverted_net
      connect_pin $inverter Y $output
      incr inverted
    }
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped, $inverted of them with an inverter for Q"
  return $swapped
}

proc inst_of_pin {pin} {
  return [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
}

# Flops that sample another clock or a raw input first. A chain must not
# end on one, because the scan output would then follow a crossing.
# Only the smaller domains are traced both ways, since a crossing always
# has a small side.
proc first_stage_flops {domain_flops raw_inputs} {
  set domain_of {}
  set largest ""
  dict for {clock flops} $domain_flops {
    foreach flop $flops {
      dict set domain_of [$flop getName] $clock
    }
    if {$largest eq "" || [llength $flops] > [llength [dict get $domain_flops $largest]]} {
      set largest $clock
    }
  }

  set first {}
  dict for {clock flops} $domain_flops {
    if {$clock eq $largest} {
      continue
    }
    foreach flop $flops {
      set name [$flop getName]
      foreach start [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
        set inst [inst_of_pin $start]
        if {$inst eq "NULL" || ![dict exists $domain_of [$inst getName]]} {
          continue
        }
        if {[dict get $domain_of [$inst getName]] ne $clock} {
          dict set first $name 1
        }
      }
      foreach end [get_fanout -from [get_pins $name/QN] -endpoints_only -flat] {
        set inst [inst_of_pin $end]
        if {$inst eq "NULL" || ![dict exists $domain_of [$inst getName]]} {
          continue
        }
        if {[dict get $domain_of [$inst getName]] ne $clock} {
          dict set first [$inst getName] 1
        }
      }
    }
  }

  foreach input $raw_inputs {
    foreach end [get_fanout -from [get_ports $input] -endpoints_only -flat] {
      set inst [inst_of_pin $end]
      if {$inst ne "NULL" && [dict exists $domain_of [$inst getName]]} {
        dict set first [$inst getName] 1
      }
    }
  }
  return $first
}

proc output_net {flop} {
  set net [iterm_net $flop QN]
  if {$net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_qn]
    [$flop findITerm QN] connect $net
  }
  return $net
}

# A chain may end on a flop that is no first stage and drives no port
proc can_end_chain {flop first} {
  if {[dict exists $first [$flop getName]]} {
    return 0
  }
  set net [iterm_net $flop QN]
  return [expr {$net eq "" || [llength [$net getBTerms]] == 0}]
}

# Cut a domain's flops into strips of equal count from west to east. Each
# chain runs south along the west half of its strip and back north along
# the east half, so that it starts and ends near the scan ports.
proc order_chains {flops count first} {
  set located {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend located [list $x $y $flop]
  }
  set located [lsort -integer -index 0 $located]
  set total [llength $located]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $located [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    set order {}
    foreach item [concat $down $up] {
      lappend order [lindex $item 2]
    }

    set tail [llength $order]
    while {$tail > 0 && ![can_end_chain [lindex $order [expr {$tail - 1}]] $first]} {
      incr tail -1
    }
    if {$tail == 0} {
      error "scan: no flop can end chain $chain"
    }
    set last [lindex $order [expr {$tail - 1}]]
    set order [concat [lreplace $order [expr {$tail - 1}] [expr {$tail - 1}]] [list $last]]
    lappend chains $order
  }
  return $chains
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Stitch the chains in order: every domain of scan_domains (clock, chain
# count) takes the next scan_in and scan_out bits from first_chain on.
proc stitch_scan_chains {scan_domains scan_in scan_out raw_inputs {first_chain 0}} {
  set block [ord::get_db_block]

  # Flops by clock domain
  set domain_flops {}
  set seen {}
  foreach {clock count} $scan_domains {
    set flops {}
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $register]]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        error "scan: [$inst getName] is clocked by [dict get $seen [$inst getName]] and $clock"
      }
      dict set seen [$inst getName] $clock
      lappend flops $inst
    }
    dict set domain_flops $clock $flops
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      error "scan: [$inst getName] is in no scan domain"
    }
  }
  set first [first_stage_flops $domain_flops $raw_inputs]
  puts "scan: [dict size $first] first stages of crossings"

  # Chains
  set chain $first_chain
  set old_nets {}
  foreach {clock count} $scan_domains {
    foreach order [order_chains [dict get $domain_flops $clock] $count $first] {
      set previous [port_net $block "$scan_in\[$chain\]"]
      foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
      }
      set out_term [$block findBTerm "$scan_out\[$chain\]"]
      set old_net [$out_term getNet]
      if {$old_net ne "NULL"} {
        $out_term disconnect
        lappend old_nets $old_net
      }
      $out_term connect $previous
      puts "scan: chain $chain on $clock, [llength $order] flops"
      incr chain
    }
  }

  # Tie cells that drove the scan outputs
  foreach net [lsort -unique $old_nets] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
      odb::dbNet_destroy $net
    }
  }
  return [expr {$chain - $first_chain}]
}
