set_routing_layers -signal M2-M8 -clock M4-M7
