# REPAIR SCOPE
# OpenROAD has no reset_path, so the STA command behind it is called.
sta::unset_path_exceptions -hold -to $::egress_outputs
sta::unset_path_exceptions -hold -from $::egress_ready
