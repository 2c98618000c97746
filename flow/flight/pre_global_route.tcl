# ==========================================================================
# pre_global_route.tcl : the flight's global routing, the base's hook first
# ==========================================================================

# The flight's monitor channels of lanes 2 to 5 sit at the west ends of
# their lane fences, east of the delay-line array, so their samples run
# from the input registers at the array's west edge through the two
# channels, beside the deskew outputs that the base routes there. The
# flight's first global route with the monitor in the lane fences (run f2)
# stopped on 470 overflows in 432 global-routing cells, about one track
# over in each, most at x = 750 to 900 um and y = 600 to 1,250 um: the
# channels' east ends and the Metal5 over the delay-line SRAMs beside
# them, where the nets turn towards the lane fences. The base keeps 0.3,
# 0.2, 0.1 and 0.1 of Metal2 to Metal5 in reserve (flow/pre_global_route.tcl);
# the flight keeps less. A region adjustment cannot give capacity back,
# since it reduces what the layer adjustment leaves, so the layers' own
# reserve is halved on Metal2 and Metal3. The second attempt, with
# half of it on every layer, routed without overflow, but the incremental
# route after the repairs' buffers stopped on 4 overflows at the
# same place (GRT-0232, with GRT-0704 advising 0% on the 5% layers), so
# Metal4 and Metal5, which the array's east end crosses, keep none.
source $::env(PROJECT_DIR)/flow/pre_global_route.tcl

foreach {layer adjustment} {Metal2 0.15 Metal3 0.1 Metal4 0.0 Metal5 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
}
puts "Flight: layer reserve 0.15, 0.1, 0 and 0 on Metal2 to Metal5"
