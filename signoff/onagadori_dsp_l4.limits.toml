# Onagadori-DSP: the specification's limits for the level onagadori_dsp_l4,
# the derivative with four lanes in each MAC unit (eight MACs per cycle),
# implemented on the updated kit from synthesis. Clocks, ports, layers and
# IR drop are the block's; size, lanes and outline are the derivative's.

kind = "block"
kit = "ihp-sg13g2"
cells = 243000                  # ceiling: twice the 121,413 cells of the first synthesis at LANES 4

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
figure = "bench_mac_lanes"      # the derivative's sizing parameter
min = 4
max = 4

# Outline: a rectangle of 1.6:1 at 62% starting utilization of the
# derivative's synthesized cells and SRAMs, fixed at its first synthesis on
# the updated kit. The band holds that rule for 2.49 to 2.80 mm2 of cells
# and SRAMs: 121,413 cells measured 2.54 mm2 on the installed kit, and the
# update's dont-use list adds area. The project's floorplan check holds
# the rule itself.
[[goal]]
figure = "die_area_um2"
min = 4100000
max = 4620000
