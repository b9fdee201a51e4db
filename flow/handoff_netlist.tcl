read_db $::env(HANDOFF_DATABASE)

# Fill cells carry no logic and stay out, as in the flow's own netlist.
write_verilog -include_pwr_gnd -remove_cells $::env(HANDOFF_FILL_CELLS) $::env(HANDOFF_NETLIST)
