# timing repair of a routed database on extracted parasitics, rerouted in place
# sourced by the layout's ECO script, which has read the design, the constraints and the libraries
repair_routed_timing -setup_margin $::env(RLS_ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $rules]
set markers [finish_route]
