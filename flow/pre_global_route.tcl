# Before global route

# Give the upright layers back some capacity
# The first global route overflowed only on upright edges, in the gaps between the northern memory
# stacks and beside the coincidence stack, where tracks were still free under the derate set at the floorplan.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal4 0.05

# Give Metal5 back some capacity
# At the locked outline the last overflow was horizontal, in the merger's rows where a TopMetal1
# strap's via stacks take tracks on every layer below it. Metal5 carries a fifth of the demand and
# had free tracks there.
set_global_routing_layer_adjustment Metal5 0.05
