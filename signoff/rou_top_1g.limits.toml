# Ganderet-ROU top level, 1.0 GHz speed grade (rou_top_1g): limits from the specification
# Same top, outline, pin plan and layers as the 900 MHz grade (rou_top); core_clk at 1.0 GHz.
# Port budgets keep the 900 MHz grade's share of the period.
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the estimate of 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop, at 1.0 GHz

[timing]
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0                # 1.0 GHz speed grade
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

# Port budgets in func, by interface (the 900 MHz grade's share of the period)
[[timing.port]]
name = ["cmp*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["disp*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rel*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cfg*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and test ports in func
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The bench counts events per core_clk cycle in units of 900 per cycle (its FIGURE lines),
# so 900 is one per cycle: 1,000 Mpkt/s at this grade.
[[goal]]
figure = "bench_release_mpps"      # FIGURE release_mpps of the sustained workload
min = 900

[[goal]]
figure = "bench_completion_mpps"   # FIGURE completion_mpps: the least slice's rate
min = 900

[[goal]]
figure = "die_area_um2"            # the 900 MHz grade's frozen outline: 283.424 x 284.040 um
max = 80503.8
