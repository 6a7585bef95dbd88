# Equivalence of a design's last layout netlist with its RTL, by eqcheck.
# Scan is held off (scan_en = 0) and the scan outputs, which the RTL ties low,
# are taken off both sides. eqcheck refuses paths through links and inputs in
# its own folder, so it runs in the real build folder with inputs one level down.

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
