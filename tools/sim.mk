# Simulator of the project's own checks

SIM_EXE ?= poppy
SIM_SEED ?= 1
SIM_THREADS ?= 4

# Four-state run of a file list: compiles and runs at once, exits 1 on $error.
# Cell timing is left out, since the checks are cycle based.
sim_run = $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED) -f $(1) --top $(2)
