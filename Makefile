# Pictor-DTUQ: the partition dtuq_pair and the top dtuq

.DEFAULT_GOAL := help
SHELL := /bin/bash

include flow/dtuq_pair.mk
include flow/dtuq.mk
include scripts/checks.mk

SIGNOFF_THREADS ?= 8

.PHONY: help ci lock function function-dtuq_pair function-dtuq early early-dtuq_pair early-dtuq model

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make model       the Murphi models of the reorder queue"
	@echo "make dtuq_pair-place, dtuq-place   a level through placement repair"
	@echo "make dtuq_pair-final, dtuq-final   a level to GDS"
	@echo "make own-checks-dtuq_pair, own-checks-dtuq   the project's own sign-off scripts"

# every landing: sources against the limits, the bench and its mutants, the
# partition's placement and its equivalence, and the constraints of both levels
ci: lock function dtuq_pair-place dtuq_pair-check dtuq_pair-equiv early

lock:
	signoff lock

function: function-dtuq_pair function-dtuq

function-dtuq_pair:
	signoff run signoff/dtuq_pair.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/dtuq_pair.function

function-dtuq:
	signoff run signoff/dtuq.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/dtuq.function

early: early-dtuq_pair early-dtuq

early-dtuq_pair: dtuq_pair-early

early-dtuq: $(dtuq_BUILD)/1_2_yosys.v
	signoff run signoff/dtuq.toml --early $< -j $(SIGNOFF_THREADS) --out build/signoff/dtuq.early.synth

model:
	$(MAKE) -C model

# The placed database is written with the placed DEF, and the top's views
# read it, so parallel runs must wait for the DEF.
$(dtuq_pair_BUILD)/3_6_place_repair_timing.odb: $(dtuq_pair_BUILD)/3_6_place_repair_timing.def ;
