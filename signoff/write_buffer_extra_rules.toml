include = ["signoff/write_buffer.limits.toml", "signoff/write_buffer_design.toml"]
name = "write_buffer"
patience = 8

# The kit's main and extra DRC rules on the same layout, run apart from the whole sign-off
# with --only drc and an output folder of its own, because the extra rules run on one core.
[decks]
extra_rules = true
