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

# Route the clock port's net without the root's wide spacing
# The clk pin sits at the notch's inner corner, and its net runs from there through the crowded rows north-east of
# the corner to the root buffer. At twelve lanes the corner falls inside a gcell, the notch takes two thirds of that
# gcell's upright tracks, and the rule's double spacing took two of the five left, so the first global route ran one
# track over there. At sixteen lanes the net crossed the gcells north-east of the corner that the repairs then left
# one to five tracks over. Without the rule on this one net both levels end global route with no edge over (run 19).
set clock_port_net [[ord::get_db_block] findNet clk]
$clock_port_net setNonDefaultRule NULL
puts "global route: clk leaves the corner without the root rule"
