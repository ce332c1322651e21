include = ["signoff/altona_dsr.limits.toml", "signoff/altona_dsr.power.toml"]
design = "design.json"

# a flat block of 50,000 cells: every tool gets three times its default time
patience = 3

# -D flow=FOLDER judges a copy of the results, so that a new flow run cannot change them under it
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth_fix.v"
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

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the flow after synthesis; the RTL only reserves the ports"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access answers OKAY, so both responses are tied to 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide and address bits 1 and 0 are ignored"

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
