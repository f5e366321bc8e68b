include = ["signoff/pcm_top.limits.toml", "signoff/pcm_top.bumps.toml"]
design = "design.json"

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

[[macro]]
name = "pcm_slice"

[[macro]]
name = "pcm_missbuf"
