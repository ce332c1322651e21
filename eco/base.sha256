# DEF and netlist of release 1.0's 5_eco.odb (commit a5a840d, run release1), written by
# scripts/base_views.tcl and summed by sha256sum
95f3004095bbf3ae888a3e460ec821f4313da5bb456057659cce519d52fb919d  base.def
28dec1a81c653395ffe3e0956a6d90dc04043cb4208f333a7321bb28545b60df  base.v
