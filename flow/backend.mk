# ------------------------------------------------------------------------------
# backend.mk    Clock tree, routing, final views, GDS and sign-off
# ------------------------------------------------------------------------------

BACKEND       := build/backend
PLACE_DB      ?= $(BUILD)/place.odb
FINAL         := $(BACKEND)/$(TOP).final
SIGNOFF_JOBS  ?= 8

BACKEND_FILES := flow/config.tcl flow/backend.tcl constraints/func.sdc \
                 constraints/shift.sdc constraints/capture.sdc constraints/board.sdc $(LAYOUT_HOOKS)

export BACKEND_DIR := $(CURDIR)/$(BACKEND)

.PHONY: cts route eco finish gds signoff layout-picture

# ------------------------------------------------------------------------------
# Clock tree, routing and final views
# ------------------------------------------------------------------------------

# As for synthesis, floorplan and placement, each stage reruns when the hash
# of its inputs changes (write_stamp in the Makefile).
$(BACKEND)/stamps/cts: $(PLACE_DB) flow/cts.tcl $(BACKEND_FILES) FORCE
	$(call write_stamp,$(THREADS))

$(BACKEND)/stamps/route: $(BACKEND)/cts.odb flow/route.tcl $(BACKEND_FILES) FORCE
	$(call write_stamp,$(THREADS))

$(BACKEND)/stamps/eco: $(BACKEND)/route.odb flow/eco.tcl scripts/handoff_spef.py $(BACKEND_FILES) FORCE
	$(call write_stamp,$(THREADS) $(CORNER_RC_SCALES))

$(BACKEND)/stamps/finish: $(BACKEND)/eco.odb flow/finish.tcl $(BACKEND_FILES) FORCE
	$(call write_stamp,$(THREADS))

$(BACKEND)/stamps/gds: $(FINAL).def flow/gds.py flow/fill.py FORCE
	$(call write_stamp,)

cts: $(BACKEND)/cts.odb
$(BACKEND)/cts.odb: $(BACKEND)/stamps/cts
	@mkdir -p $(BACKEND)
	PLACE_DB=$(abspath $(PLACE_DB)) $(LAYOUT) flow/cts.tcl > $(BACKEND)/cts.log 2>&1 \
	  || { tail -30 $(BACKEND)/cts.log; exit 1; }
	@head -8 $(BACKEND)/reports/cts_summary.rpt

route: $(BACKEND)/route.odb
$(BACKEND)/route.odb: $(BACKEND)/stamps/route
	$(LAYOUT) flow/route.tcl > $(BACKEND)/route.log 2>&1 || { tail -30 $(BACKEND)/route.log; exit 1; }
	@grep -E '$(ROUTE_SUMMARY)' $(BACKEND)/route.log | tail -3

# Sign-off extracts once with the kit's rules and the kit's via resistance,
# and times the slow and fast corners with that capacitance scaled by 1.12
# and 0.88; resistance stays nominal.
SPEF_SCALE_slow_1p08V_125C := 1.12
SPEF_SCALE_typ_1p20V_25C   := 1.0
SPEF_SCALE_fast_1p32V_m40C := 0.88
CORNER_RC_SCALES := slow $(SPEF_SCALE_slow_1p08V_125C) typ $(SPEF_SCALE_typ_1p20V_25C) \
                    fast $(SPEF_SCALE_fast_1p32V_m40C)

# On those parasitics, paths under the setup aim get larger cells, and hold
# misses that the routed repair leaves get delay cells at the capturing pin,
# checked against the maximum-delay bounds.
eco: $(BACKEND)/eco.odb
$(BACKEND)/eco.odb: $(BACKEND)/stamps/eco
	CORNER_RC_SCALES="$(CORNER_RC_SCALES)" PYTHON=$(PYTHON) $(LAYOUT) flow/eco.tcl > $(BACKEND)/eco.log 2>&1 \
	  || { tail -30 $(BACKEND)/eco.log; exit 1; }
	@grep -E '^(limits|worst|round|latest)' $(BACKEND)/reports/eco.rpt

finish: $(FINAL).def
$(FINAL).def: $(BACKEND)/stamps/finish
	$(LAYOUT) flow/finish.tcl > $(BACKEND)/finish.log 2>&1 || { tail -30 $(BACKEND)/finish.log; exit 1; }
	@head -8 $(BACKEND)/reports/final_summary.rpt

# ------------------------------------------------------------------------------
# GDS with seal ring and metal fill
# ------------------------------------------------------------------------------

KLAYOUT_TECH  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS   := $(KLAYOUT_TECH)/tech/scripts
GDS_LEFS      := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/sg13g2_io.lef \
                 $(KIT)/lef/bondpad_70x70.lef $(foreach cell,$(SRAM_CELLS),$(SRAMS)/lef/$(cell).lef)
GDS_CELLS     := $(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/sg13g2_io.gds $(KIT)/gds/bondpad_70x70.gds \
                 $(foreach cell,$(SRAM_CELLS),$(SRAMS)/gds/$(cell).gds)
KIT_KLAYOUT   := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz
join_paths     = $(subst $(eval) ,:,$(strip $(1)))

# The die's width and height, and the keep-out's corners, in microns from the DEF
die_size = $(shell awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(FINAL).def)
keepout  = $(shell awk '/^BLOCKAGES/ {found = 1; next} found && /RECT/ {gsub(/[()]/, ""); \
             print $$5 / 1000 "," $$6 / 1000 "," $$7 / 1000 "," $$8 / 1000; exit}' $(FINAL).def)

# Activ and Metal1 to Metal5 are filled in tiles by flow/fill.py: the kit's
# Activ fill took over 22 GB and had not ended after 13 minutes, and its metal
# fill left the centre's 800 um windows under 25% on Metal2 to Metal5. The
# kit's fill serves TopMetal1 and TopMetal2.
gds: $(FINAL).gds
$(FINAL).gds: $(BACKEND)/stamps/gds
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL).def -rd output=$(BACKEND)/merged.gds \
	  -rd tech=$(KIT)/sg13g2.lyt -rd layer_map=$(KIT)/sg13g2.map \
	  -rd lefs=$(call join_paths,$(GDS_LEFS)) -rd cells=$(call join_paths,$(GDS_CELLS)) \
	  > $(BACKEND)/gds.log 2>&1 || { tail -20 $(BACKEND)/gds.log; exit 1; }
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(BACKEND)/merged.gds \
	  -rd output=$(BACKEND)/sealed.gds -rd width=$(word 1,$(die_size)) \
	  -rd height=$(word 2,$(die_size)) >> $(BACKEND)/gds.log 2>&1 \
	  || { tail -20 $(BACKEND)/gds.log; exit 1; }
	klayout -zz -r flow/fill.py -rd input=$(BACKEND)/sealed.gds -rd output=$(BACKEND)/filled.gds \
	  -rd keepout=$(keepout) >> $(BACKEND)/gds.log 2>&1 || { tail -20 $(BACKEND)/gds.log; exit 1; }
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ -rd no_metal \
	  $(BACKEND)/filled.gds >> $(BACKEND)/gds.log 2>&1 || { tail -20 $(BACKEND)/gds.log; exit 1; }
	@grep '^gds:\|^fill:' $(BACKEND)/gds.log

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

# Drawn from the sealed GDS before metal fill, which would hide the cells
layout-picture: doc/layout.png
doc/layout.png: $(FINAL).gds flow/picture.py
	klayout -zz -r flow/picture.py -rd input=$(BACKEND)/sealed.gds -rd output=$@ -rd width=900 \
	  -rd layers=$(KIT)/sg13g2.lyp

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off run on the integration package, which is built first,
# then the project's own checks on the package's netlist and parasitics;
# both always run, and the target fails if either does. The run renews
# runs/signoff.csv. Last, the package's checksums are held to the files
# that the run read.
FINAL_CHECKS = CHECK_NETLIST=$(PACKAGE).v GATING_NETLIST=$(PACKAGE).v \
               CLOCK_DB=$(FINAL).odb CLOCK_SPEF=$(PACKAGE)_%.spef \
               POWER_DB=$(FINAL).odb POWER_SPEF=$(PACKAGE)_typ_1p20V_25C.spef POWER_PROPAGATED=1 \
               UTILIZATION_DB=$(BUILD)/floorplan.odb \
               PATTERN_DIR=$(HANDOFF_WORK)/atpg PATTERN_NETLIST=$(PACKAGE).v

signoff: handoff
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --record --out $(BACKEND)/signoff \
	  > $(BACKEND)/signoff.log 2>&1 || status=1; \
	tail -1 $(BACKEND)/signoff.log; \
	$(MAKE) -k checks checks-fail $(FINAL_CHECKS) || status=1; \
	$(MAKE) handoff-verify || status=1; \
	exit $$status
