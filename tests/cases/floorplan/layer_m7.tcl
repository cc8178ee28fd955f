# Case: the flow's settings let signals route on M7.
# expect: routing_layers
# env: MAX_ROUTING_LAYER=M7
