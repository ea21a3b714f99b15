# Inuvik-CLENC deep-FIFO derivative: the specification's limits
# The 133 MHz grade with an output FIFO of 512 words in two two-port
# 512x32 macros, in the 133 MHz grade's die width. Its die-area goal
# follows the derivative's RTL freeze.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the 31,000-cell estimate

[limits]
ir_drop_pct = 3.0                  # static drop on each supply net

[routing]
top_layer = "Metal5"               # Metal1 to Metal5 for signals
top_supply_layer = "TopMetal1"     # TopMetal2 is the chip's

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.5                    # 133 MHz
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz, shift only
uncertainty_ns = [0.05, 0.225]

# PORTS

[[timing.port]]
name = ["clk", "scan_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["seg_*"]
modes = ["func"]
input_ns = [0.0, 3.0]              # matrix readout abuts
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["pk_*"]
modes = ["func"]
input_ns = [0.0, 3.4]              # frame builder is one block away
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 25.0

[[timing.port]]
name = ["rst_n", "frame_strobe"]
modes = ["func"]
input_ns = [0.0, 3.8]              # chip control
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]            # tester budget, a quarter of the scan period
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# GOALS

[[goal]]
figure = "bench_cycles_per_segment"   # FIGURE cycles_per_segment, workload run
max = 2.0

[[goal]]
figure = "bench_cycles_per_segment_dense"   # FIGURE cycles_per_segment_dense, several runs in every half
max = 2.0                                   # 16 pixels per cycle whatever the number of runs

[[goal]]
figure = "power_mw"                # workload run, typical corner, as release 1.1
max = 36.0
