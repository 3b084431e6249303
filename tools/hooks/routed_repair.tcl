# Repair on extracted routes
# laypnr's repair_routed_timing extracts, repairs limits, setup and hold,
# routes the changed nets again and undoes a round that makes timing worse.
# It extracts with the technology LEF's resistances (-lef_res), which read
# the long nets round the macro strips about as slow as sign-off does.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $rules_file -lef_res] -repair_args {-skip_pin_swap} \
    -design_args [list -cap_margin $route_cap_margin -slew_margin $route_slew_margin]
