# Top-level sign-off configuration
include = "signoff/rsq_top.limits.toml"
design = "designs/rsq_top.json"

[files]
synth = "build/rsq_top/results/1_2_yosys.v"
odb = "build/rsq_top/results/6_final.odb"
gds = "build/rsq_top/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "rsq_link"
lef = "build/rsq_link/abstract/rsq_link.lef"
gds = "build/rsq_link/results/6_final.gds"
lib = { slow = "build/rsq_link/abstract/rsq_link_slow.lib", fast = "build/rsq_link/abstract/rsq_link_fast.lib", typical = "build/rsq_link/abstract/rsq_link_typ.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rsq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsq_top.shift.sdc"]

# port budgets that the specification leaves to the implementation
# Scan ports carry no functional data: in the functional mode they keep 40% of
# the period, as the partition's scan ports do.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

# In scan shift both clocks run at 100 MHz, and every port keeps 4 ns of the
# 10 ns period outside.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
