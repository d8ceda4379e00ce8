# ------------------------------------------------------------------------------
# checks.mk    Project checks that the sign-off command does not make
# ------------------------------------------------------------------------------

include tools/simulation.mk

# The checks read the flow's outputs as they stand and never rebuild them, so
# a missing netlist or database fails its check.
CHECKS        := build/checks
PYTHON        ?= python3
CHECK_NETLIST ?= build/flow/kerrville_xpt.place.v

LIBERTY_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
PAD_LIBERTY   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
CELL_LIBERTY  := $(LIBERTY_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: checks checks-early checks-fail patterns \
        check-test-coverage check-test-coverage-fails check-patterns check-patterns-fails \
        check-planted-faults check-planted-faults-short check-planted-faults-fails \
        check-gating-share check-gating-share-fails \
        check-idle-srams check-idle-srams-netlist check-idle-srams-fails \
        check-four-state-reset check-four-state-reset-netlist check-four-state-reset-fails \
        check-scan-flush check-scan-flush-fails \
        check-utilization check-utilization-fails \
        check-clock-tree check-clock-tree-ideal check-clock-tree-fails check-clock-tree-spef-fails \
        check-power-ratios check-power-ratios-fails

# Through placement, for CI
checks-early: check-gating-share check-idle-srams check-idle-srams-netlist \
              check-four-state-reset check-four-state-reset-netlist check-scan-flush \
              check-utilization

# Every check, on the routed chip
checks: checks-early check-clock-tree check-power-ratios \
        check-test-coverage check-patterns check-planted-faults

checks-fail: check-gating-share-fails check-idle-srams-fails check-four-state-reset-fails \
             check-scan-flush-fails check-utilization-fails check-clock-tree-fails \
             check-power-ratios-fails check-test-coverage-fails check-patterns-fails \
             check-planted-faults-fails

# ------------------------------------------------------------------------------
# Shared recipes
# ------------------------------------------------------------------------------

# $(1): command that must end with status 1 (a FAIL verdict), $(2): check name.
# Status 2 means the check could not run, which does not count as seen to fail.
define expect_failure
	@$(1); status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "$(2) failed on its bad input, as it must"; \
	else \
	  echo "$(2) ended with status $$status on its bad input, where 1 (FAIL) is expected"; exit 1; \
	fi
endef

# $(1): command of a check, $(2): its key. A FAIL (status 1) of a check that
# stands in tb/pending under its own key is reported as open, as the CI
# reports such checks.
open_if_pending = $(1) || { status=$$?; \
  if [ $$status -eq 1 ] && grep -qE '^$(2)[[:space:]]' tb/pending; then \
    echo "OPEN  $(2): listed in tb/pending"; else exit $$status; fi; }

# $(1): script name, $(2): output folder, $(3): top module,
# $(4): options of the prepare step, $(5): plusargs
simulation_check = $(PYTHON) scripts/$(1).py prepare --out $(2) $(4) && \
  { $(call check_simulation,$(2)/files.f,$(3)) $(5) > $(2)/simulation.log 2>&1; \
    $(PYTHON) scripts/$(1).py evaluate --log $(2)/simulation.log --status $$?; }

# ------------------------------------------------------------------------------
# Clock gating share
# ------------------------------------------------------------------------------

GATING_NETLIST ?= build/flow/kerrville_xpt.synth.v
GATING_OPTIONS := --liberty $(CELL_LIBERTY) --liberty $(PAD_LIBERTY)

check-gating-share:
	$(PYTHON) scripts/gating_share.py $(GATING_NETLIST) $(GATING_OPTIONS)

check-gating-share-fails:
	$(call expect_failure,$(PYTHON) scripts/gating_share.py tests/cases/gating_share_ungated.v $(GATING_OPTIONS),gating_share)

# ------------------------------------------------------------------------------
# SRAMs disabled in the idle workload
# ------------------------------------------------------------------------------

check-idle-srams:
	@$(call simulation_check,idle_srams,$(CHECKS)/idle_srams/rtl,kerrville_xpt_tb,,+test=idle)

check-idle-srams-netlist:
	@$(call simulation_check,idle_srams,$(CHECKS)/idle_srams/netlist,kerrville_xpt_tb,--netlist $(CHECK_NETLIST),+test=idle)

check-idle-srams-fails:
	$(call expect_failure,$(call simulation_check,idle_srams,$(CHECKS)/idle_srams/fault,kerrville_xpt_tb,--extra tests/cases/idle_srams_fault.sv,+test=idle),idle_srams)

# ------------------------------------------------------------------------------
# Control outputs known after reset, four-state
# ------------------------------------------------------------------------------

check-four-state-reset:
	@$(call simulation_check,four_state_reset,$(CHECKS)/four_state_reset/rtl,four_state_harness,,)

check-four-state-reset-netlist:
	@$(call simulation_check,four_state_reset,$(CHECKS)/four_state_reset/netlist,four_state_harness,--netlist $(CHECK_NETLIST),)

check-four-state-reset-fails:
	$(call expect_failure,$(call simulation_check,four_state_reset,$(CHECKS)/four_state_reset/fault,four_state_harness,--extra tests/cases/four_state_reset_fault.sv,),four_state_reset)

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

SCAN_NETLIST ?= $(CHECK_NETLIST)

check-scan-flush:
	@$(call simulation_check,scan_flush,$(CHECKS)/scan_flush/netlist,scan_flush_harness,--netlist $(SCAN_NETLIST) $(GATING_OPTIONS),)

check-scan-flush-fails:
	$(call expect_failure,$(call simulation_check,scan_flush,$(CHECKS)/scan_flush/fault,scan_flush_harness,--netlist tests/cases/scan_flush_broken.v --flops 48,),scan_flush)

# ------------------------------------------------------------------------------
# Core utilization
# ------------------------------------------------------------------------------

UTILIZATION_DB ?= build/flow/floorplan.odb

check-utilization:
	@CHECK_DB=$(UTILIZATION_DB) $(check_layout) scripts/utilization.tcl

check-utilization-fails:
	$(call expect_failure,CHECK_DB=tests/cases/utilization_overfull.def $(check_layout) scripts/utilization.tcl,utilization)

# ------------------------------------------------------------------------------
# Clock insertion delay and skew
# ------------------------------------------------------------------------------

# CLOCK_SPEF names each corner's parasitics with % for the corner, as the
# package's build/handoff/kerrville_xpt_%.spef; left empty, wires are
# estimated from placement.
CLOCK_DB   ?= build/flow/cts.odb
CLOCK_SPEF ?=

check-clock-tree:
	@CHECK_LAYOUT="$(check_layout)" CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
	  CLOCK_OUT=$(CHECKS)/clock_tree/tree bash scripts/clock_tree.sh

# The placed layout has no tree: with ideal clocks the script runs through
# and must fail.
PLACED_DB ?= build/flow/place.odb

check-clock-tree-ideal:
	@CHECK_LAYOUT="$(check_layout)" CLOCK_DB=$(PLACED_DB) CLOCK_IDEAL=1 \
	  CLOCK_OUT=$(CHECKS)/clock_tree/ideal bash scripts/clock_tree.sh

check-clock-tree-fails: check-clock-tree-spef-fails
	$(call expect_failure,CHECK_LAYOUT="$(check_layout)" CLOCK_DB=$(PLACED_DB) \
	  CLOCK_OUT=$(CHECKS)/clock_tree/placed bash scripts/clock_tree.sh,clock_tree)

# With only the typical corner's parasitics at hand, neither the corner
# pattern nor that one file may serve: the check cannot run (status 2) at
# any corner and mode.
CLOCK_SPEF_MISSING := $(CHECKS)/clock_tree/missing/$(TOP)_%.spef

check-clock-tree-spef-fails:
	@mkdir -p $(CHECKS)/clock_tree/missing
	@touch $(subst %,typ_1p20V_25C,$(CLOCK_SPEF_MISSING))
	@for spef in $(CLOCK_SPEF_MISSING) $(subst %,typ_1p20V_25C,$(CLOCK_SPEF_MISSING)); do \
	  CHECK_LAYOUT="$(check_layout)" CLOCK_DB=$(PLACED_DB) CLOCK_SPEF=$$spef \
	    CLOCK_OUT=$(CHECKS)/clock_tree/missing bash scripts/clock_tree.sh \
	    > $(CHECKS)/clock_tree/missing.log 2>&1; \
	  status=$$?; \
	  refused=$$(grep -c 'FAIL  clock_tree: \(no parasitics\|CLOCK_SPEF names one file\)' \
	    $(CHECKS)/clock_tree/missing.log); \
	  if [ $$status -eq 2 ] && [ $$refused -eq 8 ]; then \
	    echo "clock_tree refused $$spef at every corner and mode, as it must"; \
	  else \
	    tail -3 $(CHECKS)/clock_tree/missing.log; \
	    echo "clock_tree ended with status $$status and $$refused of 8 refusals on $$spef"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Power of the three workloads
# ------------------------------------------------------------------------------

# Each workload runs on the RTL for its power window, then on the netlist with
# activity recorded over that window, which the layout's power analysis reads.
# Without POWER_SPEF the parasitics are estimated from placement and the
# ratios are marked as estimates.
POWER_NETLIST    ?= $(CHECK_NETLIST)
POWER_DB         ?= $(PLACED_DB)
POWER_SPEF       ?=
POWER_PROPAGATED ?= 0
POWER_OUT        := $(CHECKS)/power_ratios
POWER_LIBERTY    := $(foreach library,$(LIBERTY_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                      $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
                        RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib),--liberty $(library))

check-power-ratios:
	@mkdir -p $(POWER_OUT)
	@$(PYTHON) scripts/power_ratios.py prepare --out $(POWER_OUT) --netlist $(POWER_NETLIST)
	@for workload in full_load quarter_load idle; do \
	  echo "$$workload: RTL run"; \
	  $(call check_simulation,$(POWER_OUT)/rtl.f,kerrville_xpt_tb) +test=$$workload \
	    > $(POWER_OUT)/$$workload.rtl.log 2>&1; \
	  start=$$($(PYTHON) scripts/power_ratios.py window --log $(POWER_OUT)/$$workload.rtl.log) \
	    || { echo "$$start"; exit 2; }; \
	  echo "$$workload: netlist run, activity from $$start ps"; \
	  $(call check_simulation,$(POWER_OUT)/netlist.f,kerrville_xpt_tb) \
	    $(call check_activity,$(POWER_OUT)/$$workload.nets.saif,kerrville_xpt_tb.dut,$$start) \
	    +test=$$workload > $(POWER_OUT)/$$workload.netlist.log 2>&1 \
	    || { echo "FAIL  power_ratios: the $$workload netlist run failed"; exit 2; }; \
	  $(PYTHON) scripts/power_ratios.py pins --netlist $(POWER_NETLIST) $(POWER_LIBERTY) \
	    --saif $(POWER_OUT)/$$workload.nets.saif --log $(POWER_OUT)/$$workload.netlist.log \
	    --start $$start --out $(POWER_OUT)/$$workload.saif || exit 2; \
	  POWER_DB=$(POWER_DB) POWER_SAIF=$(POWER_OUT)/$$workload.saif POWER_SPEF=$(POWER_SPEF) \
	    POWER_PROPAGATED=$(POWER_PROPAGATED) POWER_REPORT=$(POWER_OUT)/$$workload.power.json \
	    POWER_INSTANCES=$(POWER_OUT)/$$workload.instances.json \
	    $(check_layout) scripts/power_ratios.tcl > $(POWER_OUT)/$$workload.power.log 2>&1 \
	    || { tail -3 $(POWER_OUT)/$$workload.power.log; exit 2; }; \
	done
	@$(call open_if_pending,$(PYTHON) scripts/power_ratios.py evaluate --folder $(POWER_OUT) \
	  $(if $(POWER_SPEF),,--estimate),power_ratios)

# Power reports in which idle draws 40% of full load must fail the ratios.
check-power-ratios-fails:
	$(call expect_failure,$(PYTHON) scripts/power_ratios.py evaluate --folder tests/cases/power_ratios_idle_high,power_ratios)

# ------------------------------------------------------------------------------
# Stuck-at patterns
# ------------------------------------------------------------------------------

include scripts/atpg/atpg.mk

# The patterns of the placed netlist serve the CI; the package's are made by
# make handoff from the final netlist and its scan order, and FINAL_CHECKS
# points the checks at them.
ATPG           := $(ATPG_BUILD)/atpg
ATPG_THREADS   ?= 8
ATPG_SEED      := 1
ATPG_LIBERTY   := $(GATING_OPTIONS) $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
                    RM_IHPSG13_1P_256x64_c2_bm_bist,--liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ATPG_OPTIONS   ?=
PATTERN_DIR    ?= $(CHECKS)/atpg
PATTERN_NETLIST ?= $(CHECK_NETLIST)

# $(1): netlist, $(2): output folder, $(3): further options
define atpg_run
$(2)/stamp: $(ATPG) $(1) FORCE
	$$(call write_stamp,$(ATPG_SEED) $(ATPG_THREADS) $(3))

$(2)/patterns.txt $(2)/faults.txt $(2)/report.txt &: $(2)/stamp
	@rm -f $(2)/patterns.txt
	$(ATPG) --netlist $(1) $(ATPG_LIBERTY) --seed $(ATPG_SEED) --threads $(ATPG_THREADS) \
	  --out $(2) $(3) > $(2)/atpg.log 2>&1 || { tail -5 $(2)/atpg.log; exit 2; }
	@grep -A3 '^Fault coverage' $(2)/report.txt
endef

$(eval $(call atpg_run,$(CHECK_NETLIST),$(CHECKS)/atpg,$(ATPG_OPTIONS)))

patterns: $(PATTERN_DIR)/patterns.txt

check-test-coverage: $(PATTERN_DIR)/report.txt
	@$(call open_if_pending,$(PYTHON) scripts/test_coverage.py $<,test_coverage)

# A report whose detected faults fall short of the target must fail.
check-test-coverage-fails:
	$(call expect_failure,$(PYTHON) scripts/test_coverage.py tests/cases/test_coverage_low.rpt,test_coverage)

# The serial bench runs the first 64 and the last 16 patterns; PATTERN_SELECT
# adds more (64-200, or all).
PATTERN_FILE    = $(PATTERN_DIR)/patterns.txt
PATTERN_FAULTS  = $(PATTERN_DIR)/faults.txt
PATTERN_SELECT ?=
PATTERN_INPUTS  = --netlist $(PATTERN_NETLIST) --patterns $(PATTERN_FILE) $(GATING_OPTIONS)

check-patterns: $(PATTERN_DIR)/patterns.txt
	@$(call simulation_check,pattern_bench,$(CHECKS)/pattern_bench/netlist,pattern_bench_harness,$(PATTERN_INPUTS) $(if $(PATTERN_SELECT),--select $(PATTERN_SELECT)),)

check-patterns-fails:
	$(call expect_failure,$(call simulation_check,pattern_bench,$(CHECKS)/pattern_bench/fault,pattern_bench_harness,--netlist $(CHECK_NETLIST) --patterns tests/cases/pattern_bench_flipped.txt $(GATING_OPTIONS),),pattern_bench)

# Planted faults run side by side, one thread each.
PLANT_TARGETS := check-planted-faults check-planted-faults-short check-planted-faults-fails
$(PLANT_TARGETS): PLANT_RUNS := $(CHECK_THREADS)
$(PLANT_TARGETS): override CHECK_THREADS := 1
plant_faults = BENCH_SIMULATION='$(call check_simulation,@FILES@,pattern_bench_harness)' \
  $(PYTHON) scripts/pattern_bench.py plant $(PATTERN_INPUTS) --threads $(PLANT_RUNS) $(1)

check-planted-faults: $(PATTERN_DIR)/patterns.txt
	@$(call plant_faults,--out $(CHECKS)/pattern_bench/planted --faults $(PATTERN_FAULTS))

check-planted-faults-short: $(PATTERN_DIR)/patterns.txt
	@$(call plant_faults,--out $(CHECKS)/pattern_bench/planted_short --faults $(PATTERN_FAULTS) --short 8)

check-planted-faults-fails: $(PATTERN_DIR)/patterns.txt
	$(call expect_failure,$(call plant_faults,--out $(CHECKS)/pattern_bench/planted_wrong \
	  --faults tests/cases/planted_faults_wrong.txt --short 8 --short-faults 1),pattern_bench)
