include = ["signoff/write_buffer.limits.toml", "signoff/write_buffer_design.toml"]
patience = 2

# The extra rules run on one core and take most of an hour at this size, so the whole run leaves
# them out, as a release run of over 10,000 cells does. write_buffer_extra_rules.toml runs them.
[decks]
extra_rules = false
