# Top-level sign-off configuration
include = ["signoff/rsq_top.limits.toml", "$feed"]
design = "designs/rsq_top.json"
# The top's runs read eight partitions' views and a 120,000-cell flat bench.
patience = 3

# The routed databases are the flows', or the timing ECOs' where they ran
# (make passes -D link_results and -D top_results). The feed points of the
# static drop are the committed micro-bump file unless -D feed names another
# (scripts/bump_pitch_drop.sh).
[vars]
link_results = "build/rsq_link/results"
top_results = "build/rsq_top/results"
feed = "signoff/rsq_top.bumps.toml"

[files]
synth = "build/rsq_top/results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "rsq_link"
lef = "build/rsq_link/abstract/rsq_link.lef"
gds = "$link_results/6_final.gds"
lib = { slow = "build/rsq_link/abstract/rsq_link_slow.lib", fast = "build/rsq_link/abstract/rsq_link_fast.lib", typical = "build/rsq_link/abstract/rsq_link_typ.lib" }

# scan added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location in layout, so the synthesised netlist has no chain"

# AHB-Lite bits that no register uses
[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[22]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "every register is at most 16 bits wide, so read data bits 31 to 16 are always zero"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every register is at most 16 bits wide, so write data bits 31 to 16 are ignored; the slave tells NONSEQ and SEQ from IDLE and BUSY by htrans[1] alone and treats them alike"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.req", "u_cfg_sync.ack", "u_ahb_regs.cnt_req", "u_err_count.ack", "core_status"]
reason = "handshake request and acknowledge levels and the core reset status, each caught by a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.xfer_*"]
reason = "the transfer register holds still between handshakes, and the core copies it behind a clock gate that only the synchronised request opens"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cnt_index*"]
reason = "the counter index holds still while its request is open, and the core samples it only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_err_count.snapshot*"]
reason = "the snapshot holds still until the next request, and the fabric reads it only after the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset port asserts asynchronously into its own reset synchroniser, which releases it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode holds the reset synchronisers transparent, and the tester changes the reset ports only between shifts"

[[mode]]
name = "func"
sdc = ["constraints/rsq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsq_top.shift.sdc"]

# port budgets that the specification leaves to the implementation
# Scan ports carry no functional data. In the functional mode the core chains'
# ports keep 100 ps outside, because the wire from the north partitions to the
# south edge takes most of what the partition leaves (400 of its 520 ps on
# scan_in, 480 of its 600 ps on scan_out, with 20 ps for the clock's arrival
# error), and the fabric chain's keep 1 ns of the hclk period.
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

# Faults for the project's own checks, each planted in a copy of the project
# and its build. The final databases and netlists are the timing ECOs'.
[[fault]]
patch = "tests/cases/four_state_noc_vld_reset.patch"
command = "make check-four-state"
says = "four_state_reset_tb: X on noc_vld[0]"

[[fault]]
name = "slvt_swap"
build = "SWAP_ODB=build/rsq_link/eco/results/6_final.odb openroad -no_init -exit tests/cases/slvt_swap.tcl"
command = "make check-slvt TOP_BUILT=1"
says = "check_slvt_share: FAIL SLVT share"
needs = ["build/rsq_link/eco/results/6_final.odb", "build/rsq_top/reset_eco/results/6_final.odb"]

[[fault]]
name = "channel_wide"
build = "WIDEN_ODB=build/rsq_top/reset_eco/results/6_final.odb openroad -no_init -exit tests/cases/channel_wide.tcl"
command = "make check-utilization TOP_BUILT=1"
says = "check_utilization: FAIL channel u_link0 to the west die edge"
needs = ["build/rsq_link/eco/results/6_final.odb", "build/rsq_top/reset_eco/results/6_final.odb"]

[[fault]]
name = "scan_chain_break"
build = "tests/cases/scan_chain_break.sh build/rsq_link/eco/results/6_final.v"
command = "make check-scan-shift TOP_BUILT=1"
says = "scan_shift_sim: a chain did not shift as its chain file says"
needs = ["build/rsq_link/eco/results/6_final.v", "build/rsq_top/reset_eco/results/6_final.v"]

[[fault]]
name = "idle_gate_open"
build = "tests/cases/idle_gate_open.sh build/rsq_link/eco/results/6_final.v"
command = "make check-idle-power TOP_BUILT=1"
says = "idle_power: idle power is over the limit"
needs = ["build/rsq_link/eco/results/6_final.v", "build/rsq_link/eco/results/6_final.spef",
         "build/rsq_top/reset_eco/results/6_final.v", "build/rsq_top/reset_eco/results/6_final.spef"]
release = true

# Flat timing in a copy reads sign-off's outputs from make fault-inputs.
[[fault]]
name = "flat_clock_late"
build = "tests/cases/flat_clock_late.sh build/faults/signoff/rsq_top/parasitics/SS.spef build/faults/signoff/rsq_top/parasitics/FF.spef"
command = "make check-flat TOP_BUILT=1 SIGNOFF_OUT=build/faults/signoff"
says = "clock_skew: FAIL late spread"
needs = ["build/faults/signoff/rsq_top/layout/final.v", "build/faults/signoff/rsq_top/parasitics/SS.spef",
         "build/faults/signoff/rsq_top/parasitics/FF.spef", "build/faults/signoff/rsq_link/layout/final.v",
         "build/faults/signoff/rsq_link/parasitics/SS.spef", "build/faults/signoff/rsq_link/parasitics/FF.spef"]
release = true
