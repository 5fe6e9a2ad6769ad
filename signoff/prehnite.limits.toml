# Prehnite-RAW limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                       # twice the planned 32,000 cells

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 3                     # each core rail, fed from the pads

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695                   # 115 MHz
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["rw_clk*"]                  # rw_clk_div and the forwarded rw_clk
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name = ["trk_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.50]

# Scan shift and capture at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# Functional ports
[[timing.port]]
name = ["trk_data*", "trk_sof", "trk_valid"]
modes = ["func"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = ["rw_data*", "rw_valid", "rw_overflow"]
modes = ["func"]
output_ns = [-2.0, 7.5]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 25.0]

# Tester budgets in shift and capture
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [1.0, 10.0]
output_ns = [-2.0, 10.0]

# Board load on every output
[[timing.port]]
name = ["*"]
load_ff = 10000.0

# Throughput
[[goal]]
figure = "bench_track_mbytes_per_s"
min = 100.0

[[goal]]
figure = "audit_lane_cycles"        # 1.25 x 15,360 core cycles over the lanes
value = "bench_audit_cycles * bench_lanes"
max = 19200

# Outline at RTL freeze: a square core of 2,030 um at 52% utilization (standard cells without
# fill, tap and decap, plus the ten SRAMs, over the whole core), inside the 64-pad ring
[[goal]]
figure = "die_area_um2"             # 2,816 um square die
max = 7929856
