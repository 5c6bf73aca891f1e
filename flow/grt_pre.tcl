# GLOBAL ROUTE LAYERS
# trial_9's global route, with the platform's 25% reduction on every layer, used M2 and M3 at 45% and 51% and M6
# and M7 at 19% and 12%, and the detailed router's violations were mostly on M2 and M3 (runs/trial_8_route.rst).
# Half of M2 and 40% of M3 held back, with less held back on M6 and M7, moved 28% of the M2 demand and 21% of the
# M3 demand upward on the same database with no overflow and the same wire length (runs/trial_11.rst). Set in the
# global route's own hook, so that placement does not read it. The ECO's incremental route sources it too.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
puts "Global route hook: layer adjustments M2 0.50, M3 0.40, M4 and M5 as the platform sets them, M6 and M7 0.15"
