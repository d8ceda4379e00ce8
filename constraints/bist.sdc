# ------------------------------------------------------------------------------
# bist.sdc    Memory BIST mode constraints
# ------------------------------------------------------------------------------

# Memory BIST runs on the functional clocks with test_mode low, started over
# SPI, so this mode takes every functional constraint.
source [file join [file dirname [info script]] func.sdc]
