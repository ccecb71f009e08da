# The spine's middle carries the crossbar's buses across about 80% of its
# horizontal tracks. M2 and M3 keep the platform's quarter for pin access;
# the upper layers hold no cell pins, so the global route plans with 90% of
# their tracks there, as the detailed router found them free (run L7).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
