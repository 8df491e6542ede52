# Physical flow settings of the 1.0625 GHz grade's power revision, on top
# of flow/settings.tcl (um unless noted)

# Pins at the grade's positions, from its layout handed over
set pin_table flow/pins.tsv

# Spare groups placed with the design, on the spare bases' grid
set spares_in_placement 1
