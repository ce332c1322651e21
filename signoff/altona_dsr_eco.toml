include = ["signoff/altona_dsr.limits.toml", "signoff/altona_dsr.power.toml", "signoff/altona_dsr.block.toml"]
name = "altona_dsr"
design = "build/eco/1.2/design.json"
patience = 3

[vars]
flow = "build/flow"

# The copy of the RTL, bench and model with the release patches applied, which make writes
# under build/eco, and the layout that the gate-level patch gives.
[files]
synth = "$flow/1_synth_1.2.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Release 1.2 is a functional ECO on the routed, extracted layout of release 1.1, which the
# stage 5_patch11 rebuilds from release 1.0's layout.
[frozen]
start = "$flow/5_patch11.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The sixteen new flip-flops of the peak picker, which are new sinks of its clock, and the
# 134 old gates of the peak picker and of the column pass that the patch replaces and that
# nothing reads after it: the stage removes them as dead cones of the moved inputs (summary
# of stage 5_patch12). The patch lists 138 gates as unread; 4 of them (u_peak._7795_,
# _7797_, _7798_ and _7944_) are still read in the layout and stay.
except = [
  "u_peak.frame_joined*",
  "u_peak.end_pending_joined*",
  "u_pass2._09912_",
  "u_pass2._09913_",
  "u_pass2._09914_",
  "u_pass2._09915_",
  "u_pass2._09921_",
  "u_pass2._09924_",
  "u_pass2._09926_",
  "u_pass2._09928_",
  "u_pass2._09931_",
  "u_pass2._09933_",
  "u_pass2._09935_",
  "u_pass2._09936_",
  "u_pass2._10680_",
  "u_pass2._10682_",
  "u_pass2._10685_",
  "u_pass2._10686_",
  "u_pass2._10687_",
  "u_pass2._10689_",
  "u_pass2._10690_",
  "u_pass2._10691_",
  "u_peak._7790_",
  "u_peak._7791_",
  "u_peak._7792_",
  "u_peak._7793_",
  "u_peak._7794_",
  "u_peak._7796_",
  "u_peak._7799_",
  "u_peak._7800_",
  "u_peak._7801_",
  "u_peak._7802_",
  "u_peak._7803_",
  "u_peak._7804_",
  "u_peak._7805_",
  "u_peak._7806_",
  "u_peak._7807_",
  "u_peak._7808_",
  "u_peak._7809_",
  "u_peak._7810_",
  "u_peak._7811_",
  "u_peak._7812_",
  "u_peak._7813_",
  "u_peak._7814_",
  "u_peak._7815_",
  "u_peak._7816_",
  "u_peak._7817_",
  "u_peak._7819_",
  "u_peak._7820_",
  "u_peak._7821_",
  "u_peak._7822_",
  "u_peak._7823_",
  "u_peak._7824_",
  "u_peak._7928_",
  "u_peak._7929_",
  "u_peak._7930_",
  "u_peak._7931_",
  "u_peak._7932_",
  "u_peak._7933_",
  "u_peak._7934_",
  "u_peak._7935_",
  "u_peak._7936_",
  "u_peak._7937_",
  "u_peak._7938_",
  "u_peak._7939_",
  "u_peak._7940_",
  "u_peak._7941_",
  "u_peak._7942_",
  "u_peak._7943_",
  "u_peak._7945_",
  "u_peak._7946_",
  "u_peak._7947_",
  "u_peak._7948_",
  "u_peak._7949_",
  "u_peak._7950_",
  "u_peak._7951_",
  "u_peak._7952_",
  "u_peak._7953_",
  "u_peak._7954_",
  "u_peak._7955_",
  "u_peak._7956_",
  "u_peak._7957_",
  "u_peak._7958_",
  "u_peak._7959_",
  "u_peak._7960_",
  "u_peak._7961_",
  "u_peak._7962_",
  "u_peak._7963_",
  "u_peak._7964_",
  "u_peak._7965_",
  "u_peak._7966_",
  "u_peak._7967_",
  "u_peak._7968_",
  "u_peak._7969_",
  "u_peak._7970_",
  "u_peak._7971_",
  "u_peak._7972_",
  "u_peak._7973_",
  "u_peak._7974_",
  "u_peak._7975_",
  "u_peak._7976_",
  "u_peak._7977_",
  "u_peak._7978_",
  "u_peak._7979_",
  "u_peak._7980_",
  "u_peak._7981_",
  "u_peak._7982_",
  "u_peak._7983_",
  "u_peak._7984_",
  "u_peak._7985_",
  "u_peak._7986_",
  "u_peak._7987_",
  "u_peak._7989_",
  "u_peak._7990_",
  "u_peak._7991_",
  "u_peak._7992_",
  "u_peak._7993_",
  "u_peak._7994_",
  "u_peak._7995_",
  "u_peak._7996_",
  "u_peak._7997_",
  "u_peak._7998_",
  "u_peak._7999_",
  "u_peak._8000_",
  "u_peak._8001_",
  "u_peak._8002_",
  "u_peak._8003_",
  "u_peak._8004_",
  "u_peak._8005_",
  "u_peak._8006_",
  "u_peak._9137_",
  "u_peak._9138_",
  "u_peak._9146_",
  "u_peak._9147_",
  "u_peak._9148_",
  "u_peak._9149_",
]
reason = "the fix of three input sequences is patched into the signed-off layout, whose pins, outline, tree and cells integration has read; the new flip-flops add sinks to the clock tree, and the cells left out are the gates that the patch replaces and that nothing reads after it"

# Targets of the patch, set from its plan before the sign-off ran: no start cell moved or
# resized, 352 new gates (2 of them buffers in front of new loads) and 16 new flip-flops with
# room for the repair of the touched paths, at most the 138 old gates that the patch lists as
# unread, and only the touched nets routed again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 138

[[goal]]
figure = "nets_rerouted"
max = 900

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
