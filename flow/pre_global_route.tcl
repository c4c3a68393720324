source [file join [file dirname [info script]] padding.tcl]

# ROUTING CAPACITY
# Stock adjustment of 0.2 on every layer packs met1 and met2 too tightly for
# detailed routing round the SRAM pins.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
