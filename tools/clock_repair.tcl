# the routed trees evened out by skew alone, in up to four kept rounds; the tool routes and extracts each round
# itself, and keeps a round only where a clock gains
repair_clock_tree -max_skew 0.1 -no_timing -rounds 4 -more_rounds -route_args {-top_routing_layer Metal5} \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
