# ffe_top: the equalizer top level, with sixteen ffe_tile blocks and nine SRAMs
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the planned 16,000 cells of the top's own logic

[timing]

# Clocks by mode. ctrl_clk is clk divided by two upstream and in phase with it.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]                   # scan shift at 200 MHz on both clock pins
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ctrl_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

# Port budgets by interface, functional mode
[[timing.port]]                    # samples from the abutting deserializer, on clk
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]                    # decisions to the FEC decoder a block away, on clk
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]                    # AXI4-Lite, on ctrl_clk
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0                  # top share of the 3% per rail; each tile holds 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0   # each FIFO SRAM macro

[[goal]]                           # 24 decisions every cycle, without stalls
figure = "bench_symbols_per_cycle"
min = 24.0

[[goal]]                           # sample port to decision port, cursor cluster
figure = "bench_cursor_latency_cycles"
max = 14

[[goal]]                           # 3:1 outline around the tile array with channels of at most 12 um (860.2 x 286.7 um)
figure = "die_area_um2"
max = 250000
