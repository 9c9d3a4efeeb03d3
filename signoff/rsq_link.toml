# Link partition sign-off configuration
include = "signoff/rsq_link.limits.toml"
design = "designs/rsq_link.json"

# The routed database is the flow's, or the timing ECO's where one ran
# (make passes -D link_results).
[vars]
link_results = "build/rsq_link/results"

[files]
synth = "build/rsq_link/results/1_2_yosys.v"
odb = "$link_results/6_final.odb"
gds = "$link_results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rsq_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsq_link.shift.sdc"]

# scan added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location and clock leaf in layout, so the synthesised netlist has no chain"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchroniser or asynchronous reset for test mode to bypass; the port keeps the partition's test controls equal to the top's in every row"

# port budgets, as derived in flow/rsq_link/port_budget.md, against the mean
# clock arrival at the partition's registers
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# ports whose far end is a top port hold 20 ps of arrival error themselves
[[timing.port]]
name = ["lnk_*", "scan_in", "scan_out", "scan_en"]
modes = ["shift"]
input_ns = [-0.020, 5.0]
output_ns = [-0.020, 5.0]

# rst_n comes from the spine's one reset register, whose tree crosses the die,
# so the top promises 80 ps in both modes
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.080, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [-0.020, 0.380]
output_ns = [-0.020, 0.420]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.080, 0.660]

[[timing.port]]
name = ["head_vld*", "head_seq*", "head_bad*", "head_held"]
modes = ["func"]
output_ns = [0.0, 0.712]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [-0.020, 0.520]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [-0.020, 0.600]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.662]
output_ns = [0.0, 0.662]

[[retimed]]
registers = ["u_prefetch.win_seq*"]
reason = "synthesis keeps the window's sequence array as two 24-bit words (win_seq[0][23:0], win_seq[1][23:0]), so its register names do not match the RTL's entries of 12 bits"

# power activity from the sustained part of the bench's workload run
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# a credit held back past the specification's release-to-credit limit
[[fault]]
patch = "tests/cases/late_release_credit.patch"
fails = "bench"
