# dtuq_pair flow settings, by stage

export DESIGN_NAME     = dtuq_pair
export DESIGN_NICKNAME = dtuq_pair
export PLATFORM        = asap7

FLOW_COMMON = $(DESIGN_DIR)/../common

# libraries
# LVT comes first, so ties and hold buffers are LVT. Synthesis and repair
# choose freely between LVT and RVT. SLVT is loaded for the clock tree's
# buffers alone (post_cts.tcl), and the dont-use list below keeps every other
# step off it, well clear of the 32% cap. The platform's own default corner is
# the fast one, so CORNER names the slow one for synthesis.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets DONT_USE_CELLS after this file, so the flow passes this
# list on the command line. It adds every flop that has no scan twin.
export PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                            DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* *_ASAP7_75t_SL

# synthesis
export SDC_FILE       = $(DESIGN_DIR)/func.sdc
export POST_SYNTH_TCL = $(FLOW_COMMON)/check_constraints.tcl

# floorplan
# The core is 103.68 x 207.36 um, 1:2, sized for PAGES_PER_LINE = 32. There
# the scan netlist takes 3,153 um2 and the five SRAMs with their halos cut
# 8,281 um2 out of the rows, which is 53.2% of the core. Both core edges sit
# on multiples of 2.16 um, which is a whole number of rows (0.27) and of M4
# tracks (0.048), so SRAMs placed flush with the core have their pins on
# track. The west edge keeps 35 um between the stacked SRAMs (31 um past
# their halos) for its pins.
export DIE_AREA            = 0 0 108 211.68
export CORE_AREA           = 2.16 2.16 105.84 209.52
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export SRAM_HALO           = 2
export MACRO_PLACE_HALO    = $(SRAM_HALO) $(SRAM_HALO)
export MACRO_ROWS_HALO_X   = $(SRAM_HALO)
export MACRO_ROWS_HALO_Y   = $(SRAM_HALO)
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_COMMON)/check_supplies.tcl

# routing: M1 to M6 inside the partition, M7 and up belong to the top
# The clock trunks (nets between tree buffers) route on M5 and M6, the layers
# that wire_rc.tcl prices them by. The router takes leaf nets, which reach
# register and SRAM clock pins, on the signal layers. The platform applies
# the clock range when the floorplan sources its global-route settings.
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL     = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL              = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H                       = M4
export IO_PLACER_V                       = M5
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON)/check_placed.tcl

# clock tree
# BUFx12 buffers with clock wires priced on M5, built in LVT and then swapped
# to SLVT, give 165 to 215 ps of insertion at the slow corner, derates
# included (210 to 270 ps in LVT). The top's tree adds about 300 ps to reach
# the partition's clock pin, under the 600 ps cap.
# The skew bound keeps the tree builder from spending skew on timing, because
# the port budgets count from the mean arrival at the registers. cts.tcl takes
# the SRAM clock pins off the net, so no macro tree is built, and post_cts.tcl
# gives each SRAM a leaf buffer of its own on the register tree.
export LAYER_PARASITICS_FILE  = $(DESIGN_DIR)/wire_rc.tcl
export CTS_ARGS               = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 30
export PRE_CTS_TCL            = $(DESIGN_DIR)/cts.tcl

# The stock repair runs before the budgets follow the tree, so it is skipped
# and post_cts.tcl reads the SDC again and repairs. SDC_FILE is unset in this
# stage, so the SDC goes under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/post_cts.tcl
export PARTITION_SDC          = $(SDC_FILE)

# timing repair
# Hold inside a partition reads 4 to 6 ps worse in flat timing than alone, so
# sign-off must leave 6 ps. On run 11, at the 2,166 ends that the repairs had
# padded, the global-route estimate read hold at most 4 ps better than
# sign-off's extraction at all but 15 of them (p99 2.3 ps on the scan shift
# ends). The 10 ps margin covers the 6 ps and those 4 ps. The 15 others, port
# inputs, SRAM pins and scan ends up to 6.4 ps off, are left to the repair
# after routing.
export HOLD_SLACK_MARGIN = 10

# global routing
# The stock repair runs again on global-route parasitics. ASAP7 has no
# antenna rules, so the stock antenna repair finds nothing to do.
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl

# detailed routing and fill
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/fill.tcl

# repair on extracted parasitics after detailed routing
# routed_repair.tcl times the routed partition with the open extractor's
# SPEF, which equals sign-off's, and pads every end under ROUTED_HOLD_FLOOR
# (ps) up to ROUTED_HOLD_MARGIN. The floor is the 6 ps of flat timing. The
# 1 ps above it keeps a round's own reroute from calling for another.
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/routed_repair.tcl
export EXTRACT_EXE           = openroad
export ROUTED_REPAIR_ROUNDS  = 4
export ROUTED_HOLD_FLOOR     = 6
export ROUTED_HOLD_MARGIN    = 7

# final
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final.tcl

# Our own hooks write the reports we read; the stock metrics cost time.
export SKIP_REPORT_METRICS = 1
