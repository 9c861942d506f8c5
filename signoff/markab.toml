include = ["signoff/markab.limits.toml", "signoff/markab_design.toml"]
patience = 4

# The extra rules run on one core and take over an hour on a die of this size, so the whole run leaves
# them out, as a release run of over 10,000 cells does. markab_extra_rules.toml runs them.
[decks]
extra_rules = false
