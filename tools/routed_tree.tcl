# The router's own steps that flow/route.tcl calls by these names. Each is laypnr's
# command, not OpenROAD's, and so lives here (tools/README.rst).

# Evens out the routed clock trees: laypnr's repair_clock_tree resizes and moves tree
# cells, routes the changed nets again with the flow's detailed route options, extracts
# them with the given rules, and keeps a round only where it narrows a clock's skew
# without failing a check that held; rounds are judged against the skew bound in ps.
proc even_routed_clock_tree {skew rounds rules drc_report} {
    set route_args [list -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)]
    repair_clock_tree -no_timing -judge_by skew -max_skew $skew -rounds $rounds -more_rounds \
        -route_args $route_args -extract_args [list -ext_model_file $rules]
}
