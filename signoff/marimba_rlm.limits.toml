kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Liberty gives a fakeram 3.16 mW when it is clocked every cycle, and the figure
# below brings a ring macro to the specification's 4.0 mW. The tap store and the
# FFT banks exceed their 1.5 and 1.2 mW from Liberty alone and get nothing added.
[power]
macro_mw.fakeram_256x128 = 0.85

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func", "shift"]
period_ns = 16.276
uncertainty_ns = [0.010, 0.490]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func", "shift"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# DFE, EAST EDGE
[[timing.port]]
name = ["smp_data*", "smp_valid"]
modes = ["func"]
input_ns = [0.0, 7.3]

[[timing.port]]
name = ["smp_rf_on"]
modes = ["func"]
output_ns = [0.0, 6.5]

# FABRIC, NORTH EDGE
[[timing.port]]
name = ["fab_in_data*", "fab_in_valid", "fab_out_ready"]
modes = ["func"]
input_ns = [0.0, 1.3]

[[timing.port]]
name = ["fab_out_data*", "fab_out_valid", "fab_in_ready"]
modes = ["func"]
output_ns = [0.0, 1.3]

# THROUGHPUT
[[goal]]
figure = "bench_lanes"
min = 12
max = 16

[[goal]]
figure = "lag_cycles_times_lanes"
value = "bench_lag_cycles * bench_lanes"
max = 1536

# OUTLINE
# Fixed at RTL freeze: a 1.5:1 core at 54% starting utilization of the frozen
# netlist (cells and macros over the core), with its ring, snapped to the site
# and the row pair.
[[goal]]
figure = "die_area_um2"
min = 34880
max = 34950

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.49
max = 1.51
