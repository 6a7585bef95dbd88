# Pictor-DTUQ: the partition dtuq_pair and the top dtuq

.DEFAULT_GOAL := help
SHELL := /bin/bash

include flow/dtuq_pair.mk
include flow/dtuq.mk
include scripts/checks.mk
include eco/eco.mk
include scripts/bench_faults.mk
include scripts/mutant_proofs.mk

SIGNOFF_THREADS ?= 8

.PHONY: help ci lock function function-dtuq_pair function-dtuq function-eco early early-dtuq_pair early-dtuq model

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make model       the Murphi models of the reorder queue"
	@echo "make dtuq_pair-place, dtuq-place   a level through placement repair"
	@echo "make dtuq_pair-final, dtuq-final   a level to GDS"
	@echo "make own-checks-dtuq_pair, own-checks-dtuq   the project's own sign-off scripts"
	@echo "make eco-tree     the RTL and bench with the late change, in build/eco/tree"
	@echo "make bench-faults  each fault in tests/cases against the bench run that must catch it"
	@echo "make mutant-proofs  the mutants that no bench run can catch, proved equal from reset"
	@echo "make dtuq_pair_eco-final, dtuq_pair_eco-abstract, dtuq_eco-final   the late change on the routed layouts"

# every landing: sources against the limits, the bench and its mutants in
# both states, the partition's placement and its equivalence, the constraints
# of both levels, and the top's feed points against its grid file
ci: lock function function-eco dtuq_pair-place dtuq_pair-check dtuq_pair-equiv early dtuq-feed-points-check

lock:
	signoff lock

function: function-dtuq_pair function-dtuq

function-dtuq_pair:
	signoff run signoff/dtuq_pair.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/dtuq_pair.function

function-dtuq:
	signoff run signoff/dtuq.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/dtuq.function

# the patched tree of the late change, through the partition's configuration
function-eco: eco-tree
	signoff run signoff/dtuq_pair_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	    --out build/signoff/dtuq_pair_eco.function

early: early-dtuq_pair early-dtuq

early-dtuq_pair: dtuq_pair-early

early-dtuq: $(dtuq_BUILD)/1_2_yosys.v
	signoff run signoff/dtuq.toml --early $< -j $(SIGNOFF_THREADS) --out build/signoff/dtuq.early.synth

model:
	$(MAKE) -C model

# The placed database is written with the placed DEF, and the top's views
# read it, so parallel runs must wait for the DEF.
$(dtuq_pair_BUILD)/3_6_place_repair_timing.odb: $(dtuq_pair_BUILD)/3_6_place_repair_timing.def ;

# The final stage writes the database, DEF, netlist and parasitics with the
# GDS, and the changed state starts from them. A make of the changed state's
# views or checks names the changed folders as the levels' build folders,
# whose final files come from the ECO and must not lead back to the flow.
ifneq ($(dtuq_pair_BUILD),$(ECO_LAYOUT))
$(foreach file,odb def v sdc spef,$(dtuq_pair_BUILD)/6_final.$(file)): $(dtuq_pair_BUILD)/6_final.gds ;
endif
ifneq ($(dtuq_BUILD),$(ECO_TOP))
$(foreach file,odb def v sdc spef,$(dtuq_BUILD)/6_final.$(file)): $(dtuq_BUILD)/6_final.gds ;
endif

# Sign-off of every level from a clean checkout, in both states: the frozen
# design and the design with the late change. Each level goes to GDS, then the
# sign-off command runs on it, then the project's own checks, which read the
# command's parasitics and reports. SIGNOFF_ARGS takes --record for a run that
# renews runs/signoff.csv.
SIGNOFF_ARGS ?=
PAIR_ECO_SIGNOFF ?= build/signoff/dtuq_pair_eco.full
TOP_ECO_SIGNOFF  ?= build/signoff/dtuq_eco.full

# the own checks of the changed state, on its layouts and sign-off runs. The
# top's layout is the frozen one, so the checks read it where the frozen
# state's checks do, as the changed top's sign-off does.
ECO_CHECKS = dtuq_pair_BUILD=$(ECO_LAYOUT) DTUQ_PAIR_VIEWS=$(ECO_LAYOUT)/abstract \
             PAIR_SIGNOFF=$(PAIR_ECO_SIGNOFF) TOP_SIGNOFF=$(TOP_ECO_SIGNOFF) CHECKS_BUILD=build/checks/eco \
             dtuq_pair_DESIGN=$(ECO_TREE)/designs/dtuq_pair.json dtuq_DESIGN=$(ECO_TREE)/designs/dtuq.json \
             ECO_FROM=$(dtuq_pair_BUILD)
# The changed state's hand-off names the changed top's folder, which holds
# copies of the frozen top's files and the GDS merged on the changed
# partition, so that its views do not overwrite the frozen state's.
ECO_STATE = $(ECO_CHECKS) dtuq_BUILD=$(ECO_TOP) ECO_TOP_FROM=$(dtuq_BUILD)

.PHONY: signoff signoff-frozen signoff-eco handoff handoff-frozen handoff-eco handoff-state

# $(call judged,COMMAND,STATUS_FILE): runs a sign-off step and keeps its exit
# status, so that one level's miss does not stop the others' runs and checks.
# make signoff then fails if any step failed.
define judged
	@mkdir -p $(dir $2)
	{ $1; }; echo $$? > $2
endef

SIGNOFF_FROZEN = $(PAIR_SIGNOFF).status $(TOP_SIGNOFF).status build/checks/dtuq_pair.status build/checks/dtuq.status
SIGNOFF_ECO    = $(PAIR_ECO_SIGNOFF).status $(TOP_ECO_SIGNOFF).status build/checks/eco/dtuq_pair.status \
                 build/checks/eco/dtuq.status

signoff: $(SIGNOFF_FROZEN) $(SIGNOFF_ECO)
	@failed=0; for file in $^; do echo "$$file: exit $$(cat $$file)"; [ "$$(cat $$file)" = 0 ] || failed=1; done; \
	exit $$failed

signoff-frozen: $(SIGNOFF_FROZEN)

signoff-eco: $(SIGNOFF_ECO)

$(PAIR_SIGNOFF).status: $(dtuq_pair_BUILD)/6_final.gds
	$(call judged,signoff run signoff/dtuq_pair.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS) --out $(PAIR_SIGNOFF),$@)

$(TOP_SIGNOFF).status: $(dtuq_BUILD)/6_final.gds
	$(call judged,signoff run signoff/dtuq.toml -D pair_views=$(DTUQ_PAIR_VIEWS) $(SIGNOFF_ARGS) \
	    -j $(SIGNOFF_THREADS) --out $(TOP_SIGNOFF),$@)

$(PAIR_ECO_SIGNOFF).status: $(ECO_LAYOUT)/6_final.gds | eco-tree
	$(call judged,signoff run signoff/dtuq_pair_eco.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS) --out $(PAIR_ECO_SIGNOFF),$@)

$(TOP_ECO_SIGNOFF).status: $(ECO_TOP)/6_final.gds | eco-tree dtuq_pair_eco-abstract
	$(call judged,signoff run signoff/dtuq_eco.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS) --out $(TOP_ECO_SIGNOFF),$@)

# The own checks read the sign-off runs' parasitics and reports.
build/checks/dtuq_pair.status: $(PAIR_SIGNOFF).status
	$(call judged,$(MAKE) --no-print-directory -k own-checks-dtuq_pair,$@)

build/checks/dtuq.status: $(TOP_SIGNOFF).status $(PAIR_SIGNOFF).status
	$(call judged,$(MAKE) --no-print-directory -k own-checks-dtuq,$@)

build/checks/eco/dtuq_pair.status: $(PAIR_ECO_SIGNOFF).status
	$(call judged,$(MAKE) --no-print-directory -k own-checks-dtuq_pair $(ECO_CHECKS),$@)

build/checks/eco/dtuq.status: $(TOP_ECO_SIGNOFF).status $(PAIR_ECO_SIGNOFF).status
	$(call judged,$(MAKE) --no-print-directory -k own-checks-dtuq $(ECO_CHECKS),$@)

# Hand-off views for chip integration, for each state: layout, abstract,
# timing views by corner, netlist, sign-off parasitics by corner and the
# constraints, for the partition and for the assembled subsystem.
HANDOFF ?= build/handoff

handoff: handoff-frozen handoff-eco

handoff-frozen: dtuq-final dtuq_pair-abstract
	$(MAKE) --no-print-directory handoff-state HANDOFF_STATE=$(HANDOFF)/frozen

handoff-eco: dtuq_eco-final dtuq_pair_eco-abstract
	$(MAKE) --no-print-directory handoff-state HANDOFF_STATE=$(HANDOFF)/eco $(ECO_STATE)

# One state's views; the layouts must exist, since this target builds only views.
handoff-state: dtuq-abstract
	rm -rf $(HANDOFF_STATE) && mkdir -p $(HANDOFF_STATE)/dtuq_pair $(HANDOFF_STATE)/dtuq
	cp $(dtuq_pair_BUILD)/6_final.gds $(HANDOFF_STATE)/dtuq_pair/dtuq_pair.gds
	cp $(dtuq_pair_BUILD)/6_final.v $(HANDOFF_STATE)/dtuq_pair/dtuq_pair.v
	cp $(DTUQ_PAIR_VIEW_FILES) $(HANDOFF_STATE)/dtuq_pair/
	cp flow/dtuq_pair/func.sdc flow/dtuq_pair/shift.sdc flow/dtuq_pair/interfaces.sdc $(HANDOFF_STATE)/dtuq_pair/
	for corner in SS FF TT; do cp $(PAIR_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_STATE)/dtuq_pair/dtuq_pair_$$corner.spef; done
	cp $(dtuq_BUILD)/6_final.gds $(HANDOFF_STATE)/dtuq/dtuq.gds
	cp $(dtuq_BUILD)/6_final.v $(HANDOFF_STATE)/dtuq/dtuq.v
	cp $(DTUQ_VIEW_FILES) $(HANDOFF_STATE)/dtuq/
	cp flow/dtuq/func.sdc flow/dtuq/shift.sdc $(HANDOFF_STATE)/dtuq/
	for corner in SS FF TT; do cp $(TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_STATE)/dtuq/dtuq_$$corner.spef; done
	cd $(HANDOFF_STATE) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
