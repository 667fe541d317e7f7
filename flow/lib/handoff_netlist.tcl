source flow/lib/open.tcl

# Fill, tap and decap cells stay in, with the supply pins of every cell, so that the netlist
# matches the layout cell for cell.
read_db $out/6_final.odb
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
