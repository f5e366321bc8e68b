include = ["signoff/pcm_top.limits.toml", "signoff/pcm_top.bumps.toml"]
design = "design.json"

# The flat top runs long in gate simulation and extraction
patience = 3

[files]
synth = "build/pcm_top/synth/pcm_top.v"
def = "build/pcm_top/final/pcm_top.def"
gds = "build/pcm_top/final/pcm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcm_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pcm_top_scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "pcm_thermal_sensor"
lef = "views/sensor/pcm_thermal_sensor.lef"
lib = { slow = "views/sensor/pcm_thermal_sensor_SS.lib", typical = "views/sensor/pcm_thermal_sensor_TT.lib", fast = "views/sensor/pcm_thermal_sensor_FF.lib" }
model = ["tb/sensor_stimulus_pkg.sv", "models/pcm_thermal_sensor.sv"]

# Scan data in the functional mode: a quarter of the period outside, because
# the chains are stitched across the die and no limit is given for them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# Hardened partitions, with the views that their own final layouts wrote
[[macro]]
name = "pcm_slice"
lef = "build/pcm_slice/final/pcm_slice.lef"
gds = "build/pcm_slice/final/pcm_slice.gds"
lib = { slow = "build/pcm_slice/final/pcm_slice_SS.lib", typical = "build/pcm_slice/final/pcm_slice_TT.lib", fast = "build/pcm_slice/final/pcm_slice_FF.lib" }
report = "build/signoff/full-pcm_slice/report.json"

[[macro]]
name = "pcm_missbuf"
lef = "build/pcm_missbuf/final/pcm_missbuf.lef"
gds = "build/pcm_missbuf/final/pcm_missbuf.gds"
lib = { slow = "build/pcm_missbuf/final/pcm_missbuf_SS.lib", typical = "build/pcm_missbuf/final/pcm_missbuf_TT.lib", fast = "build/pcm_missbuf/final/pcm_missbuf_FF.lib" }
report = "build/signoff/full-pcm_missbuf/report.json"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the reset synchronizers on clk and clk_sensor"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "hresetn is asserted asynchronously and released through the reset synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_reset.retime_stage*"]
to = ["u_ahb_reset_core.first_stage*"]
reason = "the released AHB reset enters clk through the two-flop synchronizer u_ahb_reset_core"

# AHB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.request$*"]
reason = "request level of the four-phase handshake, into clk through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.acknowledge$*"]
reason = "acknowledge level of the four-phase handshake, into hclk through u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_busy$*", "u_sensor_interface.reading_valid$*", "u_sensor_interface.alarm_status$*"]
reason = "busy, valid and alarm levels into hclk bit by bit; each bit is read alone"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.request_control*", "u_ahb_registers.request_threshold*", "u_ahb_registers.request_clear*"]
reason = "loaded on hclk only while no request is out and captured on clk behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.answer_*"]
reason = "loaded on clk with the acknowledge and captured on hclk behind the synchronized acknowledge"
