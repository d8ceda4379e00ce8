# ------------------------------------------------------------------------------
# scan.tcl    Scan flop swap and chain stitching by location
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

# Core-side net of the pad on a top port: p2c for inputs, c2p for outputs.
proc pad_core_net {port pin} {
  set net [[ord::get_db_block] findNet $port]
  foreach iterm [$net getITerms] {
    set core_side [[$iterm getInst] findITerm $pin]
    if {[[$iterm getMTerm] getName] eq "pad" && $core_side ne "NULL"} {
      return [$core_side getNet]
    }
  }
  error "scan: no pad on $port"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers and inverters are passed; the clock root is the first other driver.
proc passes_through {master_name} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master_name]
}

proc clock_domain {flop} {
  global clock_domain_of
  set net [[$flop findITerm CLK] getNet]
  set inversions 0
  set path {}
  while {1} {
    if {[info exists clock_domain_of($net)]} {
      set domain $clock_domain_of($net)
      break
    }
    lappend path $net
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set domain [$net getName]
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {gcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[passes_through $master]} {
      if {[string match *inv* $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      set domain [$inst getName]
      break
    }
  }
  foreach net $path {
    set clock_domain_of($net) $domain
  }
  return [list $domain [expr {$inversions % 2}]]
}

proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![passes_through [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc scan_flops {} {
  global scan_flop_twins
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact [dict values $scan_flop_twins] [[$inst getMaster] getName]] >= 0} {
      lappend flops $inst
    }
  }
  return $flops
}

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# The twins add SCD and SCE and keep every other pin, so each flop is made
# again under its own name and rewired pin by pin.
proc swap_scan_flops {} {
  global scan_flop_twins
  set block   [ord::get_db_block]
  set db      [ord::get_db]
  set enable  [pad_core_net scan_en p2c]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_twins $master_name]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_flop_twins $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"

  # Clock gates whose test pin the RTL ties low must open in shift too.
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {gcp_} [[$inst getMaster] getName]] && [$inst findITerm SCE] ne "NULL"} {
      lappend gates $inst
    }
  }
  set opened 0
  foreach inst $gates {
    set test_pin [$inst findITerm SCE]
    set tie_net  [$test_pin getNet]
    set driver  [net_driver $tie_net]
    if {$driver ne "NULL" && [string match *tielo* [[[$driver getInst] getMaster] getName]]} {
      $test_pin disconnect
      $test_pin connect $enable
      remove_unloaded_tie $tie_net
      incr opened
    }
  }
  puts "scan: $opened clock gates opened by scan_en"
}

# ------------------------------------------------------------------------------
# Chain stitching
# ------------------------------------------------------------------------------

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# A lockup latch, open while the launching clock is low, holds the last bit
# of one domain for half a cycle, so that skew between the domains' test
# clocks cannot race the shift.
proc add_lockup_latch {chain index from_flop} {
  global lockup_latch tie_high_cell
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set name  "scan_lockup_${chain}_${index}"
  set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] $name]
  set tie   [odb::dbInst_create $block [$db findMaster $tie_high_cell] "${name}_tie"]
  lassign [location $from_flop] x y
  $latch setLocation $x $y
  $tie   setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie   setPlacementStatus PLACED
  set high [new_net "${name}_reset"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$from_flop findITerm CLK] getNet]
  [$latch findITerm D] connect [[$from_flop findITerm Q] getNet]
  return $latch
}

proc stitch_scan_chains {} {
  global scan_chain_count scan_band_height tie_high_cell
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set band  [ord::microns_to_dbu $scan_band_height]

  # Domains and synchronizer first stages
  set flops [scan_flops]
  set domain_flops [dict create]
  set first_stage [dict create]
  foreach flop $flops {
    set domain [clock_domain $flop]
    dict lappend domain_flops $domain $flop
    set source [data_source [$flop findITerm D]]
    if {$source eq "NULL"} {
      continue
    }
    set source_master [[$source getMaster] getName]
    if {$source_master eq $tie_high_cell} {
      dict set first_stage [$flop getName] 1
    } elseif {[$source findITerm CLK] ne "NULL" && [regexp {df|sdf} $source_master] \
              && [clock_domain $source] ne $domain} {
      dict set first_stage [$flop getName] 1
    }
  }

  # One serpentine through each domain in bands, so that cut pieces stay
  # compact and change domain at most once or twice.
  set order {}
  foreach domain [lsort [dict keys $domain_flops]] {
    set keyed {}
    foreach flop [dict get $domain_flops $domain] {
      lassign [location $flop] x y
      set row [expr {($y - [$core yMin]) / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }

  set total [llength $order]
  set pieces {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last  [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    set piece [lrange $order $first $last]
    set sum_y 0
    foreach flop $piece {
      incr sum_y [lindex [location $flop] 1]
    }
    lappend pieces [list [expr {$sum_y / [llength $piece]}] $piece]
  }

  # South pieces go to the south link pads.
  set chain 0
  set latches 0
  foreach item [lsort -integer -index 0 $pieces] {
    set piece [lindex $item 1]

    # A chain must not end on a synchronizer's first stage.
    set end [expr {[llength $piece] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stage [[lindex $piece $index] getName]]} {
        break
      }
    }
    if {$index < $end} {
      set last  [lindex $piece $index]
      set piece [lreplace $piece $index $index]
      lappend piece $last
    }

    set scan_in [pad_core_net "link_in_data\[$chain\]" p2c]
    [[lindex $piece 0] findITerm SCD] connect $scan_in
    set previous [lindex $piece 0]
    set index 0
    foreach flop [lrange $piece 1 end] {
      set link [[$previous findITerm Q] getNet]
      if {[clock_domain $previous] ne [clock_domain $flop]} {
        set latch [add_lockup_latch $chain [incr index] $previous]
        set link  [new_net "scan_lockup_${chain}_${index}_q"]
        [$latch findITerm Q] connect $link
        incr latches
      }
      [$flop findITerm SCD] connect $link
      set previous $flop
    }

    # The chain end replaces the tied input of the output select.
    set select [data_source_inst [pad_core_net "link_out_data\[$chain\]" c2p]]
    set tied   [tied_input $select]
    if {$tied eq "NULL"} {
      error "scan: no tied scan input on [$select getName] for chain $chain"
    }
    set tie_net [$tied getNet]
    $tied disconnect
    $tied connect [[$previous findITerm Q] getNet]
    remove_unloaded_tie $tie_net

    puts "scan: chain $chain [llength $piece] flops, [$select getName]"
    incr chain
  }
  puts "scan: [llength $order] flops in $scan_chain_count chains, $latches lockup latches"
}

proc data_source_inst {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![passes_through [[$inst getMaster] getName]]} {
      return $inst
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
  }
  error "scan: no driver found"
}

proc tied_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [string match *tielo* [[[$driver getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return NULL
}

proc remove_unloaded_tie {net} {
  set driver [net_driver $net]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
