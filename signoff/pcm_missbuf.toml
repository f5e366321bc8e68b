include = "signoff/pcm_missbuf.limits.toml"
design = "designs/pcm_missbuf.json"

[files]
synth = "build/pcm_missbuf/synth/pcm_missbuf.v"
def = "build/pcm_missbuf/final/pcm_missbuf.def"
gds = "build/pcm_missbuf/final/pcm_missbuf.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcm_missbuf_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pcm_missbuf_scan_shift.sdc"]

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

# Floorplan check, on a placed DEF in which the descriptor SRAM has been
# moved 10 um off the north edge of the core. The database stays as it is,
# so make must not rebuild it from the damaged copy.
[[fault]]
name = "descriptor_sram_off_edge"
build = "python3 tests/cases/faults/plant.py move-component build/pcm_missbuf/layout/detail_place.def u_descriptor.u_ram 0 -10"
command = "make -s -o build/pcm_missbuf/layout/detail_place.odb check-floorplan-pcm_missbuf LAYOUT_THREADS=2"
says = "u_descriptor.u_ram is not on the north edge of the core"
needs = ["build/pcm_missbuf/layout/power.def", "build/pcm_missbuf/layout/detail_place.def"]
