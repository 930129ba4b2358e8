# routing resources
# the first full pass started detailed routing with 45,164 violations, most of them M2 end-of-line
# keep-outs and shorts among pin accesses, with M2 at 44.5% of the capacity that global routing had
# assumed. M2 and M3 keep more room for pin access, and the upper layers are offered in full.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# repair effort at global route
# setup was met at the tree, and each repair move here costs a new route estimate (about 3 s), so
# setup repair takes only the worst 5% of failing endpoints. hold repair runs in full, since the eco
# after detailed routing can only swap flavours.
set ::env(TNS_END_PERCENT) 5
