source $::env(PROJECT_DIR)/flow/scripts/global_route.tcl

# REPAIR SCOPE
# With both corners in one session the forwarded egr_clk takes the slow
# corner's latency at the fast one too, so hold at the egress ports reads about
# 4 ns short where each corner alone passes, and the repair would spend its
# passes there. Those hold checks stay out of the repair at global route, as
# at the tree (clock_tree.tcl), and come back in post_global_route.tcl.
set ::egress_outputs [get_ports {egr_data[*] egr_tag[*] egr_par egr_valid}]
set ::egress_ready [get_ports egr_ready]
set_false_path -hold -to $::egress_outputs
set_false_path -hold -from $::egress_ready
