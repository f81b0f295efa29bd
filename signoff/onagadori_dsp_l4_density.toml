# ==============================================================================
# onagadori_dsp_l4_density.toml : the derivative with the kit's density rules
# ==============================================================================
# Run alone as 'signoff run ... --only drc' with its own --out, beside the
# derivative's whole sign-off, on the filled GDS that it is handed off with.

include = "signoff/onagadori_dsp_l4.toml"

[decks]
density     = true
extra_rules = false
