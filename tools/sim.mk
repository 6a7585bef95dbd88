# Simulator runs of the project's own checks, with Poppy

POPPY       ?= poppy
SIM_THREADS ?= 4
SIM_SEED    ?= 1
SIM_TIMEOUT ?= 1800

# plusargs of the bench, such as +test=NAME
SIM_PLUSARGS ?=

# Sign-off runs the bench with every register starting at zero, and a bench run
# here does the same with SIM_ZERO_START = 1. Otherwise registers start unknown.
SIM_ZERO_START ?= 0

# Runs with the kit's cell models (SIM_CELLS = 1) leave out the cells' timing,
# because the checks are functional.
SIM_CELLS ?= 0

.PHONY: simulate
simulate:
	@test -n "$(SIM_FILES)" -a -n "$(SIM_TOP)" -a -n "$(SIM_LOG)" || { echo "simulate needs SIM_FILES, SIM_TOP and SIM_LOG"; exit 1; }
	@$(POPPY) --version > $(SIM_LOG)
	timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
	    $(if $(filter 1,$(SIM_CELLS)),-nospecify) $(if $(filter 1,$(SIM_ZERO_START)),--x-initial 0) \
	    $(SIM_PLUSARGS) >> $(SIM_LOG) 2>&1
