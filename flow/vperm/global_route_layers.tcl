# LAYERS OVER THE PARTITIONS
# The global router closes the top routing layer over a block whose obstructions reach the layer
# just below it, which shuts M7 over the partitions and leaves the outer partitions' crossings no
# way through. M8 is therefore offered to it with no capacity. M7 then stays open over the
# partitions, and no signal goes to M8, which carries power. global_route_repair.tcl sets the
# layers back to M2-M7 for detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0

# DEFAULT VIAS
# The router also halves a layer's capacity above a block's obstructions on the layer below when
# the layer's default via is long along its tracks. Its default via for M7 is VIA78, up to the
# power layer, whose M7 enclosure is 54 nm long on a 64 nm pitch, so M7 kept half of its tracks
# over the partitions, and a third after the usual reserve. Naming VIA12 to VIA67 as the router's
# defaults gives M7 none, and its full capacity. The detailed router chooses its vias without this
# property, which is removed again after global routing.
set tech [ord::get_db_tech]
foreach name $::env(TOP_GRT_VIAS) {
    odb::dbStringProperty_create [$tech findVia $name] OR_DEFAULT 1
}

# CAPACITY
# Over the partitions M7 carries only the crossings, straight wires without a via, so it keeps no
# reserve. M3 and M5 keep none either, for the west strip beside the inner partitions: cells
# placed there reach each other only north and south, since every way east crosses a partition.
# With reserves of 15% on M3 and 10% on M5 the strip left an overflow of 36 after 60 rounds, and
# without them 2 in one gcell, so the strip also needs fewer of the spine's cells.
set_global_routing_layer_adjustment M7 0
set_global_routing_layer_adjustment M5 0
set_global_routing_layer_adjustment M3 0

# The spine's horizontal tracks: with the hold buffers of the repair after the tree, the top's
# cells fill 78% of the rows, and the first global route with the common reserve of 25% on M4
# and M6 still counted about 40,000 horizontal overflows after 10 rounds, nearly all of them in
# the spine's middle, where the arbiter and network stages 3 to 5 lie. M4 and M6 keep 10%.
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M6 0.1
