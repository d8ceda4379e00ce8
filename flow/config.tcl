# ------------------------------------------------------------------------------
# config.tcl    Layout settings for every stage
# ------------------------------------------------------------------------------

set design_top   kerrville_xpt
set build_dir    $::env(BUILD_DIR)
set thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set pad_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set sram_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend cell_lefs $sram_dir/lef/$master.lef
}

set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $pad_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

set site_name     CoreSite
set dont_use      {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set rc_script     $platform_dir/setRC.tcl

# Track pitches follow the cell grid (0.48 um sites, 0.42 um Metal1 pitch).
set track_pitches {
  Metal1    {0.48 0.42}
  Metal2    {0.48 0.42}
  Metal3    {0.48 0.42}
  Metal4    {0.48 0.42}
  Metal5    {0.48 0.42}
  TopMetal1 {2.28 2.28}
  TopMetal2 {4.00 4.00}
}
set signal_layers      Metal1-TopMetal1
set clock_layers       Metal2-Metal5

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die edge to core: seal ring, bond pad, pad cell, gap
set seal_ring_width   70
set bond_pad_size     70
set pad_height        180
set pad_width         80
set core_gap          40
set pads_per_side     22
set pad_spacing_least 1

set core_utilization  0.53
set keepout_size      300

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macro_edge_inset  100
set pin_channel       70
set keepout_clearance 40
set mirror_clearance  40
set table_spacing     70
set macro_halo        10

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Every TopMetal1 stripe drops a via stack to each Metal1 rail, which closes
# its width to vertical wires on Metal2 and Metal4; 6 um every 60 um kept
# global-route overflow near zero and brought the estimated static drop to
# 1.8% on VDD, against 5.7% with 2.2 um stripes every 180 um.
# The two rings are 15 um wide and run the whole side, so the kit's
# recommended TopMetal2 space beside a line over 5 um wide and a run over
# 50 um, 5 um (TM2.bR), sets their spacing. The core offset of 1 um keeps
# the outer ring where the pad links expect it.
set ring_width          15
set ring_spacing        5
set ring_core_offset    1
set top1_strap_width    6
set top1_strap_pitch    60
set top2_strap_width    20
set top2_strap_pitch    60
set macro_strap_width   2
set macro_strap_pitch   20

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chain_count  16
set scan_flop_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_latch      sg13g2_dllrq_1
set tie_high_cell     sg13g2_tiehi
set scan_band_height  60

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The cells fill under half of the free core, so a high target density keeps
# them together: 0.65 and 0.72 gave longer wires and a slower link output
# path than 0.82.
set place_density     0.82
set place_seed        1
set setup_margin      0.0
set route_adjustment  0.3
set ocv_derate        0.05

# ------------------------------------------------------------------------------
# Steps that a layout tool may take over
# ------------------------------------------------------------------------------

# Each step below is written in OpenROAD's commands. A layout tool that has
# better commands of its own for a step gives them in a hook file, named by
# LAYOUT_HOOKS, whose procedures of the same names replace these; the tools'
# make include names it. The layout of the release was made with that file,
# and these defaults have not been run on it.

# Tracks: make_tracks lays them on the cell grid's pitches; OpenROAD leaves
# their offsets as they are.
proc align_tracks_to_rows {} {
}

proc place_globally {args} {
  global_placement {*}$args
}

# The skew bound and slew aim of backend.tcl need the tool's own options;
# OpenROAD's tree builder takes neither.
proc build_clock_tree {args} {
  clock_tree_synthesis {*}$args
}

# The worst late path of each endpoint, for reading
proc report_late_endpoints {file} {
  report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -digits 3 > $file.rpt
}

# OpenROAD gives the extraction rules to each extraction.
proc use_extraction_rules {rules} {
}

# OpenROAD has no repair of its own on extracted wires; without the tool's
# hook the ECO stage (eco.tcl), which times on extracted parasitics, is the
# only repair after detailed routing.
proc repair_on_extracted_wires {rules setup_margin hold_margin route_iterations} {
  puts "route: no repair on extracted wires; the ECO stage repairs on them"
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# ------------------------------------------------------------------------------
# Shared steps
# ------------------------------------------------------------------------------

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# The SDC's own messages are kept, so that a stage can refuse a constraint
# that matches nothing.
proc set_timing_setup {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set ::sdc_messages [utl::teeStringEnd]
  source $::rc_script
  set_dont_use $::dont_use
  set_timing_derate -early [expr {1.0 - $::ocv_derate}]
  set_timing_derate -late  [expr {1.0 + $::ocv_derate}]
}

# The flow's wire estimates set each via layer's resistance in the database,
# ten times below the kit's, and extraction would take those values. Every
# cut layer gets the technology LEF's resistance back, as sign-off extracts.
proc restore_via_resistance {} {
  set tech [ord::get_db_tech]
  set lef [open $::tech_lef]
  set layer ""
  set restored 0
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*END\s} $line]} {
      set layer ""
    } elseif {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"
              && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      puts [format "%-8s via resistance %6.2f ohm (database %.2f)" \
        [$layer getName] $ohms [$layer getResistance]]
      $layer setResistance $ohms
      incr restored
    }
  }
  close $lef
  if {$restored == 0} {
    error "$::tech_lef gives no cut layer a resistance"
  }
}
