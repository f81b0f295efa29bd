# ==============================================================================
# onagadori_dsp.toml : sign-off configuration of the block
# ==============================================================================

include = "signoff/onagadori_dsp.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/onagadori_dsp.v"

# ------------------------------------------------------------------------------
# SRAM macros (the kit's views)
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes (one SDC; sign-off sets SIGNOFF_MODE)
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/onagadori_dsp.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/onagadori_dsp.sdc"]

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------
# The chain ports have no functional budget in the specification; they keep
# two fifths of the core period, like the neighbour's audio budgets.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
