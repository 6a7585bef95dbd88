# Hold slack of the routed partition by endpoint class at the fast corner:
# the estimates of the repairs after the tree and after global routing, the
# router's extraction, and sign-off's. laypnr reads the flow's databases,
# which OpenROAD cannot.

PAIR_SIGNOFF ?= build/signoff/dtuq_pair.full
HOLD_CLASSES ?= $(dtuq_pair_BUILD)/hold_classes

hold_reading = env HOLD_LIBS="$(call orfs_variable,dtuq_pair,FAST_LIB_FILES)" HOLD_SDC=flow/dtuq_pair/func.sdc \
	    HOLD_WIRE_RC=flow/dtuq_pair/wire_rc.tcl SET_RC_TCL="$(call orfs_variable,dtuq_pair,SET_RC_TCL)" \
	    HOLD_DB=$2 HOLD_PARASITICS=$3 HOLD_OUT=$(HOLD_CLASSES)/$1.tsv \
	    $(LAYPNR) -exit -threads $(FLOW_THREADS) scripts/hold_by_class.tcl > $(HOLD_CLASSES)/$1.log 2>&1 \
	    || { tail -5 $(HOLD_CLASSES)/$1.log; exit 1; }

.PHONY: dtuq_pair-hold-classes

dtuq_pair-hold-classes:
	@mkdir -p $(HOLD_CLASSES)
	$(call hold_reading,placement,$(dtuq_pair_BUILD)/5_1_grt.odb,placement)
	$(call hold_reading,global,$(dtuq_pair_BUILD)/5_1_grt.odb,global)
	$(call hold_reading,router,$(dtuq_pair_BUILD)/6_final.odb,$(dtuq_pair_BUILD)/6_final.spef)
	$(call hold_reading,signoff,$(dtuq_pair_BUILD)/6_final.odb,$(PAIR_SIGNOFF)/parasitics/FF.spef)
	$(PYTHON) scripts/hold_by_class.py --reference signoff=$(HOLD_CLASSES)/signoff.tsv \
	    --reading placement=$(HOLD_CLASSES)/placement.tsv --reading global=$(HOLD_CLASSES)/global.tsv \
	    --reading router=$(HOLD_CLASSES)/router.tsv --near 25 --below 6 --below 10 --below 20 \
	    | tee $(HOLD_CLASSES)/classes.txt
