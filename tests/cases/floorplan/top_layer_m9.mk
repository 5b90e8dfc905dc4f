# Placement settings that route signals up to M9

export MAX_ROUTING_LAYER = M9
