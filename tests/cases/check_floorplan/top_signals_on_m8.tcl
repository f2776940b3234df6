# Signal routing allowed up to M8, which the specification keeps for power.
set max_routing_layer M8
set signal_layers M2-M8
