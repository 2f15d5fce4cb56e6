# layer adjustments
# a crowded Metal2 slows detailed routing most, so it keeps half its tracks in reserve; the mouths of
# the sram bands carry every sram net sideways, so Metal3 keeps nearly all of its tracks
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3-Metal5 0.15
