# dtuq: synthesis to the routed, filled GDS, with the partitions as black boxes

include flow/common/stamp.mk
include tools/flow.mk
include tools/routed_repair.mk
include flow/abstract.mk

dtuq_CONFIG ?= flow/dtuq/config.mk
dtuq_DESIGN ?= designs/dtuq.json
dtuq_BUILD  ?= build/dtuq

DTUQ_SCRIPTS = $(wildcard flow/dtuq/*.tcl flow/dtuq/*.sdc flow/common/*.tcl) flow/dtuq/supply_grid.txt \
               scripts/hold_port_buffers.tcl $(dtuq_CONFIG) tools/flow.mk tools/routed_repair.mk $(dtuq_LAYOUT_HOOK) \
               $(DTUQ_PAIR_VIEW_FILES)
DTUQ_SOURCES = $(dtuq_DESIGN) $(call design_list,dtuq,files) \
               $(wildcard flow/dtuq/*.sdc) $(dtuq_CONFIG) tools/synth.tcl tools/flow.mk \
               $(DTUQ_PAIR_VIEWS)/dtuq_pair.lef $(DTUQ_PAIR_VIEWS)/dtuq_pair_slow.lib

.PHONY: dtuq-synth dtuq-place dtuq-cts dtuq-route dtuq-final dtuq-check dtuq-early dtuq-picture \
        dtuq-feed-points dtuq-feed-points-check

# stamps
$(dtuq_BUILD)/stamps/synth: FORCE $(DTUQ_PAIR_VIEW_FILES)
	$(call content_stamp,$(DTUQ_SOURCES))

$(dtuq_BUILD)/stamps/layout: FORCE $(DTUQ_PAIR_VIEW_FILES) | $(dtuq_BUILD)/1_2_yosys.v
	$(call content_stamp,$(dtuq_BUILD)/1_2_yosys.v $(DTUQ_SCRIPTS))

# synthesis
dtuq-synth: $(dtuq_BUILD)/1_synth.odb

$(dtuq_BUILD)/1_2_yosys.v $(dtuq_BUILD)/1_synth.odb &: $(dtuq_BUILD)/stamps/synth
	$(call synthesize,dtuq)

# floorplan, partitions, pins, power grid, placement and placement repair
dtuq-place: $(dtuq_BUILD)/3_6_place_repair_timing.def

$(dtuq_BUILD)/3_6_place_repair_timing.def: $(dtuq_BUILD)/stamps/layout $(dtuq_BUILD)/1_synth.odb
	$(call lay_out,dtuq,$(dtuq_BUILD)/3_6_place_repair_timing.odb)
	$(call export_layout,dtuq,3_6_place_repair_timing)

# clock plan and tree, then setup and hold repair against the built tree
dtuq-cts: $(dtuq_BUILD)/4_cts.def

$(dtuq_BUILD)/4_cts.def: $(dtuq_BUILD)/3_6_place_repair_timing.def
	rm -f $(dtuq_BUILD)/4_*
	$(call orfs,dtuq) $(abspath $(dtuq_BUILD))/4_cts.odb
	$(call export_layout,dtuq,4_cts)

# global routing and its repair, fill, detailed routing
dtuq-route: $(dtuq_BUILD)/5_route.def

$(dtuq_BUILD)/5_route.def: $(dtuq_BUILD)/4_cts.def
	$(call orfs,dtuq) $(abspath $(dtuq_BUILD))/5_route.odb $(abspath $(dtuq_BUILD))/5_route.sdc
	$(call export_layout,dtuq,5_route)

# extraction, final DEF and netlist, and the GDS merged with the cells' and
# the partition's layouts
dtuq-final: $(dtuq_BUILD)/6_final.gds

# The GDS merge's layer file keeps the LEF list of its first run, and a cell
# whose LEF it lacks is flipped about the wrong line, so it is made afresh.
$(dtuq_BUILD)/6_final.gds: $(dtuq_BUILD)/5_route.def $(DTUQ_PAIR_GDS)
	rm -f $(dtuq_BUILD)/objects/klayout.lyt
	$(call orfs,dtuq) $(abspath $(dtuq_BUILD))/6_final.v $(abspath $(dtuq_BUILD))/6_final.sdc \
	    $(abspath $(dtuq_BUILD))/6_final.gds

# floorplan targets of the placed top and its settings; the bad settings of the
# test case must fail the same check
dtuq-check: $(dtuq_BUILD)/3_6_place_repair_timing.def
	$(PYTHON) scripts/check_top_floorplan.py --config $(dtuq_CONFIG) \
	    --limits signoff/dtuq.limits.toml --lef $(DTUQ_PAIR_VIEWS)/dtuq_pair.lef --def $<
	! $(PYTHON) scripts/check_top_floorplan.py --config tests/cases/dtuq_top_layer_m8.mk \
	    --limits signoff/dtuq.limits.toml --lef $(DTUQ_PAIR_VIEWS)/dtuq_pair.lef --def $< \
	    > $(dtuq_BUILD)/reports/check_bad_case.txt
	@echo "bad settings rejected:" && grep FAIL $(dtuq_BUILD)/reports/check_bad_case.txt

# constraints and taps of the placed top, by the sign-off command
dtuq-early: $(dtuq_BUILD)/3_6_place_repair_timing.def
	signoff run signoff/dtuq.toml --early $< -D pair_views=$(DTUQ_PAIR_VIEWS) -j $(FLOW_THREADS) \
	    --out build/signoff/dtuq.early

# pictures of the placed and the routed top
dtuq-picture: doc/images/dtuq_placed.png doc/images/dtuq_routed.png

doc/images/dtuq_placed.png: $(dtuq_BUILD)/3_6_place_repair_timing.def
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ \
	    IMAGE_LEFS="$(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call orfs_variable,dtuq,$(name)))" \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/common/save_image.tcl

doc/images/dtuq_routed.png: $(dtuq_BUILD)/6_final.gds
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(dtuq_BUILD)/6_final.def IMAGE_PNG=$@ \
	    IMAGE_LEFS="$(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call orfs_variable,dtuq,$(name)))" \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/common/save_image.tcl

# Feed points of the top's IR check, from the grid file that pdn.tcl reads.
# The check fails when the committed points differ from that file, and must
# fail on the hand-edited copy of the test case.
DTUQ_GRID = flow/dtuq/supply_grid.txt

dtuq-feed-points:
	$(PYTHON) scripts/feed_points.py --grid $(DTUQ_GRID) --config signoff/dtuq.toml --write
	$(PYTHON) scripts/feed_points.py --grid $(DTUQ_GRID) --config signoff/dtuq_eco.toml --write

dtuq-feed-points-check:
	$(PYTHON) scripts/feed_points.py --grid $(DTUQ_GRID) --config signoff/dtuq.toml
	$(PYTHON) scripts/feed_points.py --grid $(DTUQ_GRID) --config signoff/dtuq_eco.toml
	@mkdir -p $(CHECKS_BUILD)/bad
	sed -f tests/cases/feed_points_hand_edit.sed signoff/dtuq.toml > $(CHECKS_BUILD)/bad/feed_points.toml
	! $(PYTHON) scripts/feed_points.py --grid $(DTUQ_GRID) --config $(CHECKS_BUILD)/bad/feed_points.toml \
	    > $(CHECKS_BUILD)/bad/feed_points.txt
	@echo "bad input rejected:" && cat $(CHECKS_BUILD)/bad/feed_points.txt
