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

.PHONY: checks checks-fail \
        check-gating-share check-gating-share-fails \
        check-idle-srams check-idle-srams-netlist check-idle-srams-fails \
        check-four-state-reset check-four-state-reset-netlist check-four-state-reset-fails \
        check-scan-flush check-scan-flush-fails \
        check-utilization check-utilization-fails \
        check-clock-tree check-clock-tree-ideal check-clock-tree-fails

checks: check-gating-share check-idle-srams check-idle-srams-netlist \
        check-four-state-reset check-four-state-reset-netlist check-scan-flush \
        check-utilization

checks-fail: check-gating-share-fails check-idle-srams-fails check-four-state-reset-fails \
             check-scan-flush-fails check-utilization-fails check-clock-tree-fails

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

check-clock-tree-fails:
	$(call expect_failure,CHECK_LAYOUT="$(check_layout)" CLOCK_DB=$(PLACED_DB) \
	  CLOCK_OUT=$(CHECKS)/clock_tree/placed bash scripts/clock_tree.sh,clock_tree)
