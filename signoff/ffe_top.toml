# ============================================================================
# ffe_top.toml
# Sign-off configuration of the equalizer top level
# ============================================================================

include = "signoff/ffe_top.limits.toml"
design  = "designs/ffe_top.json"

# ctrl_clk is clk divided by two upstream, in phase, and timed with it
related_clocks = [["clk", "ctrl_clk"]]

[vars]
tile_views = "build/ffe_tile/views"

[files]
synth = "build/ffe_top/1_synth.v"
odb   = "build/ffe_top/6_final.odb"
gds   = "build/ffe_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/ffe_top/ffe_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ffe_top/ffe_top.sdc"]

# ----------------------------------------------------------------------------
# Clock, reset and scan enable pins
# ----------------------------------------------------------------------------

[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "ctrl_clk"
driver = "BUFx4_ASAP7_75t_L"

# Asynchronous, bounded by set_max_delay to their synchronizers
[[timing.port]]
name   = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "ctrl_rst_n"
driver = "BUFx4_ASAP7_75t_L"

# Held by case analysis in both modes
[[timing.port]]
name   = "scan_en"
driver = "BUFx4_ASAP7_75t_L"

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------

# Scan pins carry nothing in functional mode and keep most of the cycle
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.100]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.100]
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Port budgets, shift mode
# ----------------------------------------------------------------------------

# The functional budgets do not bind in shift, where every port is given
# a fifth of the 5 ns period each way.
[[timing.port]]
name     = "smp_*"
modes    = ["shift"]
input_ns = [0.0, 1.000]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 4.0

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
output_ns = [0.0, 1.000]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 1.000]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 1.000]
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The asynchronously asserted synchronizers, which gate only the handshake
# outputs, take the raw reset on their reset pins.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ctrl_rst_n"]
to     = ["u_core_reset_sync*gate_first*", "u_ctrl_reset_sync*gate_first*"]
modes  = ["func"]
reason = "reset asserted asynchronously and released through two flip-flops, for the handshake gates"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each to the two synchronizers of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["shift"]
reason = "resets are held inactive while the chains shift"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# OKAY (00) and SLVERR (10) are the only responses, so bit 0 stays low
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, both with bit 0 low"

# Registers are word-addressed and at most 16 bits wide
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
          "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits 1:0 are ignored and no register is wider than 16 bits"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit ships only a typical view and a model with other ports
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/fakeregfile_64x64.v"]

[[macro]]
name   = "ffe_tile"
lef    = "$tile_views/ffe_tile.lef"
gds    = "build/ffe_tile/6_final.gds"
lib    = { slow = "$tile_views/ffe_tile_slow.lib", typical = "$tile_views/ffe_tile_typical.lib", fast = "$tile_views/ffe_tile_fast.lib" }
report = "build/signoff/ffe_tile/report.json"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after synthesis, and chains 16 and 17 are stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bumps of each rail lie 48 um apart in x and 50 um in y, with VSS offset from
# VDD. Each bump feeds three points along the M9 strap under its pad.
[power]
mode = "func"
sources.VDD = [
    ["M9", 23.16, 19.0], ["M9", 23.16, 25.0], ["M9", 23.16, 31.0], ["M9", 23.16, 69.0],
    ["M9", 23.16, 75.0], ["M9", 23.16, 81.0], ["M9", 23.16, 119.0], ["M9", 23.16, 125.0],
    ["M9", 23.16, 131.0], ["M9", 23.16, 169.0], ["M9", 23.16, 175.0], ["M9", 23.16, 181.0],
    ["M9", 23.16, 219.0], ["M9", 23.16, 225.0], ["M9", 23.16, 231.0], ["M9", 23.16, 269.0],
    ["M9", 23.16, 275.0], ["M9", 23.16, 281.0], ["M9", 71.16, 19.0], ["M9", 71.16, 25.0],
    ["M9", 71.16, 31.0], ["M9", 71.16, 69.0], ["M9", 71.16, 75.0], ["M9", 71.16, 81.0],
    ["M9", 71.16, 119.0], ["M9", 71.16, 125.0], ["M9", 71.16, 131.0], ["M9", 71.16, 169.0],
    ["M9", 71.16, 175.0], ["M9", 71.16, 181.0], ["M9", 71.16, 219.0], ["M9", 71.16, 225.0],
    ["M9", 71.16, 231.0], ["M9", 71.16, 269.0], ["M9", 71.16, 275.0], ["M9", 71.16, 281.0],
    ["M9", 119.16, 19.0], ["M9", 119.16, 25.0], ["M9", 119.16, 31.0], ["M9", 119.16, 69.0],
    ["M9", 119.16, 75.0], ["M9", 119.16, 81.0], ["M9", 119.16, 119.0], ["M9", 119.16, 125.0],
    ["M9", 119.16, 131.0], ["M9", 119.16, 169.0], ["M9", 119.16, 175.0], ["M9", 119.16, 181.0],
    ["M9", 119.16, 219.0], ["M9", 119.16, 225.0], ["M9", 119.16, 231.0], ["M9", 119.16, 269.0],
    ["M9", 119.16, 275.0], ["M9", 119.16, 281.0], ["M9", 167.16, 19.0], ["M9", 167.16, 25.0],
    ["M9", 167.16, 31.0], ["M9", 167.16, 69.0], ["M9", 167.16, 75.0], ["M9", 167.16, 81.0],
    ["M9", 167.16, 119.0], ["M9", 167.16, 125.0], ["M9", 167.16, 131.0], ["M9", 167.16, 169.0],
    ["M9", 167.16, 175.0], ["M9", 167.16, 181.0], ["M9", 167.16, 219.0], ["M9", 167.16, 225.0],
    ["M9", 167.16, 231.0], ["M9", 167.16, 269.0], ["M9", 167.16, 275.0], ["M9", 167.16, 281.0],
    ["M9", 215.16, 19.0], ["M9", 215.16, 25.0], ["M9", 215.16, 31.0], ["M9", 215.16, 69.0],
    ["M9", 215.16, 75.0], ["M9", 215.16, 81.0], ["M9", 215.16, 119.0], ["M9", 215.16, 125.0],
    ["M9", 215.16, 131.0], ["M9", 215.16, 169.0], ["M9", 215.16, 175.0], ["M9", 215.16, 181.0],
    ["M9", 215.16, 219.0], ["M9", 215.16, 225.0], ["M9", 215.16, 231.0], ["M9", 215.16, 269.0],
    ["M9", 215.16, 275.0], ["M9", 215.16, 281.0], ["M9", 263.16, 19.0], ["M9", 263.16, 25.0],
    ["M9", 263.16, 31.0], ["M9", 263.16, 69.0], ["M9", 263.16, 75.0], ["M9", 263.16, 81.0],
    ["M9", 263.16, 119.0], ["M9", 263.16, 125.0], ["M9", 263.16, 131.0], ["M9", 263.16, 169.0],
    ["M9", 263.16, 175.0], ["M9", 263.16, 181.0], ["M9", 263.16, 219.0], ["M9", 263.16, 225.0],
    ["M9", 263.16, 231.0], ["M9", 263.16, 269.0], ["M9", 263.16, 275.0], ["M9", 263.16, 281.0],
    ["M9", 311.16, 19.0], ["M9", 311.16, 25.0], ["M9", 311.16, 31.0], ["M9", 311.16, 69.0],
    ["M9", 311.16, 75.0], ["M9", 311.16, 81.0], ["M9", 311.16, 119.0], ["M9", 311.16, 125.0],
    ["M9", 311.16, 131.0], ["M9", 311.16, 169.0], ["M9", 311.16, 175.0], ["M9", 311.16, 181.0],
    ["M9", 311.16, 219.0], ["M9", 311.16, 225.0], ["M9", 311.16, 231.0], ["M9", 311.16, 269.0],
    ["M9", 311.16, 275.0], ["M9", 311.16, 281.0], ["M9", 359.16, 19.0], ["M9", 359.16, 25.0],
    ["M9", 359.16, 31.0], ["M9", 359.16, 69.0], ["M9", 359.16, 75.0], ["M9", 359.16, 81.0],
    ["M9", 359.16, 119.0], ["M9", 359.16, 125.0], ["M9", 359.16, 131.0], ["M9", 359.16, 169.0],
    ["M9", 359.16, 175.0], ["M9", 359.16, 181.0], ["M9", 359.16, 219.0], ["M9", 359.16, 225.0],
    ["M9", 359.16, 231.0], ["M9", 359.16, 269.0], ["M9", 359.16, 275.0], ["M9", 359.16, 281.0],
    ["M9", 407.16, 19.0], ["M9", 407.16, 25.0], ["M9", 407.16, 31.0], ["M9", 407.16, 69.0],
    ["M9", 407.16, 75.0], ["M9", 407.16, 81.0], ["M9", 407.16, 119.0], ["M9", 407.16, 125.0],
    ["M9", 407.16, 131.0], ["M9", 407.16, 169.0], ["M9", 407.16, 175.0], ["M9", 407.16, 181.0],
    ["M9", 407.16, 219.0], ["M9", 407.16, 225.0], ["M9", 407.16, 231.0], ["M9", 407.16, 269.0],
    ["M9", 407.16, 275.0], ["M9", 407.16, 281.0], ["M9", 455.16, 19.0], ["M9", 455.16, 25.0],
    ["M9", 455.16, 31.0], ["M9", 455.16, 69.0], ["M9", 455.16, 75.0], ["M9", 455.16, 81.0],
    ["M9", 455.16, 119.0], ["M9", 455.16, 125.0], ["M9", 455.16, 131.0], ["M9", 455.16, 169.0],
    ["M9", 455.16, 175.0], ["M9", 455.16, 181.0], ["M9", 455.16, 219.0], ["M9", 455.16, 225.0],
    ["M9", 455.16, 231.0], ["M9", 455.16, 269.0], ["M9", 455.16, 275.0], ["M9", 455.16, 281.0],
    ["M9", 503.16, 19.0], ["M9", 503.16, 25.0], ["M9", 503.16, 31.0], ["M9", 503.16, 69.0],
    ["M9", 503.16, 75.0], ["M9", 503.16, 81.0], ["M9", 503.16, 119.0], ["M9", 503.16, 125.0],
    ["M9", 503.16, 131.0], ["M9", 503.16, 169.0], ["M9", 503.16, 175.0], ["M9", 503.16, 181.0],
    ["M9", 503.16, 219.0], ["M9", 503.16, 225.0], ["M9", 503.16, 231.0], ["M9", 503.16, 269.0],
    ["M9", 503.16, 275.0], ["M9", 503.16, 281.0], ["M9", 551.16, 19.0], ["M9", 551.16, 25.0],
    ["M9", 551.16, 31.0], ["M9", 551.16, 69.0], ["M9", 551.16, 75.0], ["M9", 551.16, 81.0],
    ["M9", 551.16, 119.0], ["M9", 551.16, 125.0], ["M9", 551.16, 131.0], ["M9", 551.16, 169.0],
    ["M9", 551.16, 175.0], ["M9", 551.16, 181.0], ["M9", 551.16, 219.0], ["M9", 551.16, 225.0],
    ["M9", 551.16, 231.0], ["M9", 551.16, 269.0], ["M9", 551.16, 275.0], ["M9", 551.16, 281.0],
    ["M9", 599.16, 19.0], ["M9", 599.16, 25.0], ["M9", 599.16, 31.0], ["M9", 599.16, 69.0],
    ["M9", 599.16, 75.0], ["M9", 599.16, 81.0], ["M9", 599.16, 119.0], ["M9", 599.16, 125.0],
    ["M9", 599.16, 131.0], ["M9", 599.16, 169.0], ["M9", 599.16, 175.0], ["M9", 599.16, 181.0],
    ["M9", 599.16, 219.0], ["M9", 599.16, 225.0], ["M9", 599.16, 231.0], ["M9", 599.16, 269.0],
    ["M9", 599.16, 275.0], ["M9", 599.16, 281.0], ["M9", 647.16, 19.0], ["M9", 647.16, 25.0],
    ["M9", 647.16, 31.0], ["M9", 647.16, 69.0], ["M9", 647.16, 75.0], ["M9", 647.16, 81.0],
    ["M9", 647.16, 119.0], ["M9", 647.16, 125.0], ["M9", 647.16, 131.0], ["M9", 647.16, 169.0],
    ["M9", 647.16, 175.0], ["M9", 647.16, 181.0], ["M9", 647.16, 219.0], ["M9", 647.16, 225.0],
    ["M9", 647.16, 231.0], ["M9", 647.16, 269.0], ["M9", 647.16, 275.0], ["M9", 647.16, 281.0],
    ["M9", 695.16, 19.0], ["M9", 695.16, 25.0], ["M9", 695.16, 31.0], ["M9", 695.16, 69.0],
    ["M9", 695.16, 75.0], ["M9", 695.16, 81.0], ["M9", 695.16, 119.0], ["M9", 695.16, 125.0],
    ["M9", 695.16, 131.0], ["M9", 695.16, 169.0], ["M9", 695.16, 175.0], ["M9", 695.16, 181.0],
    ["M9", 695.16, 219.0], ["M9", 695.16, 225.0], ["M9", 695.16, 231.0], ["M9", 695.16, 269.0],
    ["M9", 695.16, 275.0], ["M9", 695.16, 281.0], ["M9", 743.16, 19.0], ["M9", 743.16, 25.0],
    ["M9", 743.16, 31.0], ["M9", 743.16, 69.0], ["M9", 743.16, 75.0], ["M9", 743.16, 81.0],
    ["M9", 743.16, 119.0], ["M9", 743.16, 125.0], ["M9", 743.16, 131.0], ["M9", 743.16, 169.0],
    ["M9", 743.16, 175.0], ["M9", 743.16, 181.0], ["M9", 743.16, 219.0], ["M9", 743.16, 225.0],
    ["M9", 743.16, 231.0], ["M9", 743.16, 269.0], ["M9", 743.16, 275.0], ["M9", 743.16, 281.0],
    ["M9", 791.16, 19.0], ["M9", 791.16, 25.0], ["M9", 791.16, 31.0], ["M9", 791.16, 69.0],
    ["M9", 791.16, 75.0], ["M9", 791.16, 81.0], ["M9", 791.16, 119.0], ["M9", 791.16, 125.0],
    ["M9", 791.16, 131.0], ["M9", 791.16, 169.0], ["M9", 791.16, 175.0], ["M9", 791.16, 181.0],
    ["M9", 791.16, 219.0], ["M9", 791.16, 225.0], ["M9", 791.16, 231.0], ["M9", 791.16, 269.0],
    ["M9", 791.16, 275.0], ["M9", 791.16, 281.0], ["M9", 839.16, 19.0], ["M9", 839.16, 25.0],
    ["M9", 839.16, 31.0], ["M9", 839.16, 69.0], ["M9", 839.16, 75.0], ["M9", 839.16, 81.0],
    ["M9", 839.16, 119.0], ["M9", 839.16, 125.0], ["M9", 839.16, 131.0], ["M9", 839.16, 169.0],
    ["M9", 839.16, 175.0], ["M9", 839.16, 181.0], ["M9", 839.16, 219.0], ["M9", 839.16, 225.0],
    ["M9", 839.16, 231.0], ["M9", 839.16, 269.0], ["M9", 839.16, 275.0], ["M9", 839.16, 281.0],
]
sources.VSS = [
    ["M9", 53.16, 44.0], ["M9", 53.16, 50.0], ["M9", 53.16, 56.0], ["M9", 53.16, 94.0],
    ["M9", 53.16, 100.0], ["M9", 53.16, 106.0], ["M9", 53.16, 144.0], ["M9", 53.16, 150.0],
    ["M9", 53.16, 156.0], ["M9", 53.16, 194.0], ["M9", 53.16, 200.0], ["M9", 53.16, 206.0],
    ["M9", 53.16, 244.0], ["M9", 53.16, 250.0], ["M9", 53.16, 256.0], ["M9", 101.16, 44.0],
    ["M9", 101.16, 50.0], ["M9", 101.16, 56.0], ["M9", 101.16, 94.0], ["M9", 101.16, 100.0],
    ["M9", 101.16, 106.0], ["M9", 101.16, 144.0], ["M9", 101.16, 150.0], ["M9", 101.16, 156.0],
    ["M9", 101.16, 194.0], ["M9", 101.16, 200.0], ["M9", 101.16, 206.0], ["M9", 101.16, 244.0],
    ["M9", 101.16, 250.0], ["M9", 101.16, 256.0], ["M9", 149.16, 44.0], ["M9", 149.16, 50.0],
    ["M9", 149.16, 56.0], ["M9", 149.16, 94.0], ["M9", 149.16, 100.0], ["M9", 149.16, 106.0],
    ["M9", 149.16, 144.0], ["M9", 149.16, 150.0], ["M9", 149.16, 156.0], ["M9", 149.16, 194.0],
    ["M9", 149.16, 200.0], ["M9", 149.16, 206.0], ["M9", 149.16, 244.0], ["M9", 149.16, 250.0],
    ["M9", 149.16, 256.0], ["M9", 197.16, 44.0], ["M9", 197.16, 50.0], ["M9", 197.16, 56.0],
    ["M9", 197.16, 94.0], ["M9", 197.16, 100.0], ["M9", 197.16, 106.0], ["M9", 197.16, 144.0],
    ["M9", 197.16, 150.0], ["M9", 197.16, 156.0], ["M9", 197.16, 194.0], ["M9", 197.16, 200.0],
    ["M9", 197.16, 206.0], ["M9", 197.16, 244.0], ["M9", 197.16, 250.0], ["M9", 197.16, 256.0],
    ["M9", 245.16, 44.0], ["M9", 245.16, 50.0], ["M9", 245.16, 56.0], ["M9", 245.16, 94.0],
    ["M9", 245.16, 100.0], ["M9", 245.16, 106.0], ["M9", 245.16, 144.0], ["M9", 245.16, 150.0],
    ["M9", 245.16, 156.0], ["M9", 245.16, 194.0], ["M9", 245.16, 200.0], ["M9", 245.16, 206.0],
    ["M9", 245.16, 244.0], ["M9", 245.16, 250.0], ["M9", 245.16, 256.0], ["M9", 293.16, 44.0],
    ["M9", 293.16, 50.0], ["M9", 293.16, 56.0], ["M9", 293.16, 94.0], ["M9", 293.16, 100.0],
    ["M9", 293.16, 106.0], ["M9", 293.16, 144.0], ["M9", 293.16, 150.0], ["M9", 293.16, 156.0],
    ["M9", 293.16, 194.0], ["M9", 293.16, 200.0], ["M9", 293.16, 206.0], ["M9", 293.16, 244.0],
    ["M9", 293.16, 250.0], ["M9", 293.16, 256.0], ["M9", 341.16, 44.0], ["M9", 341.16, 50.0],
    ["M9", 341.16, 56.0], ["M9", 341.16, 94.0], ["M9", 341.16, 100.0], ["M9", 341.16, 106.0],
    ["M9", 341.16, 144.0], ["M9", 341.16, 150.0], ["M9", 341.16, 156.0], ["M9", 341.16, 194.0],
    ["M9", 341.16, 200.0], ["M9", 341.16, 206.0], ["M9", 341.16, 244.0], ["M9", 341.16, 250.0],
    ["M9", 341.16, 256.0], ["M9", 389.16, 44.0], ["M9", 389.16, 50.0], ["M9", 389.16, 56.0],
    ["M9", 389.16, 94.0], ["M9", 389.16, 100.0], ["M9", 389.16, 106.0], ["M9", 389.16, 144.0],
    ["M9", 389.16, 150.0], ["M9", 389.16, 156.0], ["M9", 389.16, 194.0], ["M9", 389.16, 200.0],
    ["M9", 389.16, 206.0], ["M9", 389.16, 244.0], ["M9", 389.16, 250.0], ["M9", 389.16, 256.0],
    ["M9", 437.16, 44.0], ["M9", 437.16, 50.0], ["M9", 437.16, 56.0], ["M9", 437.16, 94.0],
    ["M9", 437.16, 100.0], ["M9", 437.16, 106.0], ["M9", 437.16, 144.0], ["M9", 437.16, 150.0],
    ["M9", 437.16, 156.0], ["M9", 437.16, 194.0], ["M9", 437.16, 200.0], ["M9", 437.16, 206.0],
    ["M9", 437.16, 244.0], ["M9", 437.16, 250.0], ["M9", 437.16, 256.0], ["M9", 485.16, 44.0],
    ["M9", 485.16, 50.0], ["M9", 485.16, 56.0], ["M9", 485.16, 94.0], ["M9", 485.16, 100.0],
    ["M9", 485.16, 106.0], ["M9", 485.16, 144.0], ["M9", 485.16, 150.0], ["M9", 485.16, 156.0],
    ["M9", 485.16, 194.0], ["M9", 485.16, 200.0], ["M9", 485.16, 206.0], ["M9", 485.16, 244.0],
    ["M9", 485.16, 250.0], ["M9", 485.16, 256.0], ["M9", 533.16, 44.0], ["M9", 533.16, 50.0],
    ["M9", 533.16, 56.0], ["M9", 533.16, 94.0], ["M9", 533.16, 100.0], ["M9", 533.16, 106.0],
    ["M9", 533.16, 144.0], ["M9", 533.16, 150.0], ["M9", 533.16, 156.0], ["M9", 533.16, 194.0],
    ["M9", 533.16, 200.0], ["M9", 533.16, 206.0], ["M9", 533.16, 244.0], ["M9", 533.16, 250.0],
    ["M9", 533.16, 256.0], ["M9", 581.16, 44.0], ["M9", 581.16, 50.0], ["M9", 581.16, 56.0],
    ["M9", 581.16, 94.0], ["M9", 581.16, 100.0], ["M9", 581.16, 106.0], ["M9", 581.16, 144.0],
    ["M9", 581.16, 150.0], ["M9", 581.16, 156.0], ["M9", 581.16, 194.0], ["M9", 581.16, 200.0],
    ["M9", 581.16, 206.0], ["M9", 581.16, 244.0], ["M9", 581.16, 250.0], ["M9", 581.16, 256.0],
    ["M9", 629.16, 44.0], ["M9", 629.16, 50.0], ["M9", 629.16, 56.0], ["M9", 629.16, 94.0],
    ["M9", 629.16, 100.0], ["M9", 629.16, 106.0], ["M9", 629.16, 144.0], ["M9", 629.16, 150.0],
    ["M9", 629.16, 156.0], ["M9", 629.16, 194.0], ["M9", 629.16, 200.0], ["M9", 629.16, 206.0],
    ["M9", 629.16, 244.0], ["M9", 629.16, 250.0], ["M9", 629.16, 256.0], ["M9", 677.16, 44.0],
    ["M9", 677.16, 50.0], ["M9", 677.16, 56.0], ["M9", 677.16, 94.0], ["M9", 677.16, 100.0],
    ["M9", 677.16, 106.0], ["M9", 677.16, 144.0], ["M9", 677.16, 150.0], ["M9", 677.16, 156.0],
    ["M9", 677.16, 194.0], ["M9", 677.16, 200.0], ["M9", 677.16, 206.0], ["M9", 677.16, 244.0],
    ["M9", 677.16, 250.0], ["M9", 677.16, 256.0], ["M9", 725.16, 44.0], ["M9", 725.16, 50.0],
    ["M9", 725.16, 56.0], ["M9", 725.16, 94.0], ["M9", 725.16, 100.0], ["M9", 725.16, 106.0],
    ["M9", 725.16, 144.0], ["M9", 725.16, 150.0], ["M9", 725.16, 156.0], ["M9", 725.16, 194.0],
    ["M9", 725.16, 200.0], ["M9", 725.16, 206.0], ["M9", 725.16, 244.0], ["M9", 725.16, 250.0],
    ["M9", 725.16, 256.0], ["M9", 773.16, 44.0], ["M9", 773.16, 50.0], ["M9", 773.16, 56.0],
    ["M9", 773.16, 94.0], ["M9", 773.16, 100.0], ["M9", 773.16, 106.0], ["M9", 773.16, 144.0],
    ["M9", 773.16, 150.0], ["M9", 773.16, 156.0], ["M9", 773.16, 194.0], ["M9", 773.16, 200.0],
    ["M9", 773.16, 206.0], ["M9", 773.16, 244.0], ["M9", 773.16, 250.0], ["M9", 773.16, 256.0],
    ["M9", 821.16, 44.0], ["M9", 821.16, 50.0], ["M9", 821.16, 56.0], ["M9", 821.16, 94.0],
    ["M9", 821.16, 100.0], ["M9", 821.16, 106.0], ["M9", 821.16, 144.0], ["M9", 821.16, 150.0],
    ["M9", 821.16, 156.0], ["M9", 821.16, 194.0], ["M9", 821.16, 200.0], ["M9", 821.16, 206.0],
    ["M9", 821.16, 244.0], ["M9", 821.16, 250.0], ["M9", 821.16, 256.0],
]

# ----------------------------------------------------------------------------
# Project checks seen to fail
# ----------------------------------------------------------------------------

[[fault]]
patch   = "tests/faults/slicer_valid_no_reset.patch"
command = "scripts/reset_check.sh"
says    = "RESET CHECK FAIL"

[[fault]]
patch   = "tests/faults/error_repeater_late.patch"
command = "scripts/update_latency.sh"
says    = "UPDATE LATENCY FAIL"
