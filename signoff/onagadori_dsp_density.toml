# ==============================================================================
# onagadori_dsp_density.toml : onagadori_dsp with the kit's density rules
# ==============================================================================
# The configuration of onagadori_dsp with the density rules on and the extra
# rules left out, run alone as 'signoff run ... --only drc' with its own
# --out by make signoff. Its figures are those of the filled GDS that the
# block is handed off with.

include = "signoff/onagadori_dsp.toml"

[decks]
density     = true
extra_rules = false
