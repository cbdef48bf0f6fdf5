# Lough-KSB, first ECO on the routed release 1.2 database
include = "signoff/ksb_eco1.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ksb.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# The ECO resizes clock buffers in place and reroutes their nets. Every
# other cell keeps its master and place, and the logic stays the release's.
[frozen]
start = "build/pnr/final.def"
keep = ["pins", "pin_order", "outline", "placement", "logic"]
except = ["clkbuf_leaf_228_clk_tap_2", "clkbuf_leaf_229_clk_tap_2", "clkbuf_events_slot_table_g_group_2__sram_macro"]
reason = "release 1.2 is the released database; the ECO upsizes the leaf and SRAM clock buffers of slot-table SRAMs 2 and 3, and three of the four larger cells had no room where they stood, so they were legalized into the nearest free sites, at most 3.7 um away"

# ECO targets
# Setup at SS in both modes, hold at SS and FF, the clock-pin slew at TT and
# a clean route
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.029

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.029

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0135

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0135

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0135

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0135

[[goal]]
figure = "clock_slew_ps"
max = 60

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
