# clock trunk layers, for the routing stages after their set_routing_layers

# The global router gives the clock layer range only to clock nets that drive no register clock pin, the trunk
# nets from the root to the inputs of the last-level buffers, gates and delay buffers included. Leaf nets keep the
# signal layers. This alone does not hold the trunks to M6 and M7: where a trunk stretch runs along an M6
# feedthrough group, the router's layer assignment moves it to M4 or M5 without reporting overflow. A trial route
# of the clock nets alone still broke the trunk rule in 906 places.
set_routing_layers -clock M6-M7
