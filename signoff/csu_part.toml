# ----------------------------------------------------------------------------
# csu_part.toml : sign-off configuration of the partition
# ----------------------------------------------------------------------------

include = "signoff/csu_part.limits.toml"
design  = "designs/csu_part.json"

[vars]
build = "build"

[files]
synth = "$build/csu_part/synth/csu_part.v"
def   = "$build/csu_part/final/csu_part.def"
gds   = "$build/csu_part/final/csu_part.gds"

[[mode]]
name = "func"
sdc  = ["constraints/csu_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csu_part.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's in the specification
# ----------------------------------------------------------------------------

# module links: the top's 3.6 ns plus 0.4 ns for its stub, from the clock
# pin, since the top has no link_clk register to balance against
[[timing.port]]
name      = ["mod_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
against   = "pin"

# stream to the top's first merge level, registered on both sides
[[timing.port]]
name      = ["str_data*", "str_valid", "str_idle"]
modes     = ["func"]
output_ns = [0.0, 4.79]

[[timing.port]]
name      = ["str_ready", "cfg_idle_cycles*"]
modes     = ["func"]
input_ns  = [0.0, 3.90]

[[timing.port]]
name      = ["mod_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
against   = "pin"

[[timing.port]]
name      = ["str_*", "cfg_*", "scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches four chains by location after global placement, while the RTL ties scan_out low"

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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_pair[*].u_fifo_read.read_gray", "g_pair[*].u_fifo_write.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage[1]", "u_link_reset_sync.stage[1]"]
reason = "each domain's synchronized reset reaches the other domain as a level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["link_rst_n"]
to     = ["u_link_reset_sync.stage"]
reason = "port reset, asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage"]
reason = "port reset, asserted asynchronously and released through the reset synchronizer"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/csu_part.lef"
built     = "$build/handoff/lef/csu_part.lef"

[[rebuilt]]
committed = "views/csu_part_slow.lib"
built     = "$build/handoff/lib/csu_part_slow.lib"

[[rebuilt]]
committed = "views/csu_part_typ.lib"
built     = "$build/handoff/lib/csu_part_typ.lib"

[[rebuilt]]
committed = "views/csu_part_fast.lib"
built     = "$build/handoff/lib/csu_part_fast.lib"

[[rebuilt]]
committed = "views/csu_part_reserved.lef"
built     = "$build/handoff/lef/csu_part_reserved.lef"

[[rebuilt]]
committed = "views/csu_part_func_slow.sdc"
built     = "$build/handoff/sdc/csu_part_func_slow.sdc"

[[rebuilt]]
committed = "views/csu_part_func_fast.sdc"
built     = "$build/handoff/sdc/csu_part_func_fast.sdc"

[[rebuilt]]
committed = "views/csu_part_shift_slow.sdc"
built     = "$build/handoff/sdc/csu_part_shift_slow.sdc"

[[rebuilt]]
committed = "views/csu_part_shift_fast.sdc"
built     = "$build/handoff/sdc/csu_part_shift_fast.sdc"
