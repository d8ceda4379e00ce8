# ------------------------------------------------------------------------------
# tools.mk    Commands for synthesis, layout, simulation and equivalence
# ------------------------------------------------------------------------------

THREADS     ?= 8

SYNTHESIS   := gatesyn tools/synth.tcl
# The layout steps that use laypnr's own commands (flow/config.tcl sources them)
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT      := LAYOUT_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS) laypnr -threads $(THREADS) -no_splash -exit
SIMULATOR   := poppy
EQUIVALENCE := eqcheck --config

# Lines of the routing log that give the overflow and the router's markers
ROUTE_SUMMARY := GRT-9011|violations are left|Number of violations

# The synthesis script may read the sign-off command's SDC procedures here.
SDC_HELPERS := /opt/signoff

# Reference for the equivalence check: the RTL as word-level cells. Signal
# pads are plain wires on both sides (tools/pad_models.v), so that the held
# scan_en reaches the core; the other pads are black boxes, because the
# reference refuses the bidirectional pad's logic on its inout pin (UTIL-011).
# $(1): output file
PAD_BOXES  := sg13g2_IOPadInOut16mA sg13g2_IOPadAnalog \
              sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss
reference = gatesyn ref --top $(DESIGN_TOP) \
  $(foreach lib,$(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SYNTH_LIBS)),--lib $(lib)) \
  $(foreach setting,$(PARAMETERS),-G $(setting)) $(foreach pad,$(PAD_BOXES),--blackbox $(pad)) \
  --three-state --all-boxes --threads $(THREADS) -o $(1) $(RTL_FILES) tools/pad_models.v tools/pad_boxes.v
EQUIVALENCE_JOB := tools/equivalence.yaml
