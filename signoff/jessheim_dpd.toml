# ==============================================================================
# jessheim_dpd.toml : sign-off configuration of the flat block
# ==============================================================================

include = "signoff/jessheim_dpd.limits.toml"
design  = "design.json"
patience = 3

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
[files]
synth = "build/synth/jessheim_dpd.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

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
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Scan, added by the layout flow
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched after the floorplan"
