# Global routing layers and capacity for the routing stage

# The floorplan's script is read again in this session, so that global
# routing starts from the placer's layer adjustments.
source $::env(FASTROUTE_TCL)

# The horizontal layers get more room than the placer assumed. Every signal
# of an east column channel leaves through its west mouth, and the tiles
# under the grid's vertical straps there kept one track over capacity with
# Metal3 at 0.25 and Metal5 at 0.1, however many rounds the router ran. The
# die as a whole uses under a third of Metal3.
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal5 0.05

# Setup repair at this stage resizes, swaps pins, clones and splits loads,
# but adds no rebuffer chains. Removing chains after global routing crashed
# in the global router (remove_buffers, signal 11 in GlobalRouter::removeNet).
set ::env(SETUP_MOVE_SEQUENCE) "sizeup,swap,clone,split"
