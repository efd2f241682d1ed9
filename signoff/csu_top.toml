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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.load_request", "u_cfg_sync.load_ack", "u_cfg_sync.reload_request",
          "u_counters.snapshot_request", "u_counters.snapshot_ack"]
stages = 3
reason = "request and acknowledge toggles of the configuration transfer and the counter snapshot, on one stage more than the reset levels, so that an end sees the other's reset before a toggle that reset cleared"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.cfg_transfer"]
to     = ["u_cfg_sync.cfg"]
reason = "configuration copied into a transfer register that no reset changes, held stable in the APB domain from the request to the acknowledge, and loaded under an enable that follows from the synchronized request and the synchronized APB reset level"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.snapshot_core"]
to     = ["u_counters.snapshot_data"]
reason = "snapshot bank that no reset changes, held stable in the core domain from its capture to the next request, and copied under an enable that follows from the synchronized acknowledge while the synchronized core reset level is high"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "link_rst_n"]
to     = ["u_part*.core_rst_n", "u_part*.link_rst_n"]
reason = "the port resets pass to the partitions' own reset synchronizers, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from   = ["presetn", "core_rst_n", "link_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers pass the port resets straight through, and the tester holds them released while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["link_rst_n"]
to     = ["u_link_reset.stage"]
reason = "the link reset reaches the core's merge as a level through a two-flop synchronizer, where it acts as a synchronous flush"

[[crossing]]
scheme = "synchroniser"
from   = ["presetn", "core_rst_n"]
to     = ["u_cfg_sync.u_apb_ready_sync.stage", "u_apb_regs.u_core_ready_sync.stage"]
reason = "each port reset reaches the other domain's end of the configuration transfer and the counter snapshot as a level through a two-flop synchronizer, where it clears that end synchronously"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_regs.u_apb_rst_sync.stage"]
reason = "port reset, asserted asynchronously and released through the APB domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage", "u_cfg_sync.u_core_rst_sync.stage", "u_counters.u_core_rst_sync.stage"]
reason = "port reset, asserted asynchronously and released through the core domain's reset synchronizers"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run measures the goal figure on random singles first and then
# sends the paced workload of earlier releases, whose activity gives power
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["apb_pready"]
reason = "the APB slave has no wait states, so apb_pready is tied to 1"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "csu_apb_regs"
text   = ["default: begin"]
reason = "the configuration write case runs only under cfg_write, which decodes exactly its six items, so its default is unreachable"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------

# The top's Liberty views (about 4.7 MB each) are built only
[[rebuilt]]
committed = "views/csu_top.lef"
built     = "$build/handoff/lef/csu_top.lef"

[[rebuilt]]
committed = "views/csu_top_reserved.lef"
built     = "$build/handoff/lef/csu_top_reserved.lef"

[[rebuilt]]
committed = "views/csu_top_func_slow.sdc"
built     = "$build/handoff/sdc/csu_top_func_slow.sdc"

[[rebuilt]]
committed = "views/csu_top_func_fast.sdc"
built     = "$build/handoff/sdc/csu_top_func_fast.sdc"

[[rebuilt]]
committed = "views/csu_top_shift_slow.sdc"
built     = "$build/handoff/sdc/csu_top_shift_slow.sdc"

[[rebuilt]]
committed = "views/csu_top_shift_fast.sdc"
built     = "$build/handoff/sdc/csu_top_shift_fast.sdc"

# ----------------------------------------------------------------------------
# Goals against release 1.2 (run record R15)
# ----------------------------------------------------------------------------

# Release 2.0 changes the delayed window and keeps release 1.2's hold margin
# and release 1.0.1's setup margin at the slow corner. Its power and wire
# length grow with the delayed window and are reported against release 1.2
# in its run record, unit by unit, in place of a goal.
[[goal]]
figure = "setup_slack_ns"
min    = 0.148

[[goal]]
figure = "hold_slack_ns"
min    = 0.093

# ----------------------------------------------------------------------------
# Record-limited rate
# ----------------------------------------------------------------------------

# Random singles at the full rate under policy 1 give 0.87 records a single,
# so the bound of the Normanton-CSU specification (section 2.4) is one single
# a cycle. The bench measures it over at least 2,500 cycles, within 2%.
[[goal]]
figure = "bench_policy1_singles_per_kcycle"
min    = 980

# The same stream under ring_min 2 gives about one record a single. The
# figure is the measured rate's share of its bound, per mille.
[[goal]]
figure = "bench_policy1_dense_share_per_mille"
min    = 980
