# Onagadori-DSP: the specification's limits for the level onagadori_dsp
# (the frozen design and its kit-update ECO are both held to these)

kind = "block"
kit = "ihp-sg13g2"
cells = 200000                  # ceiling: twice the planned 100,000 synthesized cells

[limits]
ir_drop_pct = 3.0               # static drop on each supply rail

[routing]
top_layer = "TopMetal1"         # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0              # longest bound on a clock-domain crossing or an asynchronous input

# Clocks: functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

# Clocks: scan shift mode, every clock driven by the tester
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# Clock ports: driving cell in every mode
[[timing.port]]
name = ["clk", "host_clk"]
driver = "sg13g2_buf_8"

# Host link, against host_clk
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["host_*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Audio streams, against clk
[[timing.port]]
name = ["aud_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["aud_*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# Interrupt and status outputs, against clk
[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Every port timed in scan shift, against the 40 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Every other port: resets, scan and status
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Sustained filter throughput: MAC lane operations per cycle in the
# filter's inner loop, against the 2 x LANES that the MAC units provide
[[goal]]
figure = "mac_efficiency"
value = "bench_fir_macs_per_cycle / (2 * bench_mac_lanes)"
min = 0.99

[[goal]]
figure = "bench_fir_macs_per_cycle"

[[goal]]
figure = "bench_mac_lanes"      # the sizing parameter's accepted range
min = 1
max = 6

# Outline fixed at RTL freeze: 62% starting utilization of the synthesized
# cells and SRAMs at 1.6:1, die 2,411.52 x 1,519.56 um. The frozen design
# and its ECO keep it.
[[goal]]
figure = "die_area_um2"
min = 3664000
max = 3665000
