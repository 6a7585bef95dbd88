# dtuq_pair: synthesis to the routed, filled GDS, with the floorplan checks

include flow/common/stamp.mk
include tools/flow.mk
include tools/equivalence.mk
include tools/routed_repair.mk
include tools/hold_classes.mk

dtuq_pair_CONFIG ?= flow/dtuq_pair/config.mk
dtuq_pair_DESIGN ?= designs/dtuq_pair.json
dtuq_pair_BUILD  ?= build/dtuq_pair

DTUQ_PAIR_SCRIPTS = $(wildcard flow/dtuq_pair/*.tcl flow/dtuq_pair/*.sdc flow/common/check*.tcl flow/common/scan.tcl) \
                    flow/common/routed_repair.tcl flow/common/extract.tcl \
                    $(dtuq_pair_CONFIG) tools/flow.mk tools/routed_repair.mk
DTUQ_PAIR_SOURCES = $(dtuq_pair_DESIGN) $(call design_list,dtuq_pair,files) \
                    $(wildcard flow/dtuq_pair/*.sdc) $(dtuq_pair_CONFIG) tools/synth.tcl tools/flow.mk

.PHONY: dtuq_pair-freeze-pins dtuq_pair-synth dtuq_pair-place dtuq_pair-cts dtuq_pair-route dtuq_pair-final \
        dtuq_pair-check dtuq_pair-early dtuq_pair-equiv dtuq_pair-picture

# stamps
$(dtuq_pair_BUILD)/stamps/synth: FORCE
	$(call content_stamp,$(DTUQ_PAIR_SOURCES))

$(dtuq_pair_BUILD)/stamps/layout: FORCE | $(dtuq_pair_BUILD)/1_2_yosys.v
	$(call content_stamp,$(dtuq_pair_BUILD)/1_2_yosys.v $(DTUQ_PAIR_SCRIPTS))

# synthesis
dtuq_pair-synth: $(dtuq_pair_BUILD)/1_synth.odb

$(dtuq_pair_BUILD)/1_2_yosys.v $(dtuq_pair_BUILD)/1_synth.odb &: $(dtuq_pair_BUILD)/stamps/synth
	$(call synthesize,dtuq_pair)

# floorplan, scan, power grid, pins, placement and placement repair
dtuq_pair-place: $(dtuq_pair_BUILD)/3_6_place_repair_timing.def

$(dtuq_pair_BUILD)/3_6_place_repair_timing.def: $(dtuq_pair_BUILD)/stamps/layout $(dtuq_pair_BUILD)/1_synth.odb
	$(call lay_out,dtuq_pair,$(dtuq_pair_BUILD)/3_6_place_repair_timing.odb)
	$(call export_layout,dtuq_pair,3_6_place_repair_timing)

# clock tree, then setup and hold repair against the built tree
dtuq_pair-cts: $(dtuq_pair_BUILD)/4_cts.def

$(dtuq_pair_BUILD)/4_cts.def: $(dtuq_pair_BUILD)/3_6_place_repair_timing.def
	rm -f $(dtuq_pair_BUILD)/4_*
	$(call orfs,dtuq_pair) $(abspath $(dtuq_pair_BUILD))/4_cts.odb
	$(call export_layout,dtuq_pair,4_cts)

# global routing and its repair, fill, detailed routing and the repair on
# extracted parasitics
dtuq_pair-route: $(dtuq_pair_BUILD)/5_route.def

$(dtuq_pair_BUILD)/5_route.def: $(dtuq_pair_BUILD)/4_cts.def
	$(call orfs,dtuq_pair) $(abspath $(dtuq_pair_BUILD))/5_route.odb $(abspath $(dtuq_pair_BUILD))/5_route.sdc
	$(call export_layout,dtuq_pair,5_route)

# extraction, final DEF and netlist, and the GDS merged with the cells' layouts
dtuq_pair-final: $(dtuq_pair_BUILD)/6_final.gds

# The GDS merge's layer file keeps the LEF list of its first run, and a cell
# whose LEF it lacks is flipped about the wrong line, so it is made afresh.
$(dtuq_pair_BUILD)/6_final.gds: $(dtuq_pair_BUILD)/5_route.def
	rm -f $(dtuq_pair_BUILD)/objects/klayout.lyt
	$(call orfs,dtuq_pair) $(abspath $(dtuq_pair_BUILD))/6_final.v $(abspath $(dtuq_pair_BUILD))/6_final.sdc \
	    $(abspath $(dtuq_pair_BUILD))/6_final.gds

# floorplan and scan targets on the placed design; the bad settings of the
# test case must fail the same check
dtuq_pair-check: $(dtuq_pair_BUILD)/3_6_place_repair_timing.def
	$(PYTHON) scripts/check_floorplan.py --config $(dtuq_pair_CONFIG) \
	    --limits signoff/dtuq_pair.limits.toml --def $<
	! $(PYTHON) scripts/check_floorplan.py --config tests/cases/dtuq_pair_top_layer_m7.mk \
	    --limits signoff/dtuq_pair.limits.toml --def $< > $(dtuq_pair_BUILD)/reports/check_bad_case.txt
	@echo "bad settings rejected:" && grep FAIL $(dtuq_pair_BUILD)/reports/check_bad_case.txt

# constraints and taps of the placed design, by the sign-off command
dtuq_pair-early: $(dtuq_pair_BUILD)/3_6_place_repair_timing.def
	signoff run signoff/dtuq_pair.toml --early $< -j $(FLOW_THREADS) --out build/signoff/dtuq_pair.early

# pictures of the placed and the routed design
dtuq_pair-picture: doc/images/dtuq_pair_placed.png doc/images/dtuq_pair_routed.png

doc/images/dtuq_pair_placed.png: $(dtuq_pair_BUILD)/3_6_place_repair_timing.def
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ \
	    IMAGE_LEFS="$(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call orfs_variable,dtuq_pair,$(name)))" \
	    openroad -exit -no_init -threads 4 flow/common/save_image.tcl

doc/images/dtuq_pair_routed.png: $(dtuq_pair_BUILD)/6_final.gds
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(dtuq_pair_BUILD)/6_final.def IMAGE_PNG=$@ \
	    IMAGE_LEFS="$(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call orfs_variable,dtuq_pair,$(name)))" \
	    openroad -exit -no_init -threads 4 flow/common/save_image.tcl

# the placed netlist against the RTL
dtuq_pair-equiv: $(dtuq_pair_BUILD)/3_6_place_repair_timing.def
	$(call prove_equal,dtuq_pair,$(dtuq_pair_BUILD)/3_6_place_repair_timing.v)

# The pins as the placed partition has them, written once at RTL freeze.
# pins.tcl then places every pin from this file.
dtuq_pair-freeze-pins: $(dtuq_pair_BUILD)/3_2_place_iop.tcl
	{ echo "# Partition pins frozen at RTL freeze; written by 'make dtuq_pair-freeze-pins'"; \
	  echo "# from the pin placement of the partition's layout run."; \
	  grep '^place_pin ' $<; } > flow/dtuq_pair/frozen_pins.tcl
	@grep -c '^place_pin ' flow/dtuq_pair/frozen_pins.tcl
