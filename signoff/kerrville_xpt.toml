# ------------------------------------------------------------------------------
# kerrville_xpt.toml    Sign-off configuration of the Kerrville-XPT chip
# ------------------------------------------------------------------------------

include = "signoff/kerrville_xpt.limits.toml"
name    = "kerrville_xpt"
design  = "design.json"

[files]
synth = "build/flow/kerrville_xpt.synth.v"
def   = "build/flow/kerrville_xpt.final.def"
gds   = "build/flow/kerrville_xpt.final.gds"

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
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous assert; released through the core and link reset synchronizers, and into the SPI domain while spi_cs_n holds it idle"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers; the tester holds rst_n high while it shifts"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "set by the tester before a mode starts and held through it; case analysis in every mode"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "scan flops and chains are added after the floorplan and stitched after global placement; functional mode has scan_en low"

# ------------------------------------------------------------------------------
# Board loads on the pads
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["pad_e_*/pad", "pad_n_15/pad", "pad_n_16/pad", "pad_n_17/pad", "pad_n_18/pad", "pad_n_20/pad"]
reason = "the 10 pF link and SPI loads and the 5 pF irq load exceed the output pads' own 2.1 pF limit; their delay tables reach 15 pF"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=full_load"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
