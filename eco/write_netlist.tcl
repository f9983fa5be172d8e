# Netlist of a routed database
read_db $::env(ECO_START_DB)
write_verilog $::env(ECO_ROUTED_NETLIST)
