# ----------------------------------------------------------------------------
# csu_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/csu_top.limits.toml"
design  = "design.json"

[vars]
build = "build"

[files]
synth = "$build/csu_top/synth/csu_top.v"
def   = "$build/csu_top/final/csu_top.def"
gds   = "$build/csu_top/final/csu_top.gds"

[[mode]]
name = "func"
sdc  = ["constraints/csu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csu_top.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan shift port budgets (the specification gives func budgets only)
# ----------------------------------------------------------------------------

# shift keeps the func delays, which are small against the 40 ns period
[[timing.port]]
name      = ["mod_*", "scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["apb_*", "coinc_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]

# ----------------------------------------------------------------------------
# Hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name = "csu_part"
lef  = "$build/csu_part/views/csu_part.lef"
gds  = "$build/csu_part/final/csu_part.gds"
lib  = { slow = "$build/csu_part/views/csu_part_slow.lib", typical = "$build/csu_part/views/csu_part_typ.lib", fast = "$build/csu_part/views/csu_part_fast.lib" }


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches twenty chains by location after global placement, sixteen of them through the partitions, while the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Scan ports in func mode
# ----------------------------------------------------------------------------

# scan_en is 0 in func, so these ports reach only the scan inputs of the
# first flops and the scan outputs; they keep the shift budgets
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
