# ------------------------------------------------------------------------------
# handoff_parasitics.tcl    Nominal extraction of the final layout
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/config.tcl
set_thread_count $thread_count

read_db $::env(HANDOFF_DB)
set tech [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Via resistance
# ------------------------------------------------------------------------------

# The flow's wire estimates set each via layer's resistance in the database,
# ten times below the kit's, and extraction would take those values. Every
# cut layer gets the technology LEF's resistance back, as sign-off extracts.
set lef [open $tech_lef]
set layer ""
set restored 0
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s*END\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"
            && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    puts [format "handoff: %-8s via resistance %6.2f ohm (database %.2f)" \
      [$layer getName] $ohms [$layer getResistance]]
    $layer setResistance $ohms
    incr restored
  }
}
close $lef
if {$restored == 0} {
  error "handoff: $tech_lef gives no cut layer a resistance"
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_OUTPUT)
exit 0
