# repair_timing closes every endpoint within reach, not only the worst
set_opt_config -close_reachable 1

# options of the tree builder and the router beyond OpenROAD's
# The skew bound keeps registers on port paths within 30 ps of the mean
# arrival, and the slew aim leaves room under the 60 ps clock slew limit.
set ::tool_options {
    clock_tree_synthesis {-max_skew 30 -max_slew 55}
}
