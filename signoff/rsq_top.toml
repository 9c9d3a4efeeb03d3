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
# Scan ports carry no functional data. In the functional mode the core chains'
# ports keep 100 ps outside, because the wire from the north partitions to the
# south edge takes most of what the partition leaves, and the fabric chain's
# keep 1 ns of the hclk period.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in[9]", "scan_out[9]"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# In scan shift both clocks run at 100 MHz, and every port keeps 4 ns of the
# 10 ns period outside.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
