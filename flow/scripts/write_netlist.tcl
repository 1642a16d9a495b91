# Netlist of a stage, without physical-only cells

read_db $::env(DESIGN_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "Flow: wrote $::env(NETLIST_OUT)"
