# GLOBAL ROUTE CAPACITY
# Detailed routing of run r05 left most of its first-pass violations on M2
# (end-of-line keep-out, shorts, spacing), the layer of the cell pins, while
# M4 to M7 stayed under a quarter used. More of M2 and M3 is held back from
# global routing, and only here, so that the placer does not see it.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
