# Hold buffers of the routed top by interface, flat with the partitions, at both corners,
# and those of the routed partition by the end they pad, on sign-off's fast-corner SPEF
#   make -f Makefile -f scripts/hold_buffers.mk hold-buffers-dtuq dtuq_BUILD=... TOP_SIGNOFF=...
#   make -f Makefile -f scripts/hold_buffers.mk hold-causes-dtuq_pair dtuq_pair_BUILD=... PAIR_SIGNOFF=...

.PHONY: hold-buffers-dtuq hold-causes-dtuq_pair

hold-buffers-dtuq:
	@mkdir -p $(CHECKS_BUILD)/dtuq/hold_buffers
	failed=0; \
	for corner in slow fast; do \
	    log=$(CHECKS_BUILD)/dtuq/hold_buffers/$$corner.log; \
	    env MAP_LIBS="$$( [ $$corner = slow ] && echo '$(call check_libs,slow)' || echo '$(call check_libs,fast)' )" \
	        MAP_NETLISTS="$(dtuq_pair_BUILD)/6_final.v $(dtuq_BUILD)/6_final.v" MAP_TOP=dtuq \
	        MAP_SPEF="$$( [ $$corner = slow ] && echo '$(call routed_spef,SS)' || echo '$(call routed_spef,FF)' )" \
	        MAP_SDC=flow/dtuq/func.sdc MAP_CORNER=$$corner \
	        sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/hold_buffer_map.tcl > $$log 2>&1 || failed=1; \
	    grep -v '^Warning' $$log; \
	done; \
	exit $$failed

hold-causes-dtuq_pair:
	@mkdir -p $(CHECKS_BUILD)/dtuq_pair/hold_causes
	env CAUSE_LIBS="$(call check_libs,fast)" CAUSE_NETLIST=$(dtuq_pair_BUILD)/6_final.v CAUSE_TOP=dtuq_pair \
	    CAUSE_SPEF=$(PAIR_SIGNOFF)/parasitics/FF.spef CAUSE_SDC=flow/dtuq_pair/func.sdc \
	    CAUSE_OUT=$(CHECKS_BUILD)/dtuq_pair/hold_causes/ends.tsv \
	    sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/hold_causes.tcl \
	    > $(CHECKS_BUILD)/dtuq_pair/hold_causes/sta.log 2>&1 || { grep -v '^Warning' $(CHECKS_BUILD)/dtuq_pair/hold_causes/sta.log | tail -5; exit 1; }
	$(PYTHON) scripts/hold_causes.py $(CHECKS_BUILD)/dtuq_pair/hold_causes/ends.tsv \
	    | tee $(CHECKS_BUILD)/dtuq_pair/hold_causes/summary.txt
