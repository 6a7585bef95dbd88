# The project's own checks of each level, beside sign-off

# No check names a layout file as a prerequisite, so that a check never starts
# the flow of a level. A missing file fails the check that reads it.
CHECKS_BUILD   ?= build/checks
CHECKS_THREADS ?= 4
KIT_CELLS      ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODEL     ?= tb/fakeram_256x128.sv

# limits from the specification
MAX_INSERTION_PAIR_PS = 350
MAX_INSERTION_TOP_PS  = 600
MAX_SKEW_PS           = 100
MAX_SLVT_PCT          = 32
SCAN_BALANCE          = 0.10
IR_SHARE_PAIR_PCT     = 1.0
IR_SHARE_TOP_PCT      = 2.0
IR_TOTAL_PCT          = 3.0

# sign-off runs whose parasitics and reports the checks read
PAIR_SIGNOFF ?= build/signoff/dtuq_pair.full
TOP_SIGNOFF  ?= build/signoff/dtuq.full

SIMULATE = $(MAKE) -s -f tools/sim.mk simulate SIM_THREADS=$(CHECKS_THREADS) \
           SIM_FILES={files} SIM_TOP={top} SIM_LOG={log} SIM_SEED={seed} SIM_CELLS=1

# Sign-off's corner names of the parasitics, and each corner's Liberty with SLVT
# added, so that a layout with SLVT cells can be read.
corner_spef_slow = SS
corner_spef_fast = FF
corner_libs_slow = SLOW_LIB_FILES
corner_libs_fast = FAST_LIB_FILES
with_slvt = $(1) $(foreach file,$(1),$(if $(findstring _LVT_,$(file)),$(subst _LVT_,_SLVT_,$(file))))
check_libs = $(call with_slvt,$(call orfs_variable,dtuq_pair,$(corner_libs_$(1))))
check_lefs = $(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call orfs_variable,dtuq_pair,$(name))) \
             $(subst _L_1x_,_SL_1x_,$(call orfs_variable,dtuq_pair,SC_LEF))

# $(call clock_targets,LOG,DEF,CORNER,MAX_INSERTION_PS): one corner of a routed partition
define clock_targets
	env TARGET_LEFS="$(check_lefs)" TARGET_LIBS="$(call check_libs,$3)" TARGET_DEF=$2 \
	    TARGET_SPEF="{} $(PAIR_SIGNOFF)/parasitics/$(corner_spef_$3).spef" \
	    TARGET_SDC=flow/dtuq_pair/func.sdc TARGET_CLOCK=clk TARGET_CORNER=$3 \
	    MAX_INSERTION_PS=$4 MAX_SKEW_PS=$(MAX_SKEW_PS) MAX_SLVT_PCT=$(MAX_SLVT_PCT) \
	    openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/clock_targets.tcl > $1 2>&1; \
	    status=$$?; grep -E '^(FIGURE|FAIL|PASS|note|latest|earliest)' $1; exit $$status
endef

.PHONY: own-checks-dtuq_pair own-checks-dtuq \
        own-scan-dtuq_pair own-reset-dtuq_pair own-clock-dtuq_pair own-ir-dtuq_pair own-bad-dtuq_pair \
        own-scan-dtuq own-reset-dtuq own-clock-dtuq own-ir-dtuq own-flat-dtuq own-bad-dtuq

own-checks-dtuq_pair: own-scan-dtuq_pair own-reset-dtuq_pair own-clock-dtuq_pair own-ir-dtuq_pair own-bad-dtuq_pair

own-checks-dtuq: own-reset-dtuq own-scan-dtuq own-clock-dtuq own-ir-dtuq own-flat-dtuq own-bad-dtuq

# partition
own-scan-dtuq_pair:
	$(PYTHON) scripts/scan_shift.py --netlist $(dtuq_pair_BUILD)/6_final.v --top dtuq_pair --chains 8 --balance $(SCAN_BALANCE) \
	    --models $(SRAM_MODEL) --cells $(KIT_CELLS) --out $(CHECKS_BUILD)/dtuq_pair/scan_shift \
	    --simulate "$(SIMULATE)"

own-reset-dtuq_pair:
	$(PYTHON) scripts/x_after_reset.py --design $(dtuq_pair_DESIGN) --cells $(KIT_CELLS) \
	    --out $(CHECKS_BUILD)/dtuq_pair/x_after_reset --simulate "$(SIMULATE)"

own-clock-dtuq_pair:
	@mkdir -p $(CHECKS_BUILD)/dtuq_pair/clock_targets
	$(call clock_targets,$(CHECKS_BUILD)/dtuq_pair/clock_targets/slow.log,$(dtuq_pair_BUILD)/6_final.def,slow,$(MAX_INSERTION_PAIR_PS))
	$(call clock_targets,$(CHECKS_BUILD)/dtuq_pair/clock_targets/fast.log,$(dtuq_pair_BUILD)/6_final.def,fast,$(MAX_INSERTION_PAIR_PS))

own-ir-dtuq_pair:
	$(PYTHON) scripts/ir_drop_share.py --level dtuq_pair=$(PAIR_SIGNOFF)/report.json:$(IR_SHARE_PAIR_PCT) \
	    --layout dtuq_pair=$(dtuq_pair_BUILD)/6_final.def --total $(IR_TOTAL_PCT)

# Each check on its bad input from tests/cases, which it must fail.
own-bad-dtuq_pair:
	@mkdir -p $(CHECKS_BUILD)/bad
	sed -f tests/cases/scan_flop_without_enable.sed $(dtuq_pair_BUILD)/6_final.v > $(CHECKS_BUILD)/bad/scan_netlist.v
	! $(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_BUILD)/bad/scan_netlist.v --top dtuq_pair --chains 8 \
	    --models $(SRAM_MODEL) --cells $(KIT_CELLS) --out $(CHECKS_BUILD)/bad/scan_shift \
	    --simulate "$(SIMULATE)" > $(CHECKS_BUILD)/bad/scan_shift.txt
	! $(PYTHON) scripts/x_after_reset.py --design $(dtuq_pair_DESIGN) --cells $(KIT_CELLS) \
	    --patch tests/cases/x_tone_ready_without_reset.patch --out $(CHECKS_BUILD)/bad/x_after_reset \
	    --simulate "$(SIMULATE)" > $(CHECKS_BUILD)/bad/x_after_reset.txt
	sed -f tests/cases/clock_targets_slvt_buffers.sed $(dtuq_pair_BUILD)/6_final.def > $(CHECKS_BUILD)/bad/slvt.def
	! ( $(call clock_targets,$(CHECKS_BUILD)/bad/clock_targets.log,$(CHECKS_BUILD)/bad/slvt.def,slow,$(MAX_INSERTION_PAIR_PS)) ) \
	    > $(CHECKS_BUILD)/bad/clock_targets.txt
	! $(PYTHON) scripts/ir_drop_share.py --level dtuq_pair=tests/cases/ir_drop_over_partition_share.json:$(IR_SHARE_PAIR_PCT) \
	    --total $(IR_TOTAL_PCT) > $(CHECKS_BUILD)/bad/ir_drop_share.txt
	! env FLAT_LIBS="$(call check_libs,slow)" FLAT_NETLISTS=$(dtuq_pair_BUILD)/6_final.v FLAT_TOP=dtuq_pair \
	    FLAT_SPEF="{} $(PAIR_SIGNOFF)/parasitics/SS.spef" FLAT_SDC=tests/cases/flat_timing_setup_uncertainty.sdc \
	    FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP_TREE=1 FLAT_TOP_ESTIMATED=0 \
	    sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl > $(CHECKS_BUILD)/bad/flat_timing.txt 2>&1
	@echo "bad inputs rejected, each for its own reason:"
	grep '^FAIL chain .* wrong bits' $(CHECKS_BUILD)/bad/scan_shift.txt
	grep '^FAIL .* unknown at ' $(CHECKS_BUILD)/bad/x_after_reset.txt
	grep '^FAIL SLVT share' $(CHECKS_BUILD)/bad/clock_targets.txt
	grep '^FAIL dtuq_pair: IR drop .* over its share' $(CHECKS_BUILD)/bad/ir_drop_share.txt
	grep '^FAIL negative slack' $(CHECKS_BUILD)/bad/flat_timing.txt

# top
own-reset-dtuq:
	$(PYTHON) scripts/x_after_reset.py --design $(dtuq_DESIGN) --cells $(KIT_CELLS) \
	    --out $(CHECKS_BUILD)/dtuq/x_after_reset --simulate "$(SIMULATE)"

own-scan-dtuq:
	$(PYTHON) scripts/scan_shift.py --netlist $(dtuq_BUILD)/6_final.v --top dtuq --block dtuq_pair=$(dtuq_pair_BUILD)/6_final.v \
	    --chains 68 --test-mode --balance $(SCAN_BALANCE) --models $(SRAM_MODEL) --cells $(KIT_CELLS) \
	    --out $(CHECKS_BUILD)/dtuq/scan_shift --simulate "$(SIMULATE)"

# The top is timed flat with the partitions, from the subsystem clock pin.
routed_spef = {} $(TOP_SIGNOFF)/parasitics/$(1).spef $(foreach pair,0 1 2 3 4 5 6 7,u_pair$(pair) $(PAIR_SIGNOFF)/parasitics/$(1).spef)

# port groups of the subsystem, for the clock arrival at their registers
TOP_INTERFACES = tones_in {tone_valid* tone_line* tone_last* tone_data*} tones_out {tone_ready*} \
                 request_out {rs_req_valid rs_req_sop rs_req_eop rs_req_line* rs_req_data*} request_in {rs_req_credit} \
                 return_in {rs_ret_valid rs_ret_sop rs_ret_eop rs_ret_line* rs_ret_seq* rs_ret_pass rs_ret_data*} \
                 return_out {rs_ret_credit*} output {dtu_out_*} olr_in {olr_valid olr_line* olr_addr* olr_data*} \
                 olr_out {olr_ready}

# $(call flat_clock_targets,LOG,PARTITION_NETLIST,CORNER): one corner of the flat top
define flat_clock_targets
	env TARGET_LIBS="$(call check_libs,$3)" TARGET_NETLISTS="$2 $(dtuq_BUILD)/6_final.v" TARGET_TOP=dtuq \
	    TARGET_SPEF="$(call routed_spef,$(corner_spef_$3))" TARGET_SDC=flow/dtuq/func.sdc \
	    TARGET_CLOCK=clk TARGET_CORNER=$3 TARGET_PARTITION_PIN=clk \
	    MAX_INSERTION_PS=$(MAX_INSERTION_TOP_PS) MAX_PARTITION_INSERTION_PS=$(MAX_INSERTION_PAIR_PS) \
	    MAX_SKEW_PS=$(MAX_SKEW_PS) MAX_SLVT_PCT=$(MAX_SLVT_PCT) TARGET_INTERFACES="$(TOP_INTERFACES)" \
	    sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/clock_targets.tcl > $1 2>&1; \
	    status=$$?; grep -E '^(FIGURE|FAIL|PASS|note|latest|earliest|own|partition|interface)' $1; exit $$status
endef

own-clock-dtuq:
	@mkdir -p $(CHECKS_BUILD)/dtuq/clock_targets
	failed=0; \
	( $(call flat_clock_targets,$(CHECKS_BUILD)/dtuq/clock_targets/slow.log,$(dtuq_pair_BUILD)/6_final.v,slow) ) || failed=1; \
	( $(call flat_clock_targets,$(CHECKS_BUILD)/dtuq/clock_targets/fast.log,$(dtuq_pair_BUILD)/6_final.v,fast) ) || failed=1; \
	exit $$failed

own-ir-dtuq:
	$(PYTHON) scripts/ir_drop_share.py --level dtuq_pair=$(PAIR_SIGNOFF)/report.json:$(IR_SHARE_PAIR_PCT) \
	    --level dtuq=$(TOP_SIGNOFF)/report.json:$(IR_SHARE_TOP_PCT) \
	    --layout dtuq_pair=$(dtuq_pair_BUILD)/6_final.def --layout dtuq=$(dtuq_BUILD)/6_final.def \
	    --total $(IR_TOTAL_PCT)

# Flat timing of the top with all eight partitions, in both modes at both
# corners. Until the top is routed it reads the top's latest netlist, after
# the clock tree or else after placement, with parasitics estimated from its
# placement, and before the tree with an ideal clock at the top.
TOP_STAGE     = $(firstword $(foreach stage,6_final 4_cts 3_6_place_repair_timing,$(if $(wildcard $(dtuq_BUILD)/$(stage).v),$(stage))) 6_final)
TOP_ESTIMATED = $(if $(filter 6_final,$(TOP_STAGE)),0,1)
TOP_TREE      = $(if $(filter 3_%,$(TOP_STAGE)),0,1)
TOP_SPEF      = $(if $(filter 0,$(TOP_ESTIMATED)),$(TOP_SIGNOFF)/parasitics/$(1).spef,$(CHECKS_BUILD)/dtuq/flat_timing/$(TOP_STAGE).spef)
flat_spef     = {} $(call TOP_SPEF,$(1)) $(foreach pair,0 1 2 3 4 5 6 7,u_pair$(pair) $(PAIR_SIGNOFF)/parasitics/$(1).spef)

# The top's files are copied first, so that the four runs read one layout
# even while the top is being rebuilt.
FLAT_COPY = $(CHECKS_BUILD)/dtuq/flat_timing/$(TOP_STAGE)

# The top's constraints name no SRAM, so the partition's SRAM derate is read
# after them.
own-flat-dtuq:
	@mkdir -p $(CHECKS_BUILD)/dtuq/flat_timing
	cp $(dtuq_BUILD)/$(TOP_STAGE).v $(FLAT_COPY).v
	if [ $(TOP_ESTIMATED) = 1 ]; then \
	    cp $(dtuq_BUILD)/$(TOP_STAGE).def $(FLAT_COPY).def; \
	    env ESTIMATE_LEFS="$(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call orfs_variable,dtuq,$(name)))" \
	        ESTIMATE_LIBS="$(call orfs_variable,dtuq,SLOW_LIB_FILES)" ESTIMATE_DEF=$(FLAT_COPY).def \
	        ESTIMATE_RC=$(call orfs_variable,dtuq,LAYER_PARASITICS_FILE) \
	        SET_RC_TCL=$(call orfs_variable,dtuq,SET_RC_TCL) ESTIMATE_SPEF=$(call TOP_SPEF,SS) \
	        openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/estimated_parasitics.tcl \
	        > $(CHECKS_BUILD)/dtuq/flat_timing/estimate.log 2>&1 \
	        || { tail -20 $(CHECKS_BUILD)/dtuq/flat_timing/estimate.log; exit 1; }; \
	fi
	failed=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        log=$(CHECKS_BUILD)/dtuq/flat_timing/$${mode}_$${corner}.log; \
	        env FLAT_LIBS="$$( [ $$corner = slow ] && echo '$(call check_libs,slow)' || echo '$(call check_libs,fast)' )" \
	            FLAT_NETLISTS="$(dtuq_pair_BUILD)/6_final.v $(FLAT_COPY).v" FLAT_TOP=dtuq \
	            FLAT_SPEF="$$( [ $$corner = slow ] && echo '$(call flat_spef,SS)' || echo '$(call flat_spef,FF)' )" \
	            FLAT_SDC="flow/dtuq/$$mode.sdc flow/dtuq_pair/sram.sdc" FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	            FLAT_TOP_TREE=$(TOP_TREE) FLAT_TOP_ESTIMATED=$(TOP_ESTIMATED) \
	            sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	        grep -E '^(FIGURE|FAIL|PASS|note|PATH)' $$log; \
	    done; \
	done; \
	exit $$failed

# The limit inside the partitions is checked only on the flat top, so it gets
# a bad input of its own. The top misses its other clock targets as well, so
# the failure is told apart by its message.
own-bad-dtuq:
	@mkdir -p $(CHECKS_BUILD)/dtuq/bad
	sed -f tests/cases/clock_targets_weak_partition_tree.sed $(dtuq_pair_BUILD)/6_final.v > $(CHECKS_BUILD)/dtuq/bad/weak_tree.v
	! ( $(call flat_clock_targets,$(CHECKS_BUILD)/dtuq/bad/flat_clock_targets.log,$(CHECKS_BUILD)/dtuq/bad/weak_tree.v,slow) ) \
	    > $(CHECKS_BUILD)/dtuq/bad/flat_clock_targets.txt
	@echo "bad input rejected:" && grep '^FAIL insertion delay inside' $(CHECKS_BUILD)/dtuq/bad/flat_clock_targets.txt

# Cells of each routed level by origin, for the size derivation in the specification
.PHONY: cell-classes
cell-classes:
	@mkdir -p $(CHECKS_BUILD)/dtuq_pair $(CHECKS_BUILD)/dtuq
	env CLASS_LEFS="$(check_lefs)" CLASS_DEF=$(dtuq_pair_BUILD)/6_final.def CLASS_SYNTH=$(dtuq_pair_BUILD)/1_2_yosys.v \
	    openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/cell_classes.tcl > $(CHECKS_BUILD)/dtuq_pair/cell_classes.txt 2>&1
	env CLASS_LEFS="$(check_lefs) $(DTUQ_PAIR_VIEWS)/dtuq_pair.lef" CLASS_DEF=$(dtuq_BUILD)/6_final.def CLASS_SYNTH=$(dtuq_BUILD)/1_2_yosys.v \
	    openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/cell_classes.tcl > $(CHECKS_BUILD)/dtuq/cell_classes.txt 2>&1
	grep -h -E '^(CLASS|FAIL)' $(CHECKS_BUILD)/dtuq_pair/cell_classes.txt $(CHECKS_BUILD)/dtuq/cell_classes.txt
