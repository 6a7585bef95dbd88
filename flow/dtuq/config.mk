# dtuq flow settings, by stage

export DESIGN_NAME     = dtuq
export DESIGN_NICKNAME = dtuq
export PLATFORM        = asap7

FLOW_COMMON = $(DESIGN_DIR)/../common
PROJECT_DIR = $(abspath $(DESIGN_DIR)/../..)

# The partitions are black boxes here, given by the views that
# dtuq_pair-abstract writes from the partition's own layout.
DTUQ_PAIR_VIEWS ?= $(PROJECT_DIR)/build/dtuq_pair/abstract
DTUQ_PAIR_GDS   ?= $(PROJECT_DIR)/build/dtuq_pair/6_final.gds

# libraries
# SLVT is loaded for the clock plan's buffers alone (cts.tcl); the list below
# keeps synthesis and every repair off it.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(DTUQ_PAIR_VIEWS)/dtuq_pair.lef
export ADDITIONAL_LIBS = $(DTUQ_PAIR_VIEWS)/dtuq_pair_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(DTUQ_PAIR_VIEWS)/dtuq_pair_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(DTUQ_PAIR_VIEWS)/dtuq_pair_fast.lib

# The flow passes this list as DONT_USE_CELLS at both levels. As in the
# partitions, every flop keeps a scan twin.
export PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                            DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* *_ASAP7_75t_SL

# wire estimates, at every stage
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/upper_layer_rc.tcl

# synthesis
export SDC_FILE       = $(DESIGN_DIR)/func.sdc
export POST_SYNTH_TCL = $(FLOW_COMMON)/check_constraints.tcl

# floorplan
# floorplan.tcl derives the outline from the partition's size and sets
# DIE_AREA and CORE_AREA before the floorplan is made.
export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/placement.tcl
# The shared macro checks take the halo from SRAM_HALO, which at this level
# is the partitions' halo.
export SRAM_HALO           = 2
export MACRO_PLACE_HALO    = $(SRAM_HALO) $(SRAM_HALO)
export MACRO_ROWS_HALO_X   = $(SRAM_HALO)
export MACRO_ROWS_HALO_Y   = $(SRAM_HALO)
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_COMMON)/check_supplies.tcl

# routing layers: the partitions keep M1 to M6, the top routes up to M7,
# and M8 and M9 carry only the supply grid
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export PLACE_DENSITY        = 0.55
# Global placement keeps no buffers of its own, and drops the regions once
# it is done; repair_design then buffers the placed netlist.
export GPL_KEEP_OVERFLOW     = 0
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/open_regions.tcl
# Each port buffer is placed beside its pin before the repair buffers the
# placed netlist, so that the wire to the logic is an inside net. The repair
# after routing fails if one lies farther than PORT_BUFFER_REACH (um).
export PRE_RESIZE_TCL        = $(DESIGN_DIR)/port_buffers.tcl
export PORT_BUFFER_REACH     = 10

# placement repair, at the slow corner with both corners loaded
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(FLOW_COMMON)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON)/check_placed.tcl
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT   = 100
# Setup repair sizes and swaps cells only. With buffering allowed, the repair
# behind the clock tree met three near misses by rebuffering the buses and
# added 10,000 buffers, which put the top over its cell budget.
export SETUP_MOVE_SEQUENCE = sizeup,swap,vt_swap

# clock tree
# cts.tcl lays out the trunk, the H-tree to the partition clock pins, the
# spines and the taps, and has the tree builder finish the taps. balance.tcl
# then delays the early taps until every flop of the flat design lies within
# CLOCK_SPREAD (ps) of the latest one, 10 ps inside the 100 ps skew limit.
# The partitions' flops lie PAIR_CLOCK_LATENCY (ps, early and late, slow
# corner) behind their clock pin, as flat timing of the routed top measures
# them with the top's edge at the pin and the derates (199 to 251 ps in run
# 18). The partition alone, with a sharp edge and no derate, reads 164 to
# 214 ps, and a balance on those figures put the latest flops 37 ps later
# than it knew.
export CTS_ARGS           = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 30
export PRE_CTS_TCL        = $(DESIGN_DIR)/cts.tcl
export PAIR_CLOCK_LATENCY = 199 251
export CLOCK_SPREAD       = 90
# The port registers must lie within 50 ps of their mean at every corner.
# balance.tcl also delays each tap whose port registers come more than
# PORT_SPREAD (ps) before that mean, late at the slow corner or early at the
# fast one, on the estimates before routing. On the extraction in the repair
# after routing, where the estimates' error on the plan's long wires is gone,
# it also brings forward each tap whose port registers come more than
# PORT_SPREAD after the mean. The rest of the 50 ps is left to the last ECO
# routes and to the late arrival at the fast corner, which the flow does not
# read.
export PORT_SPREAD        = 30
# The repair after routing keeps the window at the fast corner too, on early
# arrivals, which spread less than the late arrivals that the 100 ps skew
# limit is read on: on run 32b (record 021), 90.6 ps of early spread read
# 103.1 ps late (1.14 times). A window of FAST_CLOCK_SPREAD (ps) is about
# 91 ps late.
export FAST_CLOCK_SPREAD  = 80

# The stock repair runs before the budgets follow the tree, so it is skipped
# and post_cts.tcl balances, reads the SDC again and repairs. SDC_FILE is
# unset in this stage, so the SDC goes under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/post_cts.tcl
export TOP_SDC                = $(SDC_FILE)
export SHIFT_SDC              = $(DESIGN_DIR)/shift.sdc

# global routing
# The stock repair on global-route parasitics is skipped. On the routes over
# the partitions it asked for sharper edges on 8,300 nets and added 22,000
# buffers, which the channels could not hold. global_route.tcl balances the
# clock again, gives slow edges stronger drivers and repairs hold instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/global_route.tcl

# detailed routing and fill
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/fill.tcl

# repair on extracted parasitics after detailed routing
# routed_repair.tcl times the routed top with the open extractor's SPEF, as
# sign-off does, splits the bus wires that break the slew limit, repairs hold
# and routes the changes, for up to ROUTED_REPAIR_ROUNDS rounds.
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/routed_repair.tcl
export EXTRACT_EXE           = openroad
export ROUTED_REPAIR_ROUNDS  = 5
export ROUTED_HOLD_MARGIN    = 5
export ROUTED_MAX_SLEW       = 320

# final
# The GDS takes the partition's own routed GDS for its eight instances.
export ADDITIONAL_GDS        = $(DTUQ_PAIR_GDS)
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final.tcl

# The checks above write the reports that we read.
export SKIP_REPORT_METRICS = 1
