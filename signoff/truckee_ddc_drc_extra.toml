# The sign-off configuration with the kit's extra DRC rules on, for the drc
# check alone (make drc-extra). Everything else is signoff/truckee_ddc.toml's.
include = ["signoff/truckee_ddc.toml"]

[decks]
extra_rules = true
