# Simulation runs of the test scripts

SIMULATE := tools/simulate.sh
SIM_THREADS := 4
SIM_SEED := 1
