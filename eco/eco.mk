# Late change: the patched tree, its synthesis, and the ECO on the routed layouts

include flow/common/stamp.mk

ECO_BUILD   ?= build/eco
ECO_TREE     = $(ECO_BUILD)/tree
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_COPIED   = rtl tb designs tests/models doc/spec.rst
ECO_SOURCES  = $(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) eco/tree_design.py

.PHONY: eco-tree

# patched tree
# Patches apply in name order, so the RTL goes in before the bench that reads it.
eco-tree: $(ECO_TREE)/designs/dtuq_pair.json $(ECO_TREE)/designs/dtuq.json

$(ECO_BUILD)/stamps/tree: FORCE
	$(call content_stamp,$(ECO_SOURCES))

$(ECO_TREE)/designs/dtuq_pair.json $(ECO_TREE)/designs/dtuq.json &: $(ECO_BUILD)/stamps/tree
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp -r --parents $(ECO_COPIED) $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	for design in $(ECO_TREE)/designs/*.json; do $(PYTHON) eco/tree_design.py --tree $(ECO_TREE) $$design || exit 1; done

# synthesis of the patched partition, as the frozen flow does it
# The ECO copies the new registers' logic from this netlist, and sign-off
# proves the layout against it.
eco_pair_CONFIG = $(dtuq_pair_CONFIG)
eco_pair_DESIGN = $(ECO_TREE)/designs/dtuq_pair.json
eco_pair_BUILD  = $(ECO_BUILD)/synth

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/1_2_yosys.v

$(ECO_BUILD)/synth/1_2_yosys.v: $(ECO_TREE)/designs/dtuq_pair.json $(dtuq_pair_CONFIG) tools/synth.tcl tools/flow.mk \
                                $(wildcard flow/dtuq_pair/*.sdc)
	$(call synthesize,eco_pair)

# ECO on the routed partition
# ECO_FROM is the frozen partition's build folder. The ECO writes the filled
# database, and the stock flow's last stages make the final views and the GDS.
ECO_FROM          ?= $(dtuq_pair_BUILD)
eco_layout_CONFIG  = $(dtuq_pair_CONFIG)
eco_layout_BUILD   = $(ECO_BUILD)/dtuq_pair
ECO_LAYOUT         = $(eco_layout_BUILD)

.PHONY: dtuq_pair_eco-final dtuq_pair_eco-abstract

$(ECO_LAYOUT)/cones.tcl: $(ECO_BUILD)/synth/1_2_yosys.v $(ECO_FROM)/6_final.v eco/eco_cones.py
	@mkdir -p $(@D)
	$(PYTHON) eco/eco_cones.py --synth $< --frozen $(ECO_FROM)/6_final.v --cone 'u_status.late_*' --out $@

$(ECO_LAYOUT)/6_1_fill.odb: $(ECO_LAYOUT)/cones.tcl eco/dtuq_pair_eco.tcl $(ECO_FROM)/6_final.odb
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	rm -f $(ECO_LAYOUT)/6_*
	env ECO_FROM=$(abspath $(ECO_FROM)) ECO_CONES=$(abspath $<) \
	    $(call orfs,eco_layout) run RUN_SCRIPT=$(abspath eco/dtuq_pair_eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_FROM)/6_final.sdc $(ECO_LAYOUT)/6_1_fill.sdc
	cp $(ECO_FROM)/6_final.sdc $(ECO_LAYOUT)/5_route.sdc

dtuq_pair_eco-final: $(ECO_LAYOUT)/6_final.gds

# The GDS merge's layer file is made afresh, as for the frozen partition.
$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_1_fill.odb
	rm -f $(ECO_LAYOUT)/objects/klayout.lyt
	$(call orfs,eco_layout) do-6_final.sdc do-6_report do-gds

# Views of the changed partition for the top, made as for the frozen one
dtuq_pair_eco-abstract: $(ECO_LAYOUT)/6_final.gds
	$(MAKE) --no-print-directory dtuq_pair-abstract dtuq_pair_BUILD=$(ECO_LAYOUT) ECO_FROM=$(ECO_FROM)

# The own scan check on the changed partition: every chain shifts, and the
# chains stay within 10% of each other.
.PHONY: dtuq_pair_eco-scan
dtuq_pair_eco-scan: $(ECO_LAYOUT)/6_final.gds
	$(MAKE) --no-print-directory own-scan-dtuq_pair dtuq_pair_BUILD=$(ECO_LAYOUT) ECO_FROM=$(ECO_FROM) CHECKS_BUILD=$(ECO_BUILD)/checks

# picture of the kept region after the ECO
doc/images/dtuq_pair_eco.png: $(ECO_LAYOUT)/6_final.gds eco/eco_image.tcl
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_LAYOUT)/6_final.def IMAGE_PNG=$@ \
	    IMAGE_LEFS="$(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call orfs_variable,dtuq_pair,$(name)))" \
	    openroad -gui -exit -no_init -threads 4 eco/eco_image.tcl

# The top with the changed partition
# The top's own layout stays as it was built. Its final files are copied, and
# its GDS is merged again with the changed partition's GDS.
ECO_TOP_FROM     ?= $(dtuq_BUILD)
eco_top_CONFIG    = $(dtuq_CONFIG)
eco_top_BUILD     = $(ECO_BUILD)/dtuq
ECO_TOP           = $(eco_top_BUILD)
ECO_TOP_COPIED    = 6_final.def 6_final.odb 6_final.v 6_final.sdc 6_final.spef

.PHONY: dtuq_eco-final
dtuq_eco-final: $(ECO_TOP)/6_final.gds

$(ECO_TOP)/6_final.gds: $(ECO_LAYOUT)/6_final.gds $(ECO_TOP_COPIED:%=$(ECO_TOP_FROM)/%)
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports $(ECO_TOP)/objects
	cp $(ECO_TOP_COPIED:%=$(ECO_TOP_FROM)/%) $(ECO_TOP)/
	rm -f $(ECO_TOP)/objects/klayout.lyt
	$(call orfs,eco_top) do-gds DTUQ_PAIR_GDS=$(abspath $(ECO_LAYOUT)/6_final.gds)
