# Routing layers for placement

# Route signals and the clock on Metal2 to Metal5 only
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserve a moderate share of every layer
# The placer's congestion model reads these, so they stay below the
# global router's own settings to avoid inflating the cells.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
