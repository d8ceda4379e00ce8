# ------------------------------------------------------------------------------
# Makefile    Synthesis and layout stages of Kerrville-XPT
# ------------------------------------------------------------------------------

include tools/tools.mk

TOP        := kerrville_xpt
BUILD      := build/flow
KIT        := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist

RTL_FILES  := $(sort $(wildcard rtl/*.sv))
SDC_FILE   ?= constraints/func.sdc
SDC_INPUTS := $(sort $(SDC_FILE) $(wildcard constraints/*.sdc))
NETLIST    := $(BUILD)/$(TOP).synth.v
PARAMETERS ?=

FLOW_STAGE_FILES := flow/config.tcl flow/scan.tcl $(LAYOUT_HOOKS)
FLOORPLAN_FILES  := flow/floorplan.tcl flow/pad_ring.tcl flow/macros.tcl \
                    flow/keepout.tcl flow/pdn.tcl flow/pad_links.tcl $(FLOW_STAGE_FILES)
PLACE_FILES      := flow/place.tcl $(FLOW_STAGE_FILES)

export DESIGN_TOP       := $(TOP)
export THREADS
export FLOW_DIR         := $(CURDIR)/flow
export BUILD_DIR        := $(CURDIR)/$(BUILD)
export SDC_FILE
export NETLIST_FILE     := $(CURDIR)/$(NETLIST)
export SYNTH_DIR        := $(CURDIR)/$(BUILD)/synth
export SYNTH_NETLIST    := $(CURDIR)/$(NETLIST)
export SYNTH_SDC        := $(SDC_FILE)
export SYNTH_SDC_DIR    := $(SDC_HELPERS)
export SYNTH_PARAMETERS := $(PARAMETERS)
export RTL_FILES
export SYNTH_LEFS       := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef
export SYNTH_LIBS       := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                           $(KIT)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                           $(foreach cell,$(SRAM_CELLS),$(SRAMS)/lib/$(cell)_slow_1p08V_125C.lib)

.PHONY: all synth floorplan place equivalence check-floorplan check-floorplan-fails clean FORCE
all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage reruns when the hash of its inputs and settings changes, not when
# a file is merely touched: the stamp is rewritten only if its text differs.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/synth: $(RTL_FILES) $(SDC_INPUTS) tools/synth.tcl tools/analog_pad.v FORCE
	$(call write_stamp,$(PARAMETERS) $(SYNTH_LIBS))

$(BUILD)/stamps/floorplan: $(NETLIST) $(SDC_INPUTS) $(FLOORPLAN_FILES) FORCE
	$(call write_stamp,$(THREADS))

$(BUILD)/stamps/place: $(BUILD)/floorplan.odb $(SDC_INPUTS) $(PLACE_FILES) FORCE
	$(call write_stamp,$(THREADS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth: $(NETLIST)
$(NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/synth
	$(SYNTHESIS) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 \
	  || { tail -30 $(BUILD)/floorplan.log; exit 1; }
	@grep '^floorplan:' $(BUILD)/floorplan.log

place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/stamps/place
	$(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }
	@cat $(BUILD)/reports/place_clocks.rpt

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# The check runs in the real folder behind the build link, with its inputs
# one folder below it.
LIBERTY_LIST = $(subst $(eval) ,$(comma)$(eval) ,$(foreach lib,$(filter-out %io_slow_1p08V_3p0V_125C.lib,$(SYNTH_LIBS)),'$(lib)'))
comma := ,

equivalence: $(BUILD)/place.odb
	@rm -rf $(BUILD)/equivalence
	@mkdir -p $(BUILD)/equivalence/in
	$(call reference,$(BUILD)/equivalence/in/reference.v) > $(BUILD)/equivalence/reference.log 2>&1 \
	  || { tail -20 $(BUILD)/equivalence/reference.log; exit 1; }
	cp $(BUILD)/$(TOP).place.v $(BUILD)/equivalence/in/netlist.v
	cp tools/pad_models.v $(BUILD)/equivalence/in/pad_models.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equivalence/in/stages
	sed -e "s#@REFERENCE@#in/reference.v#" -e "s#@BOXES@#in/reference.v.boxes#" \
	    -e "s#@NETLIST@#in/netlist.v#" -e "s#@PADS@#in/pad_models.v#" -e "s#@STAGES@#in/stages#" \
	    -e "s#@LIBERTY@#$(LIBERTY_LIST)#" -e "s#@THREADS@#$(THREADS)#" $(EQUIVALENCE_JOB) > $(BUILD)/equivalence/job.yaml
	cd $$(realpath $(BUILD)/equivalence) && $(EQUIVALENCE) job.yaml > equivalence.log 2>&1 \
	  || { tail -30 equivalence.log; exit 1; }
	@tail -5 $(BUILD)/equivalence/equivalence.log

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(BUILD)/place.odb
	CHECK_DB=$(BUILD_DIR)/place.odb $(LAYOUT) scripts/check_floorplan.tcl

# The faulty copy must fail the check; passing it is an error.
check-floorplan-fails: $(BUILD)/place.odb
	FAULT_DB=$(BUILD_DIR)/faulty.odb $(LAYOUT) tests/cases/floorplan_faults.tcl
	@if CHECK_DB=$(BUILD_DIR)/faulty.odb $(LAYOUT) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a faulty layout"; exit 1; \
	else \
	  echo "check_floorplan failed the faulty layout, as it must"; \
	fi

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

include scripts/checks.mk

include flow/backend.mk
include flow/handoff.mk
