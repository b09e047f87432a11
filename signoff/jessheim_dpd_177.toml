# ==============================================================================
# jessheim_dpd_177.toml : sign-off of the flat block, 177.333 MHz grade
# ==============================================================================

# The same layout as jessheim_dpd.toml (133 MHz), judged at the faster grade.
# design_177.json differs from design.json only in its clock periods and grade
# constraints (make design-grades), so the bench runs at 5.639 ns, the workload
# with fb_clk at four clk periods (22.556 ns); power and IR take its activity.
include = ["signoff/jessheim_dpd_177.limits.toml", "signoff/jessheim_dpd.feed.toml"]
design  = "design_177.json"
patience = 3

# Release 3.1 is the full-flow layout with spare cells. A copy of a layout
# can be judged while the flow goes on: -D layout=FOLDER
[vars]
layout = "build/pnr"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
[files]
synth = "build/synth/jessheim_dpd.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# The layout is built on the kit's own technology LEF, not the flow platform's
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/grade_177.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Scan ports in shift: a quarter of the 40 ns shift period each way
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# ------------------------------------------------------------------------------
# Scan, added by the layout flow
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched after the floorplan"

# ------------------------------------------------------------------------------
# Hand-off views, rebuilt by make views
# ------------------------------------------------------------------------------
# The committed abstract and timing models must equal the ones built from the
# routed layout, so a change of layout brings new views with it.
[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

# ------------------------------------------------------------------------------
# Crossings between clk and fb_clk, and the resets
# ------------------------------------------------------------------------------
# Shift runs both clocks from the tester and takes no entry.
[[crossing]]
scheme = "synchroniser"
from   = ["u_feedback_fifo.read_gray", "u_feedback_fifo.write_gray"]
modes  = ["func"]
reason = "Gray-coded feedback FIFO pointers, one bit a step, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_feedback_fifo.g_entry[*].entry_word"]
to     = ["u_feedback_fifo.pop_i", "u_feedback_fifo.pop_q"]
modes  = ["func"]
reason = "FIFO words are read only when the synchronized write pointer shows them written, and the writer cannot reach them again before they are freed"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_feedback_fifo.u_write_reset.meta", "u_feedback_fifo.u_write_reset.synced",
          "u_reset_sync.meta", "u_reset_sync.synced", "u_clocked_reset_sync.sample"]
modes  = ["func"]
reason = "rst_n clears the port registers at once through u_reset_sync and the rest of the core at a clk edge through u_clocked_reset_sync, whose two flops have no reset, so that no SRAM input changes between edges; both are released by their synchronizers, and in fb_clk it asserts the FIFO write reset at once and releases it through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fb_rst_n"]
to     = ["u_feedback_fifo.u_write_reset.meta", "u_feedback_fifo.u_write_reset.synced",
          "u_feedback_fifo.u_reset_seen.meta"]
modes  = ["func"]
reason = "feedback reset asserts at once in fb_clk and is released through its synchronizer; clk sees its level through a two-flop synchronizer"
