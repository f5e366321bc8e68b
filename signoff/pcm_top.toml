include = ["signoff/pcm_top.limits.toml", "signoff/pcm_top.pads.toml"]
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

# Inputs that the interface leaves unread, and outputs that it fixes
[[allow]]
what = "unread_input"
names = ["flash_cpl_data[9]", "flash_cpl_data[10]", "flash_cpl_data[11]", "flash_cpl_data[12]", "flash_cpl_data[13]", "flash_cpl_data[14]", "flash_cpl_data[15]", "flash_cpl_data[16]", "flash_cpl_data[17]", "flash_cpl_data[18]", "flash_cpl_data[19]", "flash_cpl_data[20]", "flash_cpl_data[21]", "flash_cpl_data[22]", "flash_cpl_data[23]", "flash_cpl_data[24]", "flash_cpl_data[25]", "flash_cpl_data[26]", "flash_cpl_data[27]", "flash_cpl_data[28]", "flash_cpl_data[29]", "flash_cpl_data[30]", "flash_cpl_data[31]", "flash_cpl_data[32]", "flash_cpl_data[33]", "flash_cpl_data[34]", "flash_cpl_data[35]", "flash_cpl_data[36]", "flash_cpl_data[37]", "flash_cpl_data[38]", "flash_cpl_data[39]", "flash_cpl_data[40]", "flash_cpl_data[41]", "flash_cpl_data[42]", "flash_cpl_data[43]", "flash_cpl_data[44]", "flash_cpl_data[45]", "flash_cpl_data[46]", "flash_cpl_data[47]", "flash_cpl_data[48]", "flash_cpl_data[49]", "flash_cpl_data[50]", "flash_cpl_data[51]", "flash_cpl_data[52]", "flash_cpl_data[53]", "flash_cpl_data[54]", "flash_cpl_data[55]", "flash_cpl_data[56]", "flash_cpl_data[57]", "flash_cpl_data[58]", "flash_cpl_data[59]", "flash_cpl_data[60]", "flash_cpl_data[61]", "flash_cpl_data[62]"]
reason = "a completion returns only bits 63 and 8:0 of its command, as the interface states; the back-end's other bits are not read"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "haddr bits 7:2 pick a word register and the map repeats every 256 bytes"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]", "hmastlock"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and hburst, hprot and hmastlock are ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register holds a written bit above bit 9 (OT_THRESHOLD 9:0, CONTROL 1:0, and any write clears STALE_COUNT)"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every transfer is answered OKAY, as the interface states"

[[allow]]
what = "constant_output"
names = ["hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "no register defines these bits and ID (0x50434D01) holds 0 in them, so they always read 0"

# Scan data in the functional mode: a quarter of the period outside, because
# the chains are stitched across the die and no limit is given for them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# Sensor views as their generator writes them (make views-sensor)
[[rebuilt]]
committed = "views/sensor/pcm_thermal_sensor.lef"
built = "build/sensor/pcm_thermal_sensor.lef"

[[rebuilt]]
committed = "views/sensor/pcm_thermal_sensor_*.lib"
built = "build/sensor/pcm_thermal_sensor_*.lib"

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

# Own checks on planted faults

# Four-state simulation, with the alarm register left out of the core reset
[[fault]]
name = "alarm_without_reset"
patch = "tests/cases/faults/alarm_without_reset.patch"
command = "make -s check-pcm_top-four-state"
says = "control outputs: ot_alarm unknown"

# AHB slave at power-up, alone on its segment, with the drop of an address
# phase that was never loaded taken out of the slave
[[fault]]
name = "ahb_pending_through_reset"
patch = "tests/cases/faults/ahb_pending_through_reset.patch"
command = "make -s check-pcm_top-ahb-power-up"
says = "hreadyout is 0 at hclk edge"

# Floorplan check, with the sensor moved 6 um west of its planned centre in
# a copy of the placed DEF, the database marked old so that make keeps it
[[fault]]
name = "sensor_off_centre"
build = "python3 tests/cases/faults/plant.py move-component build/pcm_top/layout/detail_place.def u_sensor -6 0"
command = "make -s -o build/pcm_top/layout/detail_place.odb check-floorplan-pcm_top LAYOUT_THREADS=2"
says = "macros: sensor centre at"
needs = ["build/pcm_top/layout/power.def", "build/pcm_top/layout/detail_place.def"]

# Scan shift simulation, with two chains crossed where they enter u_slice0
# in a copy of the top's netlist. Its clean run shifts every chain of the
# top for about 11 minutes, so it runs in release runs only.
[[fault]]
name = "chains_crossed_at_slice"
build = "python3 tests/cases/faults/plant.py cross-chains build/pcm_top/final/pcm_top.v u_slice0"
command = "make -s check-pcm_top-scan-shift"
says = "chains cannot be traced"
needs = ["build/pcm_top/final/pcm_top.v", "build/pcm_slice/final/pcm_slice.v", "build/pcm_missbuf/final/pcm_missbuf.v"]
release = true

# Targets, with every logic cell of the slice's final layout taken to SLVT. Cells
# and the drop miss on the clean design and need the levels' sign-off runs,
# so only the SRAM count and the SLVT share are judged here.
[[fault]]
name = "slice_all_slvt"
build = "python3 tests/cases/faults/plant.py swap-threshold build/pcm_slice/final/pcm_slice.def"
command = "python3 scripts/check_targets.py --target srams --target slvt"
says = "FAIL slvt:"
needs = ["build/pcm_top/final/pcm_top.def", "build/pcm_slice/final/pcm_slice.def", "build/pcm_missbuf/final/pcm_missbuf.def"]

# Flat timing, with the miss buffer's clock input wire 20 times as resistive,
# which delays its registers' clock by 50 to 60 ps. It reads the flow's final
# netlists and extraction, so that it does not wait for the sign-off runs'
# output, of which the top's is written by this same run.
[[fault]]
name = "missbuf_clock_late"
build = "python3 tests/cases/faults/plant.py slow-net build/pcm_missbuf/final/pcm_missbuf.spef clk 20"
command = "make -s check-pcm_top-flat-timing FLAT_SOURCE=final CHECK_THREADS=2"
says = "clk insertion differs by"
needs = ["build/pcm_top/final/pcm_top.v", "build/pcm_top/final/pcm_top.spef", "build/pcm_slice/final/pcm_slice.v", "build/pcm_slice/final/pcm_slice.spef", "build/pcm_missbuf/final/pcm_missbuf.v", "build/pcm_missbuf/final/pcm_missbuf.spef"]
