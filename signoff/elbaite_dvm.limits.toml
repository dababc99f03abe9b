kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 standard cells

[limits]
ir_drop_pct = 1.6              # 2% per rail at 1.25 times the densest scene's power

[timing]
max_delay_ns = 7.352           # no crossing or asynchronous input bound beyond one core_clk period

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.352              # 136.0 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0               # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0               # scan capture, every register on core_clk at the shift rate
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["fs_*", "rs_*"]
modes = ["func"]
input_ns = [0.0, 2.9]          # classifier streams from the adjacent neighbour
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["vw_*"]
modes = ["func"]
output_ns = [0.0, 4.0]         # valve serializer across the die
load_ff = 30

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]        # 16 ns of the 40 ns shift period
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["core_clk", "hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"  # TopMetal2 belongs to the chip

[decks]
density = true

[[goal]]
figure = "bench_objects_per_line"   # FIGURE objects_per_line from the workload run
min = 136

[[goal]]
figure = "die_area_um2"        # outline frozen at RTL freeze: 2,814.24 x 1,769.04 um die, core 1.6:1 at 53%
max = 4978600
