# Equivalence by eqcheck: a design's last layout netlist against its RTL, and mutants from reset.
# For a layout netlist, scan is held off (scan_en = 0) and the scan outputs,
# which the RTL ties low, are taken off both sides. eqcheck refuses paths
# through links and inputs in its own folder, so it runs in the real build
# folder with inputs one level down.

EQCHECK      ?= eqcheck
EQCHECK_WALL ?= 1800

# $(call prove_equal,DESIGN,NETLIST): DESIGN's RTL against NETLIST
define prove_equal
	rm -rf $($1_BUILD)/eqcheck
	mkdir -p $($1_BUILD)/eqcheck/ref $($1_BUILD)/eqcheck/net
	$(GATESYN) ref --top $(call orfs_variable,$1,DESIGN_NAME) \
	    $(foreach lib,$(call orfs_variable,$1,LIB_FILES),--lib $(lib)) \
	    $(foreach dir,$(call design_list,$1,inc),-I $(dir)) \
	    --remove-port scan_out --threads $(FLOW_THREADS) \
	    -o $($1_BUILD)/eqcheck/ref/ref.v $(call design_list,$1,files) \
	    > $($1_BUILD)/eqcheck/ref.log 2>&1 || { tail -20 $($1_BUILD)/eqcheck/ref.log; exit 1; }
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text = re.sub(r"\n\s*scan_out,", "", text); text = re.sub(r",\s*\n\s*scan_out\);", ");", text); \
	    text = re.sub(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", text); \
	    text = re.sub(r"\n\s*TAPCELL_\w+ \S+ \(\);", "", text); \
	    open(sys.argv[2], "w").write(text)' $2 $($1_BUILD)/eqcheck/net/net.v
	cp -r $($1_BUILD)/synth_stages $($1_BUILD)/eqcheck/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	    "  - ['net/net.v', 'ref/ref.v.boxes']" \
	    "verilog_design1_top: $(call orfs_variable,$1,DESIGN_NAME)" \
	    "verilog_design2_top: $(call orfs_variable,$1,DESIGN_NAME)" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(call orfs_variable,$1,LIB_FILES),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [clk]" \
	    "constants: {scan_en: 0}" \
	    "hints: ['stages']" \
	    "threads: $(FLOW_THREADS)" \
	    "budget_wall_s: $(EQCHECK_WALL)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    > $($1_BUILD)/eqcheck/job.yaml
	cd $(realpath $($1_BUILD))/eqcheck && $(EQCHECK) --config job.yaml
endef

comma := ,
space := $(subst ,, )

# Mutants proved from reset. The golden is the frozen RTL as read, the candidate
# a netlist of the mutated copy, and both start from one tick of rst_n low with
# every register free. An undecided proof fails like a difference.
MUTANT_PROOFS_BUILD  ?= build/mutant_proofs
MUTANT_PROOF_THREADS ?= 3

mutant_folder = $(MUTANT_PROOFS_BUILD)/$(basename $(notdir $1))
# RVT alone, the threshold of the line's clock gates. With every threshold of the
# partition the proof of mutant_miss_reset ended with no answer after 16 minutes.
mutant_libs = $(foreach lib,$(call orfs_variable,dtuq_pair,LIB_FILES),$(if $(findstring _RVT_,$(lib)),$(lib)))

# $(call prove_mutant,PATCH,TOP,PARAMETERS,FILES,EXPECT): EXPECT is equivalent or different
define prove_mutant
	rm -rf $(call mutant_folder,$1)
	mkdir -p $(call mutant_folder,$1)/eqcheck/golden $(call mutant_folder,$1)/eqcheck/net
	cp -r rtl $(call mutant_folder,$1)/rtl
	patch -s -p1 -F 0 --no-backup-if-mismatch -d $(call mutant_folder,$1) -i $(abspath $1)
	cd "$$(realpath $(call mutant_folder,$1)/eqcheck)" && \
	    $(GATESYN) ref --top $2 $(foreach parameter,$3,-G $(parameter)) $(foreach lib,$(mutant_libs),--lib $(lib)) \
	    -o golden/ref.v $(abspath $4) > golden.log 2>&1 || { tail -20 golden.log; exit 1; }
	cd "$$(realpath $(call mutant_folder,$1)/eqcheck)" && \
	    env THREADS=$(MUTANT_PROOF_THREADS) LIB_FILES="$(mutant_libs)" DESIGN_NAME=$2 DESIGN_PARAMETERS="$3" \
	    VERILOG_FILES="$(addprefix ../,$4)" SYNTH_STAGES=stages NETLIST=net/net.v \
	    $(GATESYN) $(abspath tools/mutant_netlist.tcl) > netlist.log 2>&1 || { tail -20 netlist.log; exit 1; }
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['golden/ref.v', 'golden/ref.v.boxes']" \
	    "  - ['net/net.v', 'golden/ref.v.boxes']" \
	    "verilog_design1_top: $2" \
	    "verilog_design2_top: $2" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(mutant_libs),'$(lib)'))]" \
	    "mode: reset" \
	    "coarse_cells: true" \
	    "clock: [clk]" \
	    "reset: {rst_n: 0}" \
	    "reset_cycles: 1" \
	    "hints: ['stages']" \
	    "threads: $(MUTANT_PROOF_THREADS)" \
	    "budget_wall_s: $(EQCHECK_WALL)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    > $(call mutant_folder,$1)/eqcheck/job.yaml
	cd "$$(realpath $(call mutant_folder,$1)/eqcheck)" || exit 1; \
	    status=0; $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; grep 'Verdict:' run.log; \
	    $(if $(filter different,$5),test $$status = 1 && grep -q 'Verdict: NOT-EQUIVALENT' run.log,test $$status = 0)
endef
