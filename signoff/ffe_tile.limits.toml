# ffe_tile: the tap-group tile, hardened once and placed sixteen times
kind = "block"
kit = "asap7"
cells = 54000                      # ceiling: twice the planned 27,000 cells of one tile

[timing]

[[timing.clock]]                   # core clock, 1.125 GHz at SS 0.63 V 100 C
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]                   # scan shift at 200 MHz
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[limits]
ir_drop_pct = 1.0                  # tile share of the 3% per rail; the top holds 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]                           # 2:1 outline at 58% starting utilization of the frozen tile (102.6 x 51.3 um)
figure = "die_area_um2"
max = 5300
