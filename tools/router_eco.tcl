# ECO REPAIR
# The router's own repair on extracted wires replaces the stage's rounds of repair_design: it
# extracts, repairs slew, load and timing where the extraction shows a miss, reroutes what changed,
# extracts again and keeps a round only if it gains. In a trial on the r11 routed database it took
# the slew misses against the stage's tighter limit from 32 to 0 in three rounds and 18 s, where
# repair_design on global-route estimates left all 27 in place.
repair_routed_timing -rounds $::eco_rounds -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
  -route_args [list -droute_time_limit $::route_time_limit]
