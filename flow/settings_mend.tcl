# Physical flow settings of both grades' layouts from release 1.8, on top of
# flow/settings.tcl (um unless noted). Each grade's clock and port budgets
# come from its constraints.

# Pins at the grades' common positions
set pin_table flow/pins.tsv

# Spare groups placed with the design, on the spare bases' grid
set spares_in_placement 1

# cfg_ready falls with rst_n through the reset synchronizer's clear, so every
# stage times the flip-flops' clear arcs, and repair and the Vt recovery ECO
# keep that path within rst_n's max delay.
set sta_preset_clear_arcs_enabled 1

# scan_en's hold at its shift-mode input delay is repaired with the rest
set scan_enable_hold 1
