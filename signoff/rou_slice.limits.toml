# Ganderet-ROU slice partition (rou_slice): limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the estimate of 26,000 cells

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "die_area_um2"        # outline frozen at RTL freeze: 103.68 x 120.96 um
max = 12541.2
