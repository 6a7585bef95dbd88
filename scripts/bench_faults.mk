# Faults in tests/cases that name a bench run: each must fail that run with its
# own message, on a copy of the tree (the late change's patched tree where the
# fault says so), and each named run must pass without a fault. Not part of ci.

BENCH_FAULTS_BUILD   ?= build/bench_faults
BENCH_FAULTS_THREADS ?= 2
BENCH_FAULTS         ?= $(shell grep -l '^\(.* \)\?Run: +test=' tests/cases/*.patch)

BENCH_SIMULATE = $(MAKE) -s -f tools/sim.mk simulate SIM_THREADS=$(BENCH_FAULTS_THREADS) SIM_TIMEOUT=600 \
                 SIM_FILES={files} SIM_TOP={top} SIM_LOG={log} SIM_PLUSARGS={plusargs} SIM_CELLS=1 SIM_ZERO_START=1

.PHONY: bench-faults
bench-faults:
	$(PYTHON) scripts/bench_faults.py --out $(BENCH_FAULTS_BUILD) --cells $(KIT_CELLS) \
	    --simulate "$(BENCH_SIMULATE)" $(BENCH_FAULTS)
