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
