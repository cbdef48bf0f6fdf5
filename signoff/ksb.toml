# Lough-KSB block sign-off
include = "signoff/ksb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ksb.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted asynchronously only in their reset synchronizers"
