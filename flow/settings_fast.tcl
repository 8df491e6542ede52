# Physical flow settings of the 1.2 GHz grade, on top of flow/settings.tcl
# (um unless noted). The outline, pins, grid and scan are the 1.0625 GHz
# grade's; only what the 833 ps clock calls for differs here.

# Pins at the 1.0625 GHz grade's positions, from its layout handed over
set pin_table flow/pins.tsv
