# Synthesis with gatesyn, layout with laypnr inside the stock ORFS Makefile.
# A design NAME sets NAME_CONFIG (its config.mk), NAME_DESIGN (its file list)
# and NAME_BUILD (its results folder), and calls the macros below.

FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 8
GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
PYTHON       ?= python3

# The stock Makefile for design $1, with laypnr for OpenROAD. Its own synthesis
# never runs: -o keeps the netlist and constraints that gatesyn wrote. It runs
# one step at a time (-j1), since its stages are not safe to run in parallel
# under a parallel make of the project (2_floorplan.sdc was wanted before
# 2_1_floorplan.sdc existed).
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $($1_CONFIG)) \
	RESULTS_DIR=$(abspath $($1_BUILD)) \
	LOG_DIR=$(abspath $($1_BUILD))/logs \
	REPORTS_DIR=$(abspath $($1_BUILD))/reports \
	OBJECTS_DIR=$(abspath $($1_BUILD))/objects \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$$(PARTITION_DONT_USE)' \
	SYNTH_NETLIST_FILES=$(abspath $($1_BUILD))/1_2_yosys.v \
	$(if $($1_LAYOUT_HOOK),PRE_GLOBAL_PLACE_TCL=$(abspath $($1_LAYOUT_HOOK))) \
	-o $(abspath $($1_BUILD))/1_2_yosys.v \
	-o $(abspath $($1_BUILD))/1_2_yosys.sdc

# laypnr settings that the stock flow has no variable for: a design's
# LAYOUT_HOOK runs before its global placement.
dtuq_LAYOUT_HOOK ?= tools/top_placement.tcl

# One variable of the stock flow for design $1, as the platform sets it.
orfs_variable = $(strip $(patsubst $2:%,%,$(shell $(call orfs,$1) -s print-$2)))

# A key of the design's file list, as paths from the project root.
design_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $($1_DESIGN) $2)

# Synthesis of design $1: the netlist and a constraints file that sources the
# design's own SDC, so the SDC finds the files beside it.
define synthesize
	@mkdir -p $($1_BUILD)/logs $($1_BUILD)/reports
	rm -rf $($1_BUILD)/synth_stages
	env NUM_CORES=$(FLOW_THREADS) \
	    DESIGN_NAME="$(call orfs_variable,$1,DESIGN_NAME)" \
	    LIB_FILES="$(call orfs_variable,$1,LIB_FILES)" \
	    TECH_LEF="$(call orfs_variable,$1,TECH_LEF)" \
	    SC_LEF="$(call orfs_variable,$1,SC_LEF)" \
	    ADDITIONAL_LEFS="$(call orfs_variable,$1,ADDITIONAL_LEFS)" \
	    DONT_USE_CELLS="$(call orfs_variable,$1,PARTITION_DONT_USE)" \
	    SDC_FILE="$(call orfs_variable,$1,SDC_FILE)" \
	    VERILOG_FILES="$(call design_list,$1,files)" \
	    VERILOG_INCLUDE_DIRS="$(call design_list,$1,inc)" \
	    RESULTS_DIR=$($1_BUILD) REPORTS_DIR=$($1_BUILD)/reports \
	    SYNTH_STAGES=$($1_BUILD)/synth_stages \
	    $(GATESYN) tools/synth.tcl > $($1_BUILD)/logs/1_2_gatesyn.log 2>&1 \
	    || { tail -20 $($1_BUILD)/logs/1_2_gatesyn.log; exit 1; }
	echo "source $(call orfs_variable,$1,SDC_FILE)" > $($1_BUILD)/1_2_yosys.sdc
	rm -f $($1_BUILD)/1_synth.odb
	$(call orfs,$1) $(abspath $($1_BUILD))/1_synth.odb
endef

# Layout stages of design $1 up to the result file $2, from scratch after synthesis.
define lay_out
	rm -f $($1_BUILD)/2_* $($1_BUILD)/3_*
	$(call orfs,$1) $(abspath $2)
endef

# Stage $2 of design $1 (a result name such as 3_6_place_repair_timing) as
# DEF and as a netlist, which other tools read in place of the database.
define export_layout
	$(call orfs,$1) $2.odb.def $2.odb.v
	mv $($1_BUILD)/$2.odb.def $($1_BUILD)/$2.def
	mv $($1_BUILD)/$2.odb.v $($1_BUILD)/$2.v
endef
