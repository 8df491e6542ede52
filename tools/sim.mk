# Four-state simulator for the bench
SIM4 = poppy sim

# Four-state run of the bench: file list, plusargs, log
define run_sim4
$(SIM4) -f $(1) --top tru_tb --seed 1 $(2) > $(3) 2>&1
endef
