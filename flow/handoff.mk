# ------------------------------------------------------------------------------
# handoff.mk    Integration package built from the final layout
# ------------------------------------------------------------------------------

# The package is read from the final database as it stands. HANDOFF_FROM may
# name the final files of another tree, which no rule here can rebuild.
HANDOFF       ?= build/handoff
HANDOFF_WORK  ?= $(HANDOFF)_work
HANDOFF_FROM  ?= $(FINAL)
HANDOFF_SYNTH ?= $(NETLIST)
HANDOFF_VIEWS := handoff
PACKAGE       := $(HANDOFF)/$(TOP)

# With BACKEND on the command line, the layout rules would remake another
# tree's final files whenever a flow script here is newer than they are.
ifneq ($(filter handoff handoff-views,$(MAKECMDGOALS)),)
ifeq ($(origin BACKEND),command line)
$(error handoff: name another tree's final files as HANDOFF_FROM=DIR/$(TOP).final, not by BACKEND)
endif
endif

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift bist capture
TEST_MODES      := shift capture
MODEL_MODES     := func $(TEST_MODES)
PAD_LIBERTY_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

PAD_LIBERTY_slow_1p08V_125C := $(PAD_LIBERTY_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib
PAD_LIBERTY_typ_1p20V_25C   := $(PAD_LIBERTY_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib
PAD_LIBERTY_fast_1p32V_m40C := $(PAD_LIBERTY_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib

generated = Generated from the final layout by $(1); do not edit.

# ------------------------------------------------------------------------------
# Package contents
# ------------------------------------------------------------------------------

HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(PACKAGE)_$(corner).spef)
HANDOFF_TEXT  := $(PACKAGE).lef $(foreach corner,$(HANDOFF_CORNERS),$(PACKAGE)_$(corner).lib) \
                 $(foreach mode,$(HANDOFF_MODES),$(PACKAGE).$(mode).sdc) $(PACKAGE).pinout.csv
HANDOFF_FILES := $(PACKAGE).gds $(PACKAGE).def $(PACKAGE).synth.v $(PACKAGE).v $(PACKAGE).pg.v \
                 $(HANDOFF_SPEFS) $(HANDOFF_TEXT) $(PACKAGE).scan.rpt $(PACKAGE).scan.csv \
                 $(PACKAGE).power.rpt $(PACKAGE).ir.rpt $(PACKAGE).stil $(PACKAGE).faults.rpt

# The finish stage writes the database, netlist and parasitics with the DEF,
# so the DEF stands for all four.
HANDOFF_FINISHED     := $(HANDOFF_FROM).def
HANDOFF_TIMING_FILES := flow/handoff_timing.tcl flow/config.tcl $(wildcard constraints/*.sdc)
handoff_database      = HANDOFF_DB=$(abspath $(HANDOFF_FROM).odb) HANDOFF_SPEF=$(abspath $(PACKAGE))

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(MODEL_MODES),$(HANDOFF_WORK)/$(mode)_model_$(corner).lib)) \
            $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(mode).sdc)

.PHONY: handoff handoff-views handoff-verify handoff-readback-fails

handoff: $(PACKAGE).manifest

# Remade on every call, so that it names the commit in hand
$(PACKAGE).manifest: $(HANDOFF_FILES) $(HANDOFF_WORK)/readback.rpt scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py write --folder $(HANDOFF) --database $(HANDOFF_FROM).odb \
	  --synthesis $(HANDOFF_SYNTH) --output $@

# After a whole sign-off run: the files that it read are the package's
SIGNOFF_REPORT ?= $(BACKEND)/signoff/report.json

handoff-verify: handoff-readback-fails
	$(PYTHON) scripts/handoff_manifest.py verify --folder $(HANDOFF) --manifest $(PACKAGE).manifest \
	  --report $(SIGNOFF_REPORT) --require $(TOP).gds $(TOP).def $(TOP).synth.v

# The text views are committed under handoff/; sign-off holds them to these.
handoff-views: $(HANDOFF_TEXT) $(HANDOFF_WORK)/readback.rpt
	@mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_TEXT) $(HANDOFF_VIEWS)/

# ------------------------------------------------------------------------------
# Layout and netlists as the flow wrote them, and parasitics
# ------------------------------------------------------------------------------

# The GDS and DEF here are the files that sign-off reads.
$(PACKAGE).gds: $(HANDOFF_FROM).gds
	@mkdir -p $(@D)
	cp $< $@

$(PACKAGE).def: $(HANDOFF_FROM).def
	@mkdir -p $(@D)
	cp $< $@

$(PACKAGE).v: $(HANDOFF_FINISHED)
	@mkdir -p $(@D)
	cp $(HANDOFF_FROM).v $@

$(PACKAGE).synth.v: $(HANDOFF_SYNTH)
	@mkdir -p $(@D)
	cp $< $@

# The finish stage's own extraction took the flow's via resistance, so the
# package extracts the final layout afresh.
$(HANDOFF_WORK)/nominal.spef: $(HANDOFF_FINISHED) flow/handoff_parasitics.tcl flow/config.tcl
	@mkdir -p $(@D)
	$(handoff_database) HANDOFF_OUTPUT=$(abspath $@) $(LAYOUT) flow/handoff_parasitics.tcl \
	  > $(HANDOFF_WORK)/parasitics.log 2>&1 || { tail -20 $(HANDOFF_WORK)/parasitics.log; exit 1; }
	@grep 'via resistance' $(HANDOFF_WORK)/parasitics.log

$(PACKAGE)_%.spef: $(HANDOFF_WORK)/nominal.spef scripts/handoff_spef.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_spef.py $< $@ --scale $(SPEF_SCALE_$*)

# ------------------------------------------------------------------------------
# Views read from the database
# ------------------------------------------------------------------------------

HANDOFF_DATABASE_VIEWS := $(PACKAGE).pg.v $(PACKAGE).pinout.csv $(PACKAGE).scan.rpt \
                          $(PACKAGE).scan.csv $(HANDOFF_WORK)/abstract.lef

$(HANDOFF_DATABASE_VIEWS) &: $(HANDOFF_FINISHED) flow/handoff.tcl flow/scan.tcl flow/config.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(handoff_database) HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
	  $(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/views.log

$(PACKAGE).lef: $(HANDOFF_WORK)/abstract.lef scripts/handoff_views.py
	$(PYTHON) scripts/handoff_views.py lef $< $@ \
	  --note "$(TOP) abstract. $(call generated,flow/handoff.tcl)"

# The abstract is read back in the router as a placed block: no pin may lie
# under an obstruction on its layer, and each signal pin needs an access
# point. The writer's own abstract, with the bond pads blocked, must fail.
# $(1): abstract, $(2): report
readback = HANDOFF_ABSTRACT=$(abspath $(1)) HANDOFF_REPORT=$(abspath $(2)) \
  $(LAYOUT) flow/handoff_readback.tcl > $(basename $(2)).log 2>&1

$(HANDOFF_WORK)/readback.rpt: $(PACKAGE).lef flow/handoff_readback.tcl flow/config.tcl
	@$(call readback,$<,$@) || { tail -3 $(HANDOFF_WORK)/readback.log; rm -f $@; exit 1; }
	@tail -1 $@

handoff-readback-fails: $(HANDOFF_WORK)/abstract.lef
	$(call expect_failure,$(call readback,$<,$(HANDOFF_WORK)/readback_blocked.rpt),abstract read-back)
	@grep 'FAIL  abstract: .* under an obstruction' $(HANDOFF_WORK)/readback_blocked.rpt

# ------------------------------------------------------------------------------
# Timing models and mode constraints
# ------------------------------------------------------------------------------

# Each corner's model in a session of its own, for functional, shift and
# capture mode; the two test models give the scan clock's arcs.
# $(1): mode, $(2): corner
define timing_model
	@mkdir -p $(@D)
	$(handoff_database) HANDOFF_STEP=model HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_OUTPUT=$(abspath $@) $(LAYOUT) flow/handoff_timing.tcl \
	  > $(HANDOFF_WORK)/$(1)_model_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)_model_$(2).log; exit 1; }
endef

$(HANDOFF_WORK)/func_model_%.lib: $(HANDOFF_FINISHED) $(PACKAGE)_%.spef $(HANDOFF_TIMING_FILES)
	$(call timing_model,func,$*)

$(HANDOFF_WORK)/shift_model_%.lib: $(HANDOFF_FINISHED) $(PACKAGE)_%.spef $(HANDOFF_TIMING_FILES)
	$(call timing_model,shift,$*)

$(HANDOFF_WORK)/capture_model_%.lib: $(HANDOFF_FINISHED) $(PACKAGE)_%.spef $(HANDOFF_TIMING_FILES)
	$(call timing_model,capture,$*)

# Shift and capture both time the scan clock's arcs; each keeps its own,
# under the case analysis of its mode's constraints.
$(PACKAGE)_%.lib: $(foreach mode,$(MODEL_MODES),$(HANDOFF_WORK)/$(mode)_model_%.lib) \
    $(foreach mode,$(TEST_MODES),$(HANDOFF_WORK)/sdc_$(mode).sdc) scripts/handoff_views.py
	$(PYTHON) scripts/handoff_views.py liberty $< $@ \
	  $(foreach mode,$(TEST_MODES),--test-model $(mode) $(HANDOFF_WORK)/$(mode)_model_$*.lib \
	    $(HANDOFF_WORK)/sdc_$(mode).sdc) \
	  --pad-liberty $(PAD_LIBERTY_$*) \
	  --note "$(TOP) timing model at $*. $(call generated,flow/handoff_timing.tcl)"

$(HANDOFF_WORK)/sdc_%.sdc: $(HANDOFF_FINISHED) $(HANDOFF_SPEFS) $(HANDOFF_TIMING_FILES)
	@mkdir -p $(@D)
	$(handoff_database) HANDOFF_STEP=sdc HANDOFF_MODE=$* HANDOFF_OUTPUT=$(abspath $@) \
	  $(LAYOUT) flow/handoff_timing.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

$(PACKAGE).%.sdc: $(HANDOFF_WORK)/sdc_%.sdc scripts/handoff_views.py
	$(PYTHON) scripts/handoff_views.py sdc $< $@ --means $(HANDOFF_WORK)/sdc_$*.means \
	  --source constraints/$*.sdc \
	  --note "$(TOP) $* mode constraints. $(call generated,flow/handoff_timing.tcl)"

# ------------------------------------------------------------------------------
# Power and static drop of the three workloads
# ------------------------------------------------------------------------------

# The project's power check runs each workload on the final netlist and
# analyses it at the typical corner; the drop is taken in the same session.
# A missed power ratio is that check's verdict, not the package's, so only a
# missing report stops the package, and then the runs are made again.
HANDOFF_POWER := $(HANDOFF_WORK)/power_ratios

$(HANDOFF_WORK)/power.log: $(PACKAGE).v $(HANDOFF_FINISHED) $(PACKAGE)_typ_1p20V_25C.spef \
    flow/handoff_ir.tcl scripts/power_ratios.py scripts/power_ratios.tcl
	rm -rf $(HANDOFF_POWER)
	@mkdir -p $(HANDOFF_WORK)
	-$(MAKE) --no-print-directory check-power-ratios CHECKS=$(HANDOFF_WORK) \
	  POWER_NETLIST=$(PACKAGE).v POWER_DB=$(HANDOFF_FROM).odb \
	  POWER_SPEF=$(PACKAGE)_typ_1p20V_25C.spef POWER_PROPAGATED=1 \
	  POWER_AFTER=$(CURDIR)/flow/handoff_ir.tcl > $@.new 2>&1
	@mv $@.new $@
	@grep -h 'power_ratios:' $@ || true

$(PACKAGE).power.rpt $(PACKAGE).ir.rpt &: $(HANDOFF_WORK)/power.log scripts/handoff_power.py
	$(PYTHON) scripts/handoff_power.py --folder $(HANDOFF_POWER) \
	  --power $(PACKAGE).power.rpt --drop $(PACKAGE).ir.rpt \
	  --note "$(call generated,scripts/handoff_power.py)" \
	  || { tail -20 $(HANDOFF_WORK)/power.log; rm -f $(HANDOFF_WORK)/power.log; exit 1; }

# ------------------------------------------------------------------------------
# Stuck-at patterns of the final netlist
# ------------------------------------------------------------------------------

# The ATPG run traces the chains itself and stops if they differ from the
# package's scan order.
$(eval $(call atpg_run,$(PACKAGE).v,$(HANDOFF_WORK)/atpg,--scan-order $(PACKAGE).scan.csv))

$(PACKAGE).stil: $(HANDOFF_WORK)/atpg/patterns.txt $(PACKAGE).scan.csv scripts/write_stil.py
	$(PYTHON) scripts/write_stil.py --patterns $< --output $@ --scan-order $(PACKAGE).scan.csv

$(PACKAGE).faults.rpt: $(HANDOFF_WORK)/atpg/report.txt
	cp $< $@
