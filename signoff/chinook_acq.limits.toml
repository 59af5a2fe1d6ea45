# Chinook-ACQ chip top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # ceiling: twice the chip level's own logic estimate (15,000, engines excluded)

[limits]
ir_drop_pct = 2.0              # top grid's share of the 3% per-rail budget; fit_engine holds 1.0

# Signal routing stays on Metal1 to Metal5. routing.top_layer is not set at this level, because
# it counts the chip's ports, which are the bond pads of the kit's I/O cells on TopMetal2; the
# routed chip's signal layers are held by the project's own check, and fit_engine keeps the limit.

[decks]
density = true                 # filled, sealed chip

# core clock: functional and memory BIST at 117.5 MHz, scan shift at 25 MHz on the same pad
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# asynchronous interface clocks, setup uncertainty 3% of the period
[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "host_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# out_clk leaves with its data from the same host_clk edge, so the host clock's jitter is common
# to both; the 1.0 ns edge alignment is the whole window and only on-chip uncertainty is added
[[timing.clock]]
name = "out_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.05]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# ADC: two 10-bit samples and the marker per edge, valid 2.5 ns either side of each adc_clk edge
[[timing.port]]
name = ["adc_data*", "adc_marker"]
modes = ["func", "bist"]
input_ns = [2.5, 7.5]
both_edges = true
against = "pin"

# host link: DDR, edge-aligned to out_clk within 1.0 ns at the pins
[[timing.port]]
name = ["out_data*", "out_valid", "out_frame"]
modes = ["func", "bist"]
output_ns = [1.0, -1.0]
both_edges = true
against = "pin"

# SPI mode 0: MISO valid 30 ns after SCLK falls; MOSI and CS_N held to the same 30 ns from the master
[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 30.0]
against = "pin"

# scan shift: tester drives inputs within 10 ns of the shift edge and strobes outputs 10 ns before the next
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# board: every input driven by a mid-size buffer, every output into 10 pF
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_window_interval_cycles"    # mean core cycles between accepted windows, saturating pulse train
max = 16.0

[[goal]]
figure = "bench_max_record_latency_cycles" # worst window record latency over all runs, first core register to output FIFO
max = 43.0

[[goal]]
figure = "bench_max_bist_cycles"           # memory BIST of all ten macros, start to done
max = 12000.0

# outline at RTL freeze: cells plus macros after routing, 2.436 mm2 (48.0% of run third-2's core),
# fill 52% of a 4.685 mm2 core; with 355 um of pad ring and die edge on each side, a portrait
# outline whose core is up to 1.5 times as tall as it is wide takes at most 8.33 mm2
[[goal]]
figure = "die_area_um2"
max = 8330000.0

# portrait die: taller than it is wide
[[goal]]
figure = "die_portrait_um"
value = "die_height_um - die_width_um"
min = 1.0
