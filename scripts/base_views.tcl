# DEF and netlist of the ECO's start database, to compare with release 1.0's
read_db $::env(BASE_DB)
write_def $::env(BASE_OUT).def
write_verilog $::env(BASE_OUT).v
