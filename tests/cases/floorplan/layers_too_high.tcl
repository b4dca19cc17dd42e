set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
