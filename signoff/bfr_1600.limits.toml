# Reedbed-BFR beamforming feedback resolver, 1.6 GHz speed grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 160000                       # ceiling: twice the planned 80,000 placed cells

[limits]
ir_drop_pct = 3.0                    # static drop per rail

[routing]
top_layer = "M7"                     # signals on M1 to M7

[power]
macro_mw.fakeram_256x64 = 2.21       # per report buffer at full clock: 2.0 mW at 1.45 GHz, scaled to 1.6 GHz
macro_mw.fakeram_256x128 = 3.87      # per precoder map at full clock: 3.5 mW at 1.45 GHz, scaled to 1.6 GHz

[timing]
max_delay_ns = 0.625                 # crossings and asynchronous inputs: one core period

# Clocks: functional mode first, then scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Port budgets by interface, functional mode: the same delays outside the block as at 1.45 GHz
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["pcd_*"]
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every port in scan shift, against the tester's 100 MHz strobe
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: clk_core cycles per tone per lane in the sustained workload
[[goal]]
figure = "lane_cycles_per_tone"
value = "bench_report_cycles * bench_lanes / 64"
max = 34.0

# Leakage at the typical corner, recorded for the signed-off database
[[goal]]
figure = "leakage_power_mw"

# The outline of releases 1.0 and 1.1: 319.14 x 157.68 um
[[goal]]
figure = "die_area_um2"
max = 50322.0
