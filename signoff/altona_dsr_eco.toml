include = ["signoff/altona_dsr.limits.toml", "signoff/altona_dsr.power.toml", "signoff/altona_dsr.block.toml"]
name = "altona_dsr"
design = "build/eco/1.1/design.json"
patience = 3

[vars]
flow = "build/flow"

# The copy of the RTL, bench and model with the release patches applied, which make writes
# under build/eco, and the layout that the gate-level patch gives.
[files]
synth = "$flow/1_synth_1.1.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# release 1.1 is a functional ECO on the routed, extracted layout of release 1.0
[frozen]
start = "$flow/5_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the old logic of the even-word enable and of the line-store pointer, which the patch replaces
except = [
  "u_grad._15131_",
  "u_pass2._09844_",
  "u_pass2._09845_",
  "u_pass2._09977_",
  "u_pass2._09978_",
  "u_pass2._09982_",
  "u_pass2._10667_",
  "u_pass2._10668_",
  "u_pass2._10669_",
  "u_pass2._10702_",
  "u_pass2._10703_",
  "u_pass2._10704_",
  "u_pass2._10705_",
  "u_pass2._10706_",
]
reason = "the fix of two input sequences is patched into the signed-off layout, whose pins, outline, tree and cells integration has read; the cells left out are the gates that the patch replaces and that nothing reads after it"

# hand-off views, committed in views/ and written by make views
[[rebuilt]]
built = "build/views/altona_dsr.lef"
committed = "views/altona_dsr.lef"

[[rebuilt]]
built = "build/views/altona_dsr_ss.lib"
committed = "views/altona_dsr_ss.lib"

[[rebuilt]]
built = "build/views/altona_dsr_tt.lib"
committed = "views/altona_dsr_tt.lib"

[[rebuilt]]
built = "build/views/altona_dsr_ff.lib"
committed = "views/altona_dsr_ff.lib"

[[rebuilt]]
built = "build/views/altona_dsr_func.sdc"
committed = "views/altona_dsr_func.sdc"

[[rebuilt]]
built = "build/views/altona_dsr_shift.sdc"
committed = "views/altona_dsr_shift.sdc"
