# Hold buffers of the routed levels by class, with their floors, and sign-off's power by group
#   make -f Makefile -f scripts/hold_buffers.mk hold-map dtuq_pair_BUILD=... dtuq_BUILD=... \
#       PAIR_SIGNOFF=... TOP_SIGNOFF=... HOLD_MAP=...
# hold-map-dtuq_pair and hold-map-dtuq take one level, power-groups-dtuq_pair and power-groups the power.

HOLD_MAP ?= $(CHECKS_BUILD)/hold_map

# The floors take the stricter of the map and sign-off's own slack where both
# time the same path. The partition keeps the flat-timing margin at sign-off,
# so its floors are given at that hold slack too.
hold_floor = $(PYTHON) scripts/hold_floor.py $(HOLD_MAP) --signoff dtuq_pair=$(PAIR_SIGNOFF) --signoff dtuq=$(TOP_SIGNOFF) \
                 --margin dtuq_pair=$(call orfs_variable,dtuq_pair,ROUTED_HOLD_FLOOR)

.PHONY: hold-buffers-dtuq hold-causes-dtuq_pair hold-map hold-map-dtuq_pair hold-map-dtuq hold-floors \
        power-groups power-groups-dtuq_pair

# $(call pair_causes,FOLDER,NAME,MODE,CORNER): the partition's hold trees, each to the ends it pads
define pair_causes
	env CAUSE_LIBS="$(call check_libs,$4)" CAUSE_NETLIST=$(dtuq_pair_BUILD)/6_final.v CAUSE_TOP=dtuq_pair \
	    CAUSE_SPEF=$(PAIR_SIGNOFF)/parasitics/$(corner_spef_$4).spef CAUSE_SDC=flow/dtuq_pair/$3.sdc \
	    CAUSE_OUT=$1/$2.tsv \
	    sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/hold_causes.tcl > $1/$2.log 2>&1 \
	    || { grep -v '^Warning' $1/$2.log | tail -5; exit 1; }

endef

# $(call top_map,FOLDER,NAME,MODE,CORNER): the top flat with the partitions, each end behind a top hold buffer
define top_map
	env MAP_LIBS="$(call check_libs,$4)" MAP_NETLISTS="$(dtuq_pair_BUILD)/6_final.v $(dtuq_BUILD)/6_final.v" MAP_TOP=dtuq \
	    MAP_SPEF="$(call routed_spef,$(corner_spef_$4))" MAP_SDC=flow/dtuq/$3.sdc MAP_MODE=$3 MAP_CORNER=$4 \
	    MAP_OUT=$1/$2.tsv \
	    sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/hold_buffer_map.tcl > $1/$2.log 2>&1 \
	    || { grep -v '^Warning' $1/$2.log | tail -5; exit 1; }

endef

# the top's interfaces at both corners in functional mode, as record 013 read them
hold-buffers-dtuq:
	@mkdir -p $(CHECKS_BUILD)/dtuq/hold_buffers
	$(foreach corner,slow fast,$(call top_map,$(CHECKS_BUILD)/dtuq/hold_buffers,$(corner),func,$(corner)))
	grep -h -v '^Warning' $(CHECKS_BUILD)/dtuq/hold_buffers/slow.log $(CHECKS_BUILD)/dtuq/hold_buffers/fast.log

hold-causes-dtuq_pair:
	@mkdir -p $(CHECKS_BUILD)/dtuq_pair/hold_causes
	$(call pair_causes,$(CHECKS_BUILD)/dtuq_pair/hold_causes,ends,func,fast)
	set -o pipefail; $(PYTHON) scripts/hold_causes.py $(CHECKS_BUILD)/dtuq_pair/hold_causes/ends.tsv \
	    | tee $(CHECKS_BUILD)/dtuq_pair/hold_causes/summary.txt

# both modes at both corners; hold-floors reads the tables again
hold-map: hold-map-dtuq_pair hold-map-dtuq
	$(MAKE) --no-print-directory -f Makefile -f scripts/hold_buffers.mk hold-floors

hold-floors:
	set -o pipefail; $(hold_floor) | tee $(HOLD_MAP)/classes.txt

hold-map-dtuq_pair:
	@mkdir -p $(HOLD_MAP)
	$(foreach mode,func shift,$(foreach corner,fast slow,$(call pair_causes,$(HOLD_MAP),dtuq_pair_$(mode)_$(corner),$(mode),$(corner))))
	set -o pipefail; $(hold_floor) --level dtuq_pair | tee $(HOLD_MAP)/dtuq_pair_classes.txt

hold-map-dtuq:
	@mkdir -p $(HOLD_MAP)
	$(foreach mode,func shift,$(foreach corner,fast slow,$(call top_map,$(HOLD_MAP),dtuq_$(mode)_$(corner),$(mode),$(corner))))
	set -o pipefail; $(hold_floor) --level dtuq | tee $(HOLD_MAP)/dtuq_classes.txt

# sign-off's power at its workload by group, the top's less its partitions
power-groups-dtuq_pair:
	@mkdir -p $(HOLD_MAP)
	set -o pipefail; $(PYTHON) scripts/power_groups.py --partition $(PAIR_SIGNOFF):signoff/dtuq_pair.toml | tee $(HOLD_MAP)/dtuq_pair_power.txt

power-groups:
	@mkdir -p $(HOLD_MAP)
	set -o pipefail; $(PYTHON) scripts/power_groups.py --partition $(PAIR_SIGNOFF):signoff/dtuq_pair.toml \
	    --top $(TOP_SIGNOFF):signoff/dtuq.toml | tee $(HOLD_MAP)/power.txt
