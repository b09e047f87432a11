# Jessheim-DPD sign-off limits of the 177.333 MHz speed grade (8 MHz channels)

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # planned size: trial synthesis of the full design gave 63,314

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# Clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.639              # 177.333 MHz core
uncertainty_ns = [0.05, 0.169] # hold 50 ps; setup 3% of the period

[[timing.clock]]
name = "fb_clk"
modes = ["func"]
period_ns = 22.556             # 44.333 MHz observation ADC
uncertainty_ns = [0.05, 0.677]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift on every clock port
uncertainty_ns = [0.05, 1.2]

# Modem side, west edge
[[timing.port]]
name = "tx*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Converters, east edge
[[timing.port]]
name = "dac*"
modes = ["func"]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 50                   # route to the converters at the die edge

[[timing.port]]
name = "fb_i*"
modes = ["func"]
input_ns = [0.0, 13.5]         # on fb_clk
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "fb_q*"
modes = ["func"]
input_ns = [0.0, 13.5]         # on fb_clk
driver = "sg13g2_buf_2"
load_ff = 10

# Every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# Throughput, from the bench's workload run
[[goal]]
figure = "bench_sample_interval_cycles"
max = 4                        # one sample every four cycles a chain, no stalls

[[goal]]
figure = "bench_train_cycles"
max = 1040                     # a 256-pair capture retrains one chain in about 1,030 cycles

# Outline fixed at RTL freeze: die 2,008.80 x 1,614.06 um (core 1,988.64 x 1,591.38 um, 1.25:1, 56%)
[[goal]]
figure = "die_area_um2"
max = 3242400
