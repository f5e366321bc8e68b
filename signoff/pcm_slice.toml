include = "signoff/pcm_slice.limits.toml"
design = "designs/pcm_slice.json"

[files]
synth = "build/pcm_slice/synth/pcm_slice.v"
def = "build/pcm_slice/final/pcm_slice.def"
gds = "build/pcm_slice/final/pcm_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcm_slice_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pcm_slice_scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "pcm_thermal_sensor"
lef = "views/sensor/pcm_thermal_sensor.lef"
lib = { slow = "views/sensor/pcm_thermal_sensor_SS.lib", typical = "views/sensor/pcm_thermal_sensor_TT.lib", fast = "views/sensor/pcm_thermal_sensor_FF.lib" }
model = ["tb/sensor_stimulus_pkg.sv", "models/pcm_thermal_sensor.sv"]

# Partition ports, 40% of the period inside the partition in each mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan shift simulation, on a netlist in which one flop of chain 0 has lost
# its scan enable and captures functional data while the chain shifts
[[fault]]
name = "scan_enable_cut"
build = "python3 tests/cases/faults/plant.py tie-scan-enable build/pcm_slice/final/pcm_slice.v 'u_input_queue.arrival[10]'"
command = "make -s check-pcm_slice-scan-shift"
says = "chains do not shift"
needs = ["build/pcm_slice/final/pcm_slice.v"]
