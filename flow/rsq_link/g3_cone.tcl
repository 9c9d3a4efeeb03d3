# Register-file wrapper synthesis for the test-mode bypass ECO

yosys -import

set rtl $::env(G3_RTL_DIR)
set output $::env(G3_CONE_JSON)

# the macro and the cells as black boxes
foreach library $::env(G3_LIBS) {
  read_liberty -lib $library
}

# the changed wrapper alone, flat
read_slang $rtl/rsq_clock_gate.sv $rtl/rsq_sram_2p.sv --top rsq_sram_2p
hierarchy -check -top rsq_sram_2p
synth -top rsq_sram_2p -flatten -noabc

# Map each multiplexer onto one AO22 and share the select's inverter. ABC
# maps it to an AND2 and an AO21, which puts two gates on the read path.
techmap -map $::env(G3_MUX_MAP)
opt_merge -share_all
opt_clean -purge
stat
check -assert

# stop on any cell that the map left unmapped
select -assert-none t:$*

write_json $output
