# Before global route

# Give the upright layers back some capacity
# The first global route overflowed only on upright edges, in the gaps between the northern memory
# stacks and beside the coincidence stack, where tracks were still free under the derate set at the floorplan.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal4 0.05
