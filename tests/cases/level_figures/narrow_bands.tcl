set band_width 4.0
set band_pitch 24.0
set band_layers {M7 V6 V7}
