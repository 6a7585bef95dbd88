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

# A top's run reads its partition's report, which the partition's run empties
# first, so a top's run waits for its partition's.
$(TOP_SIGNOFF).status: $(dtuq_BUILD)/6_final.gds | $(PAIR_SIGNOFF).status
	$(call judged,signoff run signoff/dtuq.toml -D pair_views=$(DTUQ_PAIR_VIEWS) $(SIGNOFF_ARGS) \
	    -j $(SIGNOFF_THREADS) --out $(TOP_SIGNOFF),$@)

$(PAIR_ECO_SIGNOFF).status: $(ECO_LAYOUT)/6_final.gds | eco-tree
	$(call judged,signoff run signoff/dtuq_pair_eco.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS) --out $(PAIR_ECO_SIGNOFF),$@)

$(TOP_ECO_SIGNOFF).status: $(ECO_TOP)/6_final.gds | eco-tree dtuq_pair_eco-abstract $(PAIR_ECO_SIGNOFF).status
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
	for corner in SS FF TT; do cp $(PAIR_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_STATE)/dtuq_pair/dtuq_pair_$$corner.spef; done
	cp $(dtuq_BUILD)/6_final.gds $(HANDOFF_STATE)/dtuq/dtuq.gds
	cp $(dtuq_BUILD)/6_final.v $(HANDOFF_STATE)/dtuq/dtuq.v
	cp $(DTUQ_VIEW_FILES) $(HANDOFF_STATE)/dtuq/
	for corner in SS FF TT; do cp $(TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_STATE)/dtuq/dtuq_$$corner.spef; done
	$(MAKE) --no-print-directory handoff-constraints-dtuq_pair
	$(MAKE) --no-print-directory handoff-constraints-bad
	$(MAKE) --no-print-directory handoff-constraints-dtuq
	cd $(HANDOFF_STATE) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST

# Standalone constraints, one file for each level, mode and sign-off corner.
# Each is written from the project's constraints read as sign-off reads them,
# with the port delays resolved against the routed tree at that corner. The
# check then reads it as a chip team does, from the hand-off's files, and
# holds every port's slack to those of the project's constraints and to
# sign-off's own. These targets read the hand-off that handoff-state copies.
.PHONY: handoff-constraints-dtuq_pair handoff-constraints-dtuq handoff-constraints-bad

HANDOFF_CHECKS ?= $(CHECKS_BUILD)/handoff
HANDOFF_MODES   = func shift

# each level's Liberty at a view corner, as its sign-off reads it
handoff_pair_libs = $(call orfs_variable,dtuq_pair,$(view_libs_$1)) $(call orfs_variable,dtuq_pair,ADDITIONAL_LIBS)
handoff_top_libs  = $(call orfs_variable,dtuq,$(view_libs_$1)) $(HANDOFF_STATE)/dtuq_pair/dtuq_pair_$1.lib

# $(call handoff_check,LOG,SDC,LEVEL,MODE,CORNER,LIBS,SIGNOFF_RUN)
define handoff_check
	env CHECK_LIBS="$6" CHECK_LIBERTY=$7/liberty CHECK_NETLIST=$(HANDOFF_STATE)/$3/$3.v CHECK_TOP=$3 \
	    CHECK_SPEF=$(HANDOFF_STATE)/$3/$3_$5.spef CHECK_SDC=$2 CHECK_SLACKS=$(HANDOFF_CHECKS)/$3_$4_$5.tsv \
	    CHECK_SIGNOFF=$7/timing/$4/$5/sta.tsv CHECK_RUN=$3_$4_$5 \
	    sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/handoff_sdc_check.tcl > $1 2>&1; \
	    status=$$?; grep -E '^(FIGURE|FAIL|PASS)' $1; exit $$status
endef

# $(call handoff_constraints,LEVEL,NETLIST,SIGNOFF_RUN,LEFS,LIBS_FUNCTION)
define handoff_constraints
	@test -n "$(HANDOFF_STATE)" || { echo "HANDOFF_STATE names no hand-off folder"; exit 1; }
	@mkdir -p $(HANDOFF_CHECKS)
	for corner in SS TT FF; do \
	    case $$corner in SS) libs="$(call $5,slow)";; TT) libs="$(call $5,typical)";; FF) libs="$(call $5,fast)";; esac; \
	    for mode in $(HANDOFF_MODES); do \
	        run=$1_$${mode}_$$corner; \
	        env HANDOFF_LEFS="$4" HANDOFF_LIBS="$$libs" HANDOFF_LIBERTY=$3/liberty HANDOFF_NETLIST=$2 HANDOFF_TOP=$1 \
	            HANDOFF_SPEF=$3/parasitics/$$corner.spef HANDOFF_SDC=flow/$1/$$mode.sdc HANDOFF_MODE=$$mode \
	            HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_STATE)/$1/$$run.sdc HANDOFF_SLACKS=$(HANDOFF_CHECKS)/$$run.tsv \
	            openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/handoff_sdc.tcl \
	            > $(HANDOFF_CHECKS)/$$run.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/$$run.log; exit 1; }; \
	        ( $(call handoff_check,$(HANDOFF_CHECKS)/$$run.check.log,$(HANDOFF_STATE)/$1/$$run.sdc,$1,$${mode},$${corner},$$libs,$3) ) \
	            || exit 1; \
	    done; \
	done
endef

handoff-constraints-dtuq_pair:
	$(call handoff_constraints,dtuq_pair,$(dtuq_pair_BUILD)/6_final.v,$(PAIR_SIGNOFF),$(check_lefs),handoff_pair_libs)

handoff-constraints-dtuq:
	$(call handoff_constraints,dtuq,$(dtuq_BUILD)/6_final.v,$(TOP_SIGNOFF),$(check_lefs) $(DTUQ_PAIR_VIEWS)/dtuq_pair.lef,handoff_top_libs)

# The check on bad inputs, which it must reject: the partition's own
# constraints as the hand-off once held them, which bring sign-off's procs,
# and the same files read without those procs, so that every budget counts
# from the ideal clock edge.
handoff_bad_check = $(call handoff_check,$(HANDOFF_CHECKS)/bad/$1.log,$2,dtuq_pair,func,SS,$(call handoff_pair_libs,slow),$(PAIR_SIGNOFF))

handoff-constraints-bad:
	@mkdir -p $(HANDOFF_CHECKS)/bad
	! ( $(call handoff_bad_check,old_copy,flow/dtuq_pair/func.sdc) ) > $(HANDOFF_CHECKS)/bad/old_copy.txt
	cat flow/dtuq_pair/func.sdc flow/dtuq_pair/sram.sdc flow/dtuq_pair/interfaces.sdc \
	    | sed -f tests/cases/handoff_sdc_ideal_edge.sed > $(HANDOFF_CHECKS)/bad/ideal_edge.sdc
	! ( $(call handoff_bad_check,ideal_edge,$(HANDOFF_CHECKS)/bad/ideal_edge.sdc) ) > $(HANDOFF_CHECKS)/bad/ideal_edge.txt
	@echo "bad inputs rejected, each for its own reason:"
	grep "^FAIL .* brings sign-off's at_mean_arrival into the session" $(HANDOFF_CHECKS)/bad/old_copy.txt
	grep '^FAIL .* port slacks of .* differ by more than' $(HANDOFF_CHECKS)/bad/ideal_edge.txt
