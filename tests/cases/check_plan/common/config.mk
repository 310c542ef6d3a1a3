# Settings of the check's test design
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
