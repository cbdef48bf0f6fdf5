# Lough-KSB late-z kill scoreboard, first ECO on the release 1.2 database:
# the specification's limits, the same as the block's

kind = "block"
kit = "asap7"

# Planned size was about 48,000 instances. A quad that waits beyond the
# reorder buffer must still release within 8 cycles of reaching head, and
# finding it in time needs a 512-entry key table that the first estimate
# left out, about 12,000 instances at the estimate's density. The planned
# size is therefore about 60,000. Synthesis settings alone move the count
# by half, so the ceiling is twice the estimate.
cells = 120000

[limits]
# 3% per rail at 1.25 times the peak workload's power. Static drop is
# linear in current, so this is 3% / 1.25 at the workload's own power.
ir_drop_pct = 2.4

[timing]
# Longest bound on a register-port crossing or an asynchronous input:
# one core period.
max_delay_ns = 1.111

# Core clock: 900 MHz in functional mode, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Register-port clock: 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# South edge: the depth and blend partition abuts
[[timing.port]]
name = ["quad_*", "kill_*", "rel_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# North edge: the shader interface hub is farther away
[[timing.port]]
name = ["sq_*", "cmpl_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# West edge: register port, timed against its own clock
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Any other port in functional mode gets the tightest edge budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan shift: the tester strobes at half the 10 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[routing]
# Signal routing on M1 to M7; M8 and M9 carry power only
top_layer = "M7"

[power]
# Each SRAM counts at 1.5 mW. The flow gives sign-off a view of the
# macro's Liberty without its internal power, so this figure is the whole.
macro_mw = { fakeregfile_128x64 = 1.5 }

# Sustained rate: one new quad and one retire per cycle, absent bank
# conflicts, from the testbench's peak workload run
[[goal]]
figure = "bench_intake_per_kcycle"
min = 1000

[[goal]]
figure = "bench_retire_per_kcycle"
min = 1000

# Squash queries: one every two cycles
[[goal]]
figure = "bench_squash_per_kcycle"
min = 500

# Same-word loop: an update to one word in every cycle
[[goal]]
figure = "bench_same_word_per_kcycle"
min = 1000

# A completion at head releases its write within 8 cycles
[[goal]]
figure = "bench_release_latency_max"
max = 8

# The same bound holds for a quad that waited beyond the reorder buffer
# and the word fields: it is at head once the quad before it retires
[[goal]]
figure = "bench_parked_release_latency_max"
max = 8

# Outline at RTL freeze: 53% utilization of the frozen synthesis at 4:1,
# 351.000 x 87.750 um. The strip's width is set by the column pitch, so the
# outline stays fixed through later changes.
[[goal]]
figure = "die_area_um2"
min = 30799
max = 30801
