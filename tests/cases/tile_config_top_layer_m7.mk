export DESIGN_NAME = nx_tile
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
