# Correggio-PCM top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# Clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_sensor"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West edge, CXL transaction layer
[[timing.port]]
name = ["cxl_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# East edge, DRAM controller
[[timing.port]]
name = ["dram_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# East edge, flash back-end
[[timing.port]]
name = ["flash_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# North edge, AHB-Lite on hclk
[[timing.port]]
name = ["haddr*", "hburst*", "hmastlock", "hprot*", "hrdata*", "hready", "hreadyout", "hresp", "hsel", "hsize*", "htrans*", "hwdata*", "hwrite"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# North edge, over-temperature alarm on clk
[[timing.port]]
name = ["ot_alarm"]
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Testbench figures
[[goal]]
figure = "bench_throughput_gbps"
min = 64.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

[[goal]]
figure = "bench_read_latency_cycles"
max = 5

# Outline, fixed at RTL freeze: 580.64 x 290.32 um, a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
min = 168570
max = 168572
