# ----------------------------------------------------------------------------
# csu_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/csu_top.limits.toml"
design  = "design.json"

[files]
synth = "build/csu_top/synth/csu_top.v"
def   = "build/csu_top/final/csu_top.def"
gds   = "build/csu_top/final/csu_top.gds"

[[mode]]
name = "func"
sdc  = ["constraints/csu_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/csu_top.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
