# LAYER ADJUSTMENTS
# Detailed routing time on this kit follows the crowding of Metal2. Keeping more of Metal2 and Metal3 free
# leaves the pins their access and pushes the long wires up to Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
