# ------------------------------------------------------------------------------
# simulation.mk    Simulator and layout commands for the project's checks
# ------------------------------------------------------------------------------

CHECK_THREADS ?= 3

# Four-state, zero-delay run of file list $(1) with top module $(2); plusargs
# follow on the same line. The kit's specify blocks are left out.
check_simulation = poppy sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# A database script of the checks, with the threads pinned
check_layout = laypnr -threads $(CHECK_THREADS) -no_splash -exit

# Switching activity of the nets under scope $(2), written to $(1) from time
# $(3) in picoseconds to the end of the run
check_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
