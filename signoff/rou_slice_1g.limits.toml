# Ganderet-ROU slice partition, 1.0 GHz speed grade (rou_slice_1g): limits from the specification
# Same slice, outline and layers as the 900 MHz grade (rou_slice); core_clk at 1.0 GHz.
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the estimate of 26,000 cells

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop, at 1.0 GHz

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0                # 1.0 GHz speed grade
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz, as in the 900 MHz grade
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "die_area_um2"        # the 900 MHz grade's frozen outline: 103.68 x 120.96 um
max = 12541.2
