source $::env(PROJECT_ROOT)/flow/lib/resize.tcl

# The north spine, 100 um between the coefficient memories, takes every north pin's wire
# on Metal2 and Metal4 alone. At the common 0.65 derate on Metal2 its mouth overflowed, and
# at 0.55 Metal4 overflowed there by one track in two cells once the test ports' buffers
# and fanout trees were built at placement.
set_global_routing_layer_adjustment Metal2 0.45
