# ------------------------------------------------------------------------------
# power_ratios.tcl    Power by cell group for one workload's activity
# ------------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL  power_ratios: $message"
  exit 2
}

foreach name {POWER_DB POWER_SAIF POWER_REPORT FLOW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {POWER_DB POWER_SAIF} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}
if {[info exists ::env(CHECK_THREADS)]} {
  set_thread_count $::env(CHECK_THREADS)
}

# ------------------------------------------------------------------------------
# Typical corner, as the sign-off power check takes it
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl

set libraries [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $pad_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  lappend libraries $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    fail "no Liberty $library"
  }
  read_liberty $library
}

# ------------------------------------------------------------------------------
# Design, clocks and parasitics
# ------------------------------------------------------------------------------

set database $::env(POWER_DB)
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

if {[info exists ::env(POWER_PROPAGATED)] && $::env(POWER_PROPAGATED) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc [file join [file dirname $::env(FLOW_DIR)] constraints func.sdc]
source $rc_script

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------

# The activity file names each cell's output pins under the bench's dut.
read_saif -scope kerrville_xpt_tb/dut $::env(POWER_SAIF)
report_power -format json -digits 4 > $::env(POWER_REPORT)
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  report_power -instances [get_cells *] -format json -digits 4 > $::env(POWER_INSTANCES)
}
report_power -digits 3

# ------------------------------------------------------------------------------
# Further analysis at the same activity
# ------------------------------------------------------------------------------

if {[info exists ::env(POWER_AFTER)] && $::env(POWER_AFTER) ne ""} {
  source $::env(POWER_AFTER)
}
exit 0
