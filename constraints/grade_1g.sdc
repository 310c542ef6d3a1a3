# 1.0 GHz speed grade, read ahead of each level's functional constraints (times in ps)

# core_clk
set ::grade_core_period 1000

# Slice ports, the 900 MHz grade's share of the cycle outside the slice
set ::grade_slice_port 540

# Top ports, the 900 MHz grade's share of the cycle
set ::grade_completion_budget 500
set ::grade_dispatch_budget 400
set ::grade_release_budget 450
set ::grade_test_budget 400
