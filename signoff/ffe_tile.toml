# ============================================================================
# ffe_tile.toml
# Sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/ffe_tile.limits.toml"
design  = "designs/ffe_tile.json"

[files]
synth = "build/ffe_tile/1_synth.v"
odb   = "build/ffe_tile/6_final.odb"
gds   = "build/ffe_tile/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/ffe_tile/ffe_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ffe_tile/ffe_tile.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------

# The clock pin is fed by a leaf buffer of the top's tree
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_L"

# Cluster row, error signs, configuration, reset and scan enable, launched at
# the column foot and carried up the channel to the fourth tile
[[timing.port]]
name     = "row_*"
modes    = ["func"]
input_ns = [0.0, 0.300]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name     = "err_*"
modes    = ["func"]
input_ns = [0.0, 0.300]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name     = "cfg_*"
modes    = ["func"]
input_ns = [0.0, 0.300]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.300]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name     = "scan_en"
modes    = ["func"]
input_ns = [0.0, 0.300]
driver   = "BUFx4_ASAP7_75t_L"

# Running sum and scan chain from the tile before, a channel or a band away
[[timing.port]]
name     = "sum_in_data*"
modes    = ["func"]
input_ns = [0.0, 0.300]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.300]
driver   = "BUFx4_ASAP7_75t_L"

# Running sum and scan chain to the tile after, tap readback to the search
# and readback registers of the top
[[timing.port]]
name      = "sum_out_data*"
modes     = ["func"]
output_ns = [0.0, 0.714]
load_ff   = 5.0

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.714]
load_ff   = 5.0

[[timing.port]]
name      = "tap_data*"
modes     = ["func"]
output_ns = [0.0, 0.714]
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Port budgets, shift mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.000]
output_ns = [0.0, 3.000]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The tile is tested in the top's bench, which holds the FIFO macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.v"]
