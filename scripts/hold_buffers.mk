# Hold buffers of the routed top by interface, flat with the partitions, at both corners
#   make -f Makefile -f scripts/hold_buffers.mk hold-buffers-dtuq dtuq_BUILD=... TOP_SIGNOFF=...

.PHONY: hold-buffers-dtuq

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
