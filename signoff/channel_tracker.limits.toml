# channel tracker: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # a ceiling, twice the planned 31,000

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# corners: slow for setup, fast for hold as well
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.142                  # 140 MHz core clock

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz APB clock

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 50.0                   # 20 MHz scan shift

[[timing.clock]]
name = ["clk"]
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["pclk"]
uncertainty_ns = [0.05, 0.6]

# port budgets, functional mode
[[timing.port]]
name = ["bin_*"]                   # the FFT front end abuts
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["llr_*"]                   # the decoder is farther
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads, every mode
[[timing.port]]
name = ["llr_*"]
load_ff = 25.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput and update latency, from the bench
[[goal]]
figure = "bench_symbol_cycles"     # FIGURE symbol_cycles: cycles per four-context symbol, sustained
max = 1120

[[goal]]
figure = "bench_update_latency"    # FIGURE update_latency: one context, no contention
max = 420

# outline: a 1.4:1 rectangle at 56% utilization (standard cells and macros
# over the core), from the routed cell area of the first full pass; the die is
# 2,024.16 x 1,455.30 um
[[goal]]
figure = "die_area_um2"
max = 2946000
