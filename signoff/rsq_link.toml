# Link partition sign-off configuration
include = "signoff/rsq_link.limits.toml"
design = "designs/rsq_link.json"

[files]
synth = "build/rsq_link/results/1_2_yosys.v"
odb = "build/rsq_link/results/6_final.odb"
gds = "build/rsq_link/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rsq_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsq_link.shift.sdc"]
