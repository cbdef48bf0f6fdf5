# Lough-KSB block sign-off
include = "signoff/ksb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ksb.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Release 2.0 targets
# Setup as in release 1.3. Hold from +5 ps, with the specification's
# uncertainty and derates in, because hold beyond that is paid in delay
# cells. Power at the peak workload 10% under release 1.3's 25.93 mW
# outside the SRAMs. The placed cells leave out the 96 spare groups of 15
# cells each.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.029

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.029

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "clock_slew_ps"
max = 60

[[goal]]
figure = "power_mw"
max = 41.3

[[goal]]
figure = "placed_cells_without_spares"
value = "placed_cells - 1440"
max = 125000

[[goal]]
figure = "utilisation_pct"
max = 77

[[goal]]
figure = "router_violations"
max = 0

[[goal]]
figure = "drc_violations"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ksb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ksb_shift.sdc"]

# Slot table and scoreboard SRAMs
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

# Reserved bits of the links
[[allow]]
what = "unread_input"
names = ["kill_data[14]", "kill_data[15]", "kill_data[16]", "kill_data[17]", "kill_data[18]", "kill_data[19]", "kill_data[20]", "kill_data[21]", "kill_data[22]", "kill_data[23]", "kill_data[24]", "kill_data[25]", "kill_data[26]", "kill_data[27]", "kill_data[28]", "kill_data[29]", "kill_data[30]", "kill_data[31]", "quad_data[44]", "quad_data[45]", "quad_data[46]", "quad_data[47]", "quad_data[48]", "quad_data[49]", "quad_data[50]", "quad_data[51]", "quad_data[52]", "quad_data[53]", "quad_data[54]", "quad_data[55]", "quad_data[56]", "quad_data[57]", "quad_data[58]", "quad_data[59]", "quad_data[60]", "quad_data[61]", "quad_data[62]", "quad_data[63]", "quad_data[64]", "quad_data[65]", "quad_data[66]", "quad_data[67]", "quad_data[68]", "quad_data[69]", "quad_data[70]", "quad_data[71]", "quad_data[72]", "quad_data[73]", "quad_data[74]", "quad_data[75]", "quad_data[76]", "quad_data[77]", "quad_data[78]", "quad_data[79]", "quad_data[80]", "quad_data[81]", "quad_data[82]", "quad_data[83]", "quad_data[84]", "quad_data[85]", "quad_data[86]", "quad_data[87]", "quad_data[88]", "quad_data[89]", "quad_data[90]", "quad_data[91]", "quad_data[92]", "quad_data[93]", "quad_data[94]", "quad_data[95]"]
reason = "reserved bits of the late-z and quad links, which the interface says the block ignores"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and stitched again along the clock tree after it is built"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted asynchronously only in their reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["regs.request", "regs.core_ack"]
reason = "four-phase register handshake: the request enters a two-flop synchronizer in clk and the acknowledge one in reg_clk"

[[crossing]]
scheme = "qualified"
from = ["regs.access_write", "regs.access_addr", "regs.access_wdata", "regs.core_read_data"]
reason = "held steady while the request or the acknowledge is high; the core loads them only after the synchronized request, the register side only after the synchronized acknowledge"

# Feed points under the bump pads: seven bumps per rail at 50 um, three
# points along each M9 strap under a 16 um pad, two or three straps a pad
# (written by the grid-only IR stage of the layout flow, bump_sources.toml,
# for the frozen 351.000 x 87.750 um die)
[power]
workload = "test=peak_workload"
sources.VDD = [["M9", 31.480, 11.875], ["M9", 31.480, 18.875], ["M9", 31.480, 25.875], ["M9", 25.080, 11.875], ["M9", 25.080, 18.875], ["M9", 25.080, 25.875], ["M9", 18.680, 11.875], ["M9", 18.680, 18.875], ["M9", 18.680, 25.875], ["M9", 127.480, 11.875], ["M9", 127.480, 18.875], ["M9", 127.480, 25.875], ["M9", 121.080, 11.875], ["M9", 121.080, 18.875], ["M9", 121.080, 25.875], ["M9", 229.880, 11.875], ["M9", 229.880, 18.875], ["M9", 229.880, 25.875], ["M9", 223.480, 11.875], ["M9", 223.480, 18.875], ["M9", 223.480, 25.875], ["M9", 332.280, 11.875], ["M9", 332.280, 18.875], ["M9", 332.280, 25.875], ["M9", 325.880, 11.875], ["M9", 325.880, 18.875], ["M9", 325.880, 25.875], ["M9", 319.480, 11.875], ["M9", 319.480, 18.875], ["M9", 319.480, 25.875], ["M9", 82.680, 61.875], ["M9", 82.680, 68.875], ["M9", 82.680, 75.875], ["M9", 76.280, 61.875], ["M9", 76.280, 68.875], ["M9", 76.280, 75.875], ["M9", 69.880, 61.875], ["M9", 69.880, 68.875], ["M9", 69.880, 75.875], ["M9", 178.680, 61.875], ["M9", 178.680, 68.875], ["M9", 178.680, 75.875], ["M9", 172.280, 61.875], ["M9", 172.280, 68.875], ["M9", 172.280, 75.875], ["M9", 281.080, 61.875], ["M9", 281.080, 68.875], ["M9", 281.080, 75.875], ["M9", 274.680, 61.875], ["M9", 274.680, 68.875], ["M9", 274.680, 75.875]]
sources.VSS = [["M9", 79.480, 11.875], ["M9", 79.480, 18.875], ["M9", 79.480, 25.875], ["M9", 73.080, 11.875], ["M9", 73.080, 18.875], ["M9", 73.080, 25.875], ["M9", 181.880, 11.875], ["M9", 181.880, 18.875], ["M9", 181.880, 25.875], ["M9", 175.480, 11.875], ["M9", 175.480, 18.875], ["M9", 175.480, 25.875], ["M9", 169.080, 11.875], ["M9", 169.080, 18.875], ["M9", 169.080, 25.875], ["M9", 277.880, 11.875], ["M9", 277.880, 18.875], ["M9", 277.880, 25.875], ["M9", 271.480, 11.875], ["M9", 271.480, 18.875], ["M9", 271.480, 25.875], ["M9", 28.280, 61.875], ["M9", 28.280, 68.875], ["M9", 28.280, 75.875], ["M9", 21.880, 61.875], ["M9", 21.880, 68.875], ["M9", 21.880, 75.875], ["M9", 130.680, 61.875], ["M9", 130.680, 68.875], ["M9", 130.680, 75.875], ["M9", 124.280, 61.875], ["M9", 124.280, 68.875], ["M9", 124.280, 75.875], ["M9", 226.680, 61.875], ["M9", 226.680, 68.875], ["M9", 226.680, 75.875], ["M9", 220.280, 61.875], ["M9", 220.280, 68.875], ["M9", 220.280, 75.875], ["M9", 329.080, 61.875], ["M9", 329.080, 68.875], ["M9", 329.080, 75.875], ["M9", 322.680, 61.875], ["M9", 322.680, 68.875], ["M9", 322.680, 75.875]]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Pins, pin order and outline stay release 1.3's. The command turns this
# start into a netlist and stops on it, since it holds no cell, so
# make check-frozen-pins holds the same three in its place.
[frozen]
start = "signoff/release13_pins.def"
keep = ["pins", "pin_order", "outline"]
reason = "a new layout inside release 1.3's pins, pin order and outline"
