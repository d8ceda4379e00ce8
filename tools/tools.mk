# ------------------------------------------------------------------------------
# tools.mk    Commands for synthesis, layout, simulation and equivalence
# ------------------------------------------------------------------------------

THREADS     ?= 6

SYNTHESIS   := gatesyn tools/synth.tcl
LAYOUT      := laypnr -threads $(THREADS) -no_splash -exit
SIMULATOR   := poppy
EQUIVALENCE := eqcheck --config

# The synthesis script may read the sign-off SDC helpers from this folder.
SDC_HELPERS := /opt/signoff
