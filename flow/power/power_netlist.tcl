read_db $::env(DB_IN)

# Taps and fillers have no function, so the netlist leaves them out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
