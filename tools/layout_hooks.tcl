# repair_timing closes every endpoint within reach, not only the worst
set_opt_config -close_reachable 1
