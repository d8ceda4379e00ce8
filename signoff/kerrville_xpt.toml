# ------------------------------------------------------------------------------
# kerrville_xpt.toml    Sign-off configuration of the Kerrville-XPT chip
# ------------------------------------------------------------------------------

include = "signoff/kerrville_xpt.limits.toml"
name    = "kerrville_xpt"
design  = "design.json"

# The integration package's own files (make handoff), so that sign-off
# judges what is handed over
[files]
synth = "build/handoff/kerrville_xpt.synth.v"
def   = "build/handoff/kerrville_xpt.def"
gds   = "build/handoff/kerrville_xpt.gds"

# The kit's extra DRC rules take over an hour on this die and run on one core;
# a release of a chip this size leaves them out, so every run does the same
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

# The pad ring adds the I/O cells and their bond pads to the kit's core views
[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit's corners, each with the pad library at the same core supply
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_registers.*", "u_core.u_spi_slave.*"]
modes  = ["func", "bist"]
reason = "spi_sclk runs only in a transaction and rst_n is released while spi_cs_n is high, so the SPI domain takes rst_n directly, without a synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous assert, released through the core and link reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers; the tester holds rst_n high while it shifts and captures, and releases it only with scan_clk stopped"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "set by the tester before a mode starts and held through it, with case analysis in every mode"

# ------------------------------------------------------------------------------
# Crossings between core_clk, link_in_clk and spi_sclk
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_registers.request_toggle",
          "u_core.u_core_registers.acknowledge_toggle",
          "u_core.u_core_sequencer.core_ready",
          "u_core.u_link_reset_sync.stage2",
          "u_core.u_link_datapath.timer.slot_toggle",
          "u_core.u_link_datapath.timer.marker_toggle",
          "u_core.u_link_datapath.power.gen_timer[*].ready",
          "u_core.u_link_datapath.power.group_on",
          "u_core.u_link_datapath.reader.staging_toggle",
          "u_core.u_link_datapath.reader.staged_valid",
          "u_core.u_link_datapath.bist_hold_register"]
reason = "request and acknowledge toggles of the SPI register access, core and link ready levels, slot and marker toggles, group on and ready levels, staging toggle and valid flags, and BIST hold, each through sync_2ff"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_spi_registers.core_reset", "u_core.u_spi_registers.link_reset"]
reason = "RESET_CONTROL bits, ANDed with rst_n into the core and link reset synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_registers.request_write",
          "u_core.u_spi_registers.request_address",
          "u_core.u_spi_registers.request_data"]
reason = "request held in the SPI domain until the next request, and taken by the core after u_request_sync sees the request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_core_registers.response_answered", "u_core.u_core_registers.response_data"]
reason = "answer held in the core until the next request, and loaded by the SPI slave after u_spi_registers.u_sync sees the acknowledge toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_link_datapath.timer.slot_index",
          "u_core.u_link_datapath.timer.slot_parity",
          "u_core.u_link_datapath.timer.slot_first_frame",
          "u_core.u_link_datapath.gen_receive[*].receiver.word"]
reason = "slot number held from one slot tick to the next, at least 22 link cycles even after a link_in_fs at another position, and taken two core cycles after the synchronized toggle; received words loaded eight link cycles after a tick and captured in core cycles 26 to 29 of its period, before the next load; a link reset clears none of them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_link_datapath.reader.gen_staging[*].word"]
reason = "staged output words held until the next staging toggle, and loaded by the link after timer.staging_sync and request_sync"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "sg13g2_slgcp_1/SCE" = 0 }
stage  = "layout"
reason = "scan flops and chains are added after the floorplan and stitched after global placement. Functional mode has scan_en low, and the test enable (SCE) of every clock gate is then low too: it comes from scan_en through the input pad pad_s_11, or from a tie cell in the SRAM wrappers that the scan flow joins to scan_en"

# ------------------------------------------------------------------------------
# Board loads on the pads
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["pad_e_*/pad", "pad_n_15/pad", "pad_n_16/pad", "pad_n_17/pad", "pad_n_18/pad", "pad_n_20/pad"]
reason = "the 10 pF link loads and the 5 pF SPI and irq loads exceed the output pads' own 2.1 pF limit, while their delay tables reach 15 pF"

# ------------------------------------------------------------------------------
# Process monitor pads
# ------------------------------------------------------------------------------

[[timing.analog_port]]
name   = ["pm_pad*"]
reason = "reserved analog pads beside the process monitor's keep-out: each port reaches only its analog pad's pad pin and bond pad, with nothing inside the chip, so it carries no timed signal"

# ------------------------------------------------------------------------------
# Simulation and power
# ------------------------------------------------------------------------------

# The analog pad's Liberty gives its pad pin its own value as function, which
# becomes a wire driven by itself in the netlist simulation. It has no digital
# function, so an empty module stands in for it.
[sim]
models = ["tools/analog_pad.v"]

# A second bench plants a stuck-at cell in the model of one SRAM of each kind
# while BIST owns it, and expects BIST to fail exactly those three macros. It
# binds into the kit's SRAM models, which the main bench may not reach, so it
# stands apart; it counts for coverage and mutants, but not at a release.
[[extra_bench]]
top       = "kerrville_xpt_tb"
files     = ["tb/kerrville_xpt_tb.sv", "tests/cases/bist_fault.sv"]
plusargs  = ["+test=bist_fault +bist_fault"]
timescale = "1ns/1ps"

[power]
workload = "test=full_load"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# The scan flow puts a lockup latch where a chain passes from one clock
# domain to the next; the latch is transparent only in shift mode
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments of different clock domains"

# ------------------------------------------------------------------------------
# Integration views
# ------------------------------------------------------------------------------

# The committed abstract, timing models, mode constraints and pinout must
# equal the ones that make handoff builds from this layout
[[rebuilt]]
committed = "handoff/kerrville_xpt.lef"
built     = "build/handoff/kerrville_xpt.lef"

[[rebuilt]]
committed = "handoff/kerrville_xpt_*.lib"
built     = "build/handoff/kerrville_xpt_*.lib"

[[rebuilt]]
committed = "handoff/kerrville_xpt.*.sdc"
built     = "build/handoff/kerrville_xpt.*.sdc"

[[rebuilt]]
committed = "handoff/kerrville_xpt.pinout.csv"
built     = "build/handoff/kerrville_xpt.pinout.csv"
