# fails: layers
# Signals routed up to M7, which belongs to the top.
export MAX_ROUTING_LAYER = M7
