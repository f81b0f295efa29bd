# ==============================================================================
# onagadori_dsp_eco_density.toml : onagadori_dsp_eco with the kit's density rules
# ==============================================================================
# The configuration of onagadori_dsp_eco with the density rules on and the extra
# rules left out, run alone as 'signoff run ... --only drc' with its own
# --out. The block carries fill cells but no metal, active or poly fill, so
# its figures say what chip integration's fill has to supply.

include = "signoff/onagadori_dsp_eco.toml"

[decks]
density     = true
extra_rules = false
