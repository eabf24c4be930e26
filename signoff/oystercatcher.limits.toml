# Oystercatcher-IPG chip: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# corners: setup at slow, hold also at fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# clocks, functional mode; setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.292]

[[timing.clock]]
name = ["rxa_clk", "rxb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["pix_clk", "vid_clk"]
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.405]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# clocks, scan capture at 25 MHz, every domain on core_clk
[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ports, functional mode
[[timing.port]]
name = ["rxa_data*", "rxa_valid", "rxa_start", "rxa_end", "rxb_data*", "rxb_valid", "rxb_start", "rxb_end"]
modes = ["func"]
input_ns = [1.0, 4.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "vid_data*"
modes = ["func"]
output_ns = [-1.5, 6.0]
against = "pin"
load_ff = 8000

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 45.0]
against = "pin"
load_ff = 8000

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 8000

# ports, scan shift: scan in on receive data pins, scan out on video data pins
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 8000

# ports, scan capture: the tester's timing, as in shift
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 8000

# outline at RTL freeze: 52% core utilization, height set by the west pad row
[[goal]]
figure = "die_area_um2"
max = 12324774

# throughput: window-to-line-buffer drain, words per 1000 core cycles
[[goal]]
figure = "bench_drain_words_per_kcycle"
min = 950
