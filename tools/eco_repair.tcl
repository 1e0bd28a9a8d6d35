# The router's own repair settings for the cones that a functional ECO copied in, which
# the ECO stages call by this name. They are laypnr's, not OpenROAD's, and so live here.

# Setup repair at high effort, with cones rebuilt from nets nearby and the ends within
# reach closed after the worst. Area is priced a little lower than the default, since
# the new cells are few, but not so low that upsizing crowds the routing (run 50).
proc repair_eco_setup {margin} {
    set_opt_config -effort high -keep_cones 0 -close_reachable 1 -area_per_period 5
    repair_timing -setup -setup_margin $margin -remap
}
