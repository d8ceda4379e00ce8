# ------------------------------------------------------------------------------
# kerrville_xpt.limits.toml    Specification limits for the Kerrville-XPT chip
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Synthesised cells may reach 1.5 times this setting. The first synthesis at
# the smallest accepted queue depth gave about 50,300 logic cells.
cells = 64000

[limits]
# 2% per rail at 1.25 times full-load power; static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Core clock, 115 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "bist"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.261]

# Link clock, 98.304 MHz, in and forwarded out
[[timing.clock]]
name           = ["link_in_clk", "link_out_clk"]
modes          = ["func", "bist"]
period_ns      = 10.172
uncertainty_ns = [0.05, 0.306]

# SPI clock, 25 MHz
[[timing.clock]]
name           = ["spi_sclk"]
modes          = ["func", "bist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift clock, 25 MHz
[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan capture clock, 25 MHz, the same test clock through every domain's mux.
# Optional: it binds once the configuration has a capture mode.
[[timing.clock]]
name           = ["scan_clk"]
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]
optional       = true

# Any other clock
[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.306]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Link inputs and the vertical-interval marker, against the incoming link clock
[[timing.port]]
name     = ["link_in_data*", "link_in_fs", "field_marker"]
modes    = ["func", "bist"]
input_ns = [1.0, 4.6]

# Link outputs, against the forwarded link clock
[[timing.port]]
name      = ["link_out_data*", "link_out_fs"]
modes     = ["func", "bist"]
output_ns = [0.0, 4.1]

# SPI, against its own clock
[[timing.port]]
name      = ["spi_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Interrupt, against the core clock as the registers see it; timed from the
# pin, the pad delay alone leaves no room for any clock tree
[[timing.port]]
name      = ["irq"]
modes     = ["func", "bist"]
output_ns = [0.0, 4.0]
against   = "mean"

# Scan shift through the link pins, against the scan clock
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [1.0, 10.0]
output_ns = [0.0, 10.0]

# Scan capture: the tester's inputs and strobes, as in shift. Optional, as
# above.
[[timing.port]]
name      = ["*"]
modes     = ["capture"]
input_ns  = [1.0, 10.0]
output_ns = [0.0, 10.0]
optional  = true

# Board loads: the link outputs drive 10 pF; SPI and the interrupt each
# drive one device on a short trace, within the bidirectional pads' tables
[[timing.port]]
name    = ["link_out_*"]
load_ff = 10000

[[timing.port]]
name    = ["spi_*", "irq"]
load_ff = 5000

# ------------------------------------------------------------------------------
# Throughput, from the testbench's FIGURE lines
# ------------------------------------------------------------------------------

# Take placed without repack, core cycles from leaving the queue
[[goal]]
figure = "bench_max_place_cycles"
max    = 24

# Take placed with up to four moves
[[goal]]
figure = "bench_max_repack_cycles"
max    = 128

# 32 queued takes placed within one video field, 16.683 ms at 115 MHz
[[goal]]
figure = "bench_max_salvo_cycles"
max    = 1918583

# Every channel leaves exactly one frame after it arrives
[[goal]]
figure = "bench_min_latency_frames"
min    = 1

[[goal]]
figure = "bench_max_latency_frames"
max    = 1

# ------------------------------------------------------------------------------
# Outline, from 53% starting core utilization at RTL freeze
# ------------------------------------------------------------------------------

# Die 2,710 um square with seal ring and pad ring
[[goal]]
figure = "die_area_um2"
max    = 7344100
