set signal_layers      M2-M9
set clock_layers       M4-M7
set pin_layers_horizontal {M4 M6}
