# Over the SRAM columns M6 is the only horizontal layer and carries through-routes alone, since the
# banks' pins and obstructions stop at M4, so it keeps a tenth of its tracks in reserve, not the
# platform's quarter. M4 keeps 15% for the pin access of the stub strips and the gaps beside the band.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M4 0.15
