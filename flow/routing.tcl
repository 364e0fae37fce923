# signals on Metal2 to Metal5 with pin access on Metal1, supplies above
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# wire estimates from the platform's correlation to extraction
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
