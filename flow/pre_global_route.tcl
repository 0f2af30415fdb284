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

# Route the clock port's net without the root's wide spacing where the notch cuts the corner's gcell
# The clk pin sits at the notch's inner corner. Where that corner falls inside a gcell, the notch takes two
# thirds of the gcell's upright tracks, and the root rule's double spacing took two of the five left. The first
# global route then ran one track over there, with tracks free (run 19). At sixteen lanes the corner lies on a
# gcell line, and the rule stays.
source $::env(CDP_FLOW)/outline.tcl
set corner_offset [expr {fmod($::cdp_half, $::cdp_gcell)}]
if {$corner_offset > 0.001 && $corner_offset < $::cdp_gcell - 0.001} {
  set clock_port_net [$::cdp_block findNet clk]
  $clock_port_net setNonDefaultRule NULL
  puts "global route: clk leaves the corner's gcell without the root rule"
}
