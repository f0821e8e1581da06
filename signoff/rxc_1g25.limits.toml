kind = "block"
kit = "asap7"
cells = 100000                        # twice the 50,000 estimate

[limits]
ir_drop_pct = 3                       # static drop per supply net

[routing]
top_layer = "M7"                      # signals on M1 to M7

# SRAM power at 1.25 GHz: the 1.125 GHz figures (3.5, 3.0 and 1.2 mW)
# scaled by the clock ratio 1.25 / 1.125 and rounded up, since an SRAM's
# power is taken as proportional to its clock.
[power]
macro_mw.fakeram7_64x256 = 3.89       # rule SRAMs, per instance
macro_mw.fakeram_256x128 = 3.34       # buffer banks and descriptor rings
macro_mw.fakeram7_256x32 = 1.34       # cell chains and free list

[timing]
max_delay_ns = 4.0                    # longest crossing bound, the PTP time

# CLOCKS, FUNCTIONAL MODE, 1.25 GHz GRADE
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.096]

[[timing.clock]]
name = ["rx10_clk"]
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.010, 0.192]

[[timing.clock]]
name = ["rxq_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.24]

[[timing.clock]]
name = ["ptp_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.12]

# CLOCKS, SCAN SHIFT (one scan clock at all five roots)
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.30]

# PORT BUDGETS, FUNCTIONAL MODE
# The same times outside the block as at 1.125 GHz.
[[timing.port]]
name = ["rx10_rxd", "rx10_rxc"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["rxq_rxd", "rxq_rxdv", "rxq_rxer"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# DRIVERS AND LOADS, EVERY PORT AND MODE
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT, SUSTAINED MINIMUM FRAMES ON ALL FIVE PORTS
[[goal]]
figure = "bench_offered_mpps"
min = 20.8

[[goal]]
figure = "bench_classified_mpps"
min = 20.8

[[goal]]
figure = "bench_key_backlog_max"
max = 5

[[goal]]
figure = "bench_decision_latency_max"
max = 76

# OUTLINE
# Release 1.0's outline, kept so that the grade replaces release 1.3 in
# the chip: core 307.80 x 205.20 um, die 312.12 x 209.52 um (65,395 um2).
[[goal]]
figure = "die_area_um2"
min = 64700
max = 65400

# SIZE
# The setting above lets the size check pass up to 1.5 times it, so the
# ceiling of twice the estimate is held as a goal.
[[goal]]
figure = "synth_cells"
max = 100000
