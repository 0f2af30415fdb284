# Repair on the routed layout

# Repair limits and timing on extracted wires
# The nets into and out of the coincidence stack's channel run round the stack, and repairs on
# global routes leave some of them over the slew and load limits. The margins cover the sign-off's
# maximum RC, 12% over nominal, and the slews it reads on nets that the repair prices roughly.
# Rounds that lose are taken back.
set rules $::env(RCX_RULES)
repair_routed_timing -rounds 3 -hold_margin 0.05 -extract_args "-ext_model_file $rules -exact" \
  -design_args "-slew_margin 30 -cap_margin 20"

# Route once more
# Extraction drops the router's patches, so the database is written from a fresh route.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
