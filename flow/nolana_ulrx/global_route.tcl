# layer adjustments
# the partitions' pins gather by the centre line, so the vertical layers there carry most of the
# spine's nets into them: Metal2 keeps less in reserve than in the partition, and Metal3 and above
# keep most of their tracks
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-Metal5 0.15
