# Pictor-DTUQ: the partition dtuq_pair and the top dtuq

.DEFAULT_GOAL := help
SHELL := /bin/bash

include flow/dtuq_pair.mk
include flow/dtuq.mk
include scripts/checks.mk
include eco/eco.mk

SIGNOFF_THREADS ?= 8

.PHONY: help ci lock function function-dtuq_pair function-dtuq early early-dtuq_pair early-dtuq model

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make model       the Murphi models of the reorder queue"
	@echo "make dtuq_pair-place, dtuq-place   a level through placement repair"
	@echo "make dtuq_pair-final, dtuq-final   a level to GDS"
	@echo "make own-checks-dtuq_pair, own-checks-dtuq   the project's own sign-off scripts"
	@echo "make eco-tree     the RTL and bench with the late change, in build/eco/tree"
	@echo "make dtuq_pair_eco-final, dtuq_pair_eco-abstract, dtuq_eco-final   the late change on the routed layouts"

# every landing: sources against the limits, the bench and its mutants, the
# partition's placement and its equivalence, the constraints of both levels,
# and the top's feed points against its grid file
ci: lock function dtuq_pair-place dtuq_pair-check dtuq_pair-equiv early dtuq-feed-points-check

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

# Sign-off of every level from a clean checkout: both levels to GDS, the
# sign-off command on each, then the project's own checks, which read the
# command's parasitics and reports.

.PHONY: signoff signoff-dtuq_pair signoff-dtuq handoff

signoff: signoff-dtuq_pair own-checks-dtuq_pair signoff-dtuq own-checks-dtuq

signoff-dtuq_pair: dtuq_pair-final
	signoff run signoff/dtuq_pair.toml -j $(SIGNOFF_THREADS) --out $(PAIR_SIGNOFF)

signoff-dtuq: dtuq-final signoff-dtuq_pair
	signoff run signoff/dtuq.toml -D pair_views=$(DTUQ_PAIR_VIEWS) \
	    -j $(SIGNOFF_THREADS) --out $(TOP_SIGNOFF)

# Hand-off views for chip integration: layout, abstract, timing views by
# corner, netlist, sign-off parasitics by corner and the constraints, for the
# partition and for the assembled subsystem.
HANDOFF ?= build/handoff

handoff: dtuq-final dtuq_pair-abstract dtuq-abstract
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/dtuq_pair $(HANDOFF)/dtuq
	cp $(dtuq_pair_BUILD)/6_final.gds $(HANDOFF)/dtuq_pair/dtuq_pair.gds
	cp $(dtuq_pair_BUILD)/6_final.v $(HANDOFF)/dtuq_pair/dtuq_pair.v
	cp $(DTUQ_PAIR_VIEW_FILES) $(HANDOFF)/dtuq_pair/
	cp flow/dtuq_pair/func.sdc flow/dtuq_pair/shift.sdc flow/dtuq_pair/interfaces.sdc $(HANDOFF)/dtuq_pair/
	for corner in SS FF TT; do cp $(PAIR_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/dtuq_pair/dtuq_pair_$$corner.spef; done
	cp $(dtuq_BUILD)/6_final.gds $(HANDOFF)/dtuq/dtuq.gds
	cp $(dtuq_BUILD)/6_final.v $(HANDOFF)/dtuq/dtuq.v
	cp $(DTUQ_VIEW_FILES) $(HANDOFF)/dtuq/
	cp flow/dtuq/func.sdc flow/dtuq/shift.sdc $(HANDOFF)/dtuq/
	for corner in SS FF TT; do cp $(TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/dtuq/dtuq_$$corner.spef; done
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST
