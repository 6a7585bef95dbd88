# dtuq_pair views for the top: the LEF, one Liberty for each corner, and its GDS

include flow/common/stamp.mk
include tools/flow.mk

dtuq_pair_CONFIG ?= flow/dtuq_pair/config.mk
dtuq_pair_DESIGN ?= designs/dtuq_pair.json
dtuq_pair_BUILD  ?= build/dtuq_pair
DTUQ_PAIR_VIEWS  ?= $(dtuq_pair_BUILD)/abstract
DTUQ_PAIR_GDS    ?= $(dtuq_pair_BUILD)/6_final.gds

# The views come from the partition's routed layout once it exists, and
# until then from its placement, whose clock is ideal like the top's own
# before its tree. Views of a placement are estimates.
DTUQ_PAIR_STAGES  = 6_final 3_6_place_repair_timing
DTUQ_PAIR_LAYOUT ?= $(firstword $(wildcard $(DTUQ_PAIR_STAGES:%=$(dtuq_pair_BUILD)/%.odb)) \
                      $(dtuq_pair_BUILD)/3_6_place_repair_timing.odb)
DTUQ_PAIR_SPEF   ?= $(basename $(DTUQ_PAIR_LAYOUT)).spef
DTUQ_PAIR_TREE   = $(if $(filter 1_% 2_% 3_%,$(notdir $(DTUQ_PAIR_LAYOUT))),0,1)

# the kit's library set for each corner of the views
view_libs_slow    = WC_NLDM_LIB_FILES
view_libs_fast    = BC_NLDM_LIB_FILES
view_libs_typical = TC_NLDM_LIB_FILES

DTUQ_PAIR_VIEW_FILES = $(DTUQ_PAIR_VIEWS)/dtuq_pair.lef \
                       $(foreach corner,slow fast typical,$(DTUQ_PAIR_VIEWS)/dtuq_pair_$(corner).lib)

.PHONY: dtuq_pair-abstract
dtuq_pair-abstract: $(DTUQ_PAIR_VIEW_FILES)

$(DTUQ_PAIR_VIEWS)/stamp: FORCE | $(DTUQ_PAIR_LAYOUT)
	$(call content_stamp,$(DTUQ_PAIR_LAYOUT) $(wildcard $(DTUQ_PAIR_SPEF)) flow/common/abstract.tcl \
	    $(wildcard flow/dtuq_pair/*.sdc))

# Each corner has a session of its own: with several corners loaded, every
# view would get the slow corner's clock-to-output and hide hold at the top.
$(DTUQ_PAIR_VIEWS)/dtuq_pair_%.lib: $(DTUQ_PAIR_VIEWS)/stamp
	@mkdir -p $(DTUQ_PAIR_VIEWS)
	env ABSTRACT_CORNER=$* \
	    ABSTRACT_DB=$(abspath $(DTUQ_PAIR_LAYOUT)) \
	    ABSTRACT_SPEF=$(abspath $(DTUQ_PAIR_SPEF)) \
	    ABSTRACT_PROPAGATED=$(DTUQ_PAIR_TREE) \
	    ABSTRACT_SDC=$(call orfs_variable,dtuq_pair,SDC_FILE) \
	    ABSTRACT_LIBS="$(call orfs_variable,dtuq_pair,$(view_libs_$*)) $(call orfs_variable,dtuq_pair,ADDITIONAL_LIBS)" \
	    ABSTRACT_DIR=$(abspath $(DTUQ_PAIR_VIEWS)) \
	    $(call orfs,dtuq_pair) run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$*

$(DTUQ_PAIR_VIEWS)/dtuq_pair.lef: $(DTUQ_PAIR_VIEWS)/dtuq_pair_slow.lib
	@test -f $@

# dtuq views for chip integration, made the same way from the routed top
dtuq_CONFIG ?= flow/dtuq/config.mk
dtuq_BUILD  ?= build/dtuq
DTUQ_VIEWS  ?= $(dtuq_BUILD)/abstract

DTUQ_VIEW_FILES = $(DTUQ_VIEWS)/dtuq.lef $(foreach corner,slow fast typical,$(DTUQ_VIEWS)/dtuq_$(corner).lib)

.PHONY: dtuq-abstract
dtuq-abstract: $(DTUQ_VIEW_FILES)

$(DTUQ_VIEWS)/stamp: FORCE | $(dtuq_BUILD)/6_final.odb
	$(call content_stamp,$(dtuq_BUILD)/6_final.odb $(dtuq_BUILD)/6_final.spef flow/common/abstract.tcl \
	    $(wildcard flow/dtuq/*.sdc) $(DTUQ_PAIR_VIEW_FILES))

# The partitions count by their own view of the same corner.
$(DTUQ_VIEWS)/dtuq_%.lib: $(DTUQ_VIEWS)/stamp
	@mkdir -p $(DTUQ_VIEWS)
	env ABSTRACT_CORNER=$* \
	    ABSTRACT_DB=$(abspath $(dtuq_BUILD)/6_final.odb) \
	    ABSTRACT_SPEF=$(abspath $(dtuq_BUILD)/6_final.spef) \
	    ABSTRACT_PROPAGATED=1 \
	    ABSTRACT_SDC=$(call orfs_variable,dtuq,SDC_FILE) \
	    ABSTRACT_LIBS="$(call orfs_variable,dtuq,$(view_libs_$*)) $(abspath $(DTUQ_PAIR_VIEWS))/dtuq_pair_$*.lib" \
	    ABSTRACT_DIR=$(abspath $(DTUQ_VIEWS)) \
	    $(call orfs,dtuq) run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$*

$(DTUQ_VIEWS)/dtuq.lef: $(DTUQ_VIEWS)/dtuq_slow.lib
	@test -f $@
