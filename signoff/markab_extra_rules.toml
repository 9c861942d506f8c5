include = ["signoff/markab.limits.toml", "signoff/markab_design.toml"]
name = "markab"
patience = 16

# The kit's main and extra DRC rules on the same layout, run apart from the whole sign-off
# with --only drc and an output folder of its own, because the extra rules run on one core.
[decks]
extra_rules = true
