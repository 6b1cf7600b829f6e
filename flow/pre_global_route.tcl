# Global routing capacity

# The stock quarter kept back on every layer left one overflowing M4 edge where the horizontal buses reach the
# lanes. Keep back a fifth of M4 only, and only here, so that placement still sees the stock figure.
set_global_routing_layer_adjustment M4 0.20
