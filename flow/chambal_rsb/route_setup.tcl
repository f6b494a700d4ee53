# Global route settings

# Give M6 back some of the tracks that the platform holds in reserve. Over
# the context banks M2 and M4 are blocked, so M6 is the only horizontal
# layer there, and with the platform's 0.25 one gcell edge at a bank's pin
# edge overflowed by one track. At 0.15 the edge at the west pair's east
# pins (7 tracks) overflowed by one again once the partitions' pin buffers
# were trimmed for the routed balance, with free tracks on it.
set_global_routing_layer_adjustment M6 0.10
