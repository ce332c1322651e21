# DEF and netlist of release 1.1's patched block 5_patch.odb (commit b5c8869, run rel11), written
# by scripts/base_views.tcl and summed by sha256sum
b6c6bdcbfefd1555b1ebc81d171038b53a805721ffb35c31a349cad644e153b6  release_1.1.def
ea05c5ff639977e757371d555be3b727dbc0fe670a6eb5a8de4e432122bdb924  release_1.1.v
