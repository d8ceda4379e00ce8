# ------------------------------------------------------------------------------
# clock_tree.tcl    Clock insertion delay and skew at the registers
# ------------------------------------------------------------------------------

set insertion_limit 3.5
set skew_limit      0.7

# Lines go to the log and, when CLOCK_REPORT names a file, to that report.
proc say {line} {
  puts $line
  if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    set report [open $::env(CLOCK_REPORT) a]
    puts $report $line
    close $report
  }
}

proc fail {message} {
  say "FAIL  clock_tree: $message"
  exit 2
}

foreach name {CLOCK_DB CLOCK_CORNER CLOCK_MODE FLOW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(CLOCK_DB)
set corner   $::env(CLOCK_CORNER)
set mode     $::env(CLOCK_MODE)
set ideal    [expr {[info exists ::env(CLOCK_IDEAL)] && $::env(CLOCK_IDEAL) eq "1"}]
if {![file exists $database]} {
  fail "no database $database"
}
if {[info exists ::env(CHECK_THREADS)]} {
  set_thread_count $::env(CHECK_THREADS)
}

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl

switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set pad_corner  slow_1p08V_3p0V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set pad_corner  fast_1p32V_3p6V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    fail "unknown corner $corner (slow or fast)"
  }
}

# Each corner reads its own extraction. CLOCK_SPEF holds % where the corner's
# name goes, so that one file is never read at both corners.
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {[string first % $::env(CLOCK_SPEF)] < 0} {
    fail "CLOCK_SPEF names one file for every corner ($::env(CLOCK_SPEF)), where % must stand for the corner"
  }
  set spef [string map [list % $cell_corner] $::env(CLOCK_SPEF)]
  if {![file exists $spef]} {
    fail "no parasitics $spef for the $corner corner"
  }
}
set libraries [list \
  $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib \
  $pad_dir/lib/sg13g2_io_$pad_corner.lib]
foreach master $sram_masters {
  lappend libraries $sram_dir/lib/${master}_$sram_corner.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    fail "no Liberty $library"
  }
  read_liberty $library
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

set sdc [file join [file dirname $::env(FLOW_DIR)] constraints $mode.sdc]
if {![file exists $sdc]} {
  fail "no constraints $sdc"
}
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$ideal} {
  unset_propagated_clock [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}
source $rc_script

# Latency and skew are the tree's own, so the SDC's OCV derates are taken off.
unset_timing_derate

if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set clocking [expr {$ideal ? "ideal clocks (times are wire and cell delays only)" : "propagated clocks"}]

# ------------------------------------------------------------------------------
# Latency at every register and macro clock pin
# ------------------------------------------------------------------------------

# A sink whose clock path from the pin holds no buffer or inverter besides
# the pad shows that no tree was built for it.
set buffered_nets [dict create]
proc buffered {net} {
  global buffered_nets
  set key [get_full_name $net]
  if {[dict exists $buffered_nets $key]} {
    return [dict get $buffered_nets $key]
  }
  dict set buffered_nets $key 0
  set result 0
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    if {![string match sg13g2_IOPad* [get_property $cell ref_name]] \
        && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set result 1
      break
    }
    foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
      if {[get_property $input is_clock] && [buffered [get_nets -of_objects $input]]} {
        set result 1
        break
      }
    }
  }
  dict set buffered_nets $key $result
  return $result
}

say [format "database    %s" $database]
say [format "setting     %s corner, %s mode, %s, parasitics %s" $corner $mode $clocking $parasitics]
say ""
say [format "%-13s %7s %10s %10s %8s %11s" clock sinks "min (ns)" "max (ns)" "skew" "unbuffered"]

set problems {}
set measured 0
foreach clock [all_clocks] {
  set name  [get_full_name $clock]
  set sinks [all_registers -clock $clock -clock_pins]
  if {[llength $sinks] == 0} {
    say [format "%-13s %7s  no register or macro clock pin" $name 0]
    continue
  }
  incr measured
  set earliest ""
  set latest   ""
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
      lappend problems "$name has no arrival at [get_full_name $pin]"
      continue
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set first    $pin
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set last   $pin
    }
  }
  if {$earliest eq ""} {
    continue
  }
  set skew [expr {$latest - $earliest}]
  set unbuffered 0
  foreach pin $sinks {
    if {![buffered [get_nets -of_objects $pin]]} {
      incr unbuffered
    }
  }
  say [format "%-13s %7d %10.3f %10.3f %8.3f %11d" $name [llength $sinks] $earliest $latest $skew $unbuffered]
  say [format "%-13s earliest %s, latest %s" "" [get_full_name $first] [get_full_name $last]]

  if {$unbuffered > 0} {
    lappend problems "$name has no tree ($unbuffered of [llength $sinks] clock pins reached without a buffer)"
  }
  if {$latest > $insertion_limit} {
    lappend problems [format "%s insertion delay %.3f ns" $name $latest]
  }
  if {$skew > $skew_limit} {
    lappend problems [format "%s skew %.3f ns" $name $skew]
  }
}
if {$measured == 0} {
  lappend problems "no clock reaches a register"
}
if {$ideal} {
  lappend problems "clocks are ideal, so no tree latency was measured"
}

say ""
set label "clock_tree ($corner, $mode)"
if {[llength $problems] > 0} {
  say "FAIL  $label: [join $problems {; }]"
  exit 1
}
say [format "PASS  %s: insertion delay at most %.1f ns and skew within %.1f ns for every clock" \
  $label $insertion_limit $skew_limit]
exit 0
