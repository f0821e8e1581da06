source flow/settings.tcl

# The routing ceiling is set one layer too high on purpose.
set max_routing_layer M8
