# ==============================================================================
# post_route.tcl    Layout tool's repair on extracted routes
# ==============================================================================

# Sourced by flow/detail_route.tcl through POST_ROUTE_HOOK. Detours around
# the evidence column leave a few slew and load misses that the estimates of
# global routing did not show. The layout tool's own repair extracts, mends
# them, routes the changed nets again and takes back rounds that lose.
# The load margin goes to the repair of limits (repair_design) that the
# command runs once a slew or load limit is broken.
repair_routed_timing \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin  $::env(ROUTED_HOLD_MARGIN) \
  -design_args  [list -cap_margin $::env(ROUTED_CAP_MARGIN)] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
