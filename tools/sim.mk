# Four-state simulator for the bench
SIM4 = poppy sim
