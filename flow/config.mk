# Inconnu-FM implementation settings for OpenROAD-flow-scripts

export DESIGN_NAME = inconnu_fm
export PLATFORM = ihp-sg13g2

DESIGN_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
DESIGN_ROOT := $(patsubst %/,%,$(dir $(DESIGN_FLOW_DIR)))

SRAM_SMALL = RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_LARGE = RM_IHPSG13_1P_256x64_c2_bm_bist
# Take the SRAM views from the PDK, whose Liberty gives the outputs a load
# limit of 0.064 pF; the platform's copies have 6.4e-14 pF, which stops
# buffering at the SRAM outputs.
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(DESIGN_ROOT)/rtl/*.sv))
export SDC_FILE = $(DESIGN_ROOT)/constraints/inconnu_fm.sdc
export DESIGN_SDC_FILE = $(SDC_FILE)

# Macros and corners
# The SRAMs have no fast view at -40 C, so the fast corner takes their
# -55 C view, which is the nearest in the kit.
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_SMALL).lef $(SRAM_VIEWS)/lef/$(SRAM_LARGE).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM_SMALL).gds $(SRAM_VIEWS)/gds/$(SRAM_LARGE).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_SMALL)_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(SRAM_LARGE)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_SMALL)_fast_1p32V_m55C.lib $(SRAM_VIEWS)/lib/$(SRAM_LARGE)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_SMALL)_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/$(SRAM_LARGE)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 7272
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/die_size.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(DESIGN_FLOW_DIR)/pins.tcl
export MAKE_TRACKS = $(DESIGN_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(DESIGN_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(DESIGN_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 20 10
export SRAM_PIN_KEEPOUT = 40
export TAPCELL_TCL = $(DESIGN_FLOW_DIR)/rows.tcl
export PDN_TCL = $(DESIGN_FLOW_DIR)/pdn.tcl

# Placement
# Weigh the nets of failing paths in global placement. Wirelength-driven
# placement left the scorer's fetch and the builder's issue select with
# up to 3 ns of repeaters between logic of one cone (run r27).
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.66
# Pad every cell by two sites on each side in global placement only, so
# that the densest parts of the channel keep room for the clock tree and
# the repair buffers. Without it the legalization after the clock tree
# found no site for builder and queue flops (run r08, DPL-0036).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_TCL = $(DESIGN_FLOW_DIR)/global_place.tcl
# Each legalization first takes the helpers of the bus stages into their
# regions (regions.tcl).
export PRE_DETAIL_PLACE_TCL = $(DESIGN_FLOW_DIR)/regions.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_FLOW_DIR)/post_place.tcl
# Repair slew and load at the Liberty limits: the estimates carry the
# corner scaling of sign-off's extraction. A 500 um length limit on top
# added 2,900 buffers at the clock tree and left 1,421 global-route
# overflows (run r18).
export SLEW_MARGIN = 0
export CAP_MARGIN = 0

# Clock tree
# The clock gates reach the tree builder as macro sinks, which it clusters
# in fours across up to 1.6 mm unless told otherwise, so the macro
# clustering follows the register settings. CTS_ARGS replaces the cluster
# and distance settings, so they are repeated there to keep the fanout
# limit of 8. Trunk buffers sit 200 um apart, as a buf_8 drives that
# much wire in about 0.15 ns. The tree uses buf_8 alone: with the
# builder's own choice of buf_16 the tree took 180,000 um2 and the crowded
# south-west corner could not be legalized. Leaf clusters of buf_2 (run
# r11) drew less power, but where the router detoured a leaf net, as in
# the trigger-primitive input stage, a buf_2 drove 0.56 pF with 1.7 ns
# of slew, and 334 clock pins broke the 150 ps limit at the typical
# corner.
export PRE_CTS_TCL = $(DESIGN_FLOW_DIR)/pre_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
	-macro_clustering_size $(CTS_CLUSTER_SIZE) -macro_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# Repair setup to 0.3 ns after the tree. In run r08 the worst path lost
# 0.39 ns from the placement estimate to global-route parasitics.
export SETUP_SLACK_MARGIN = 0.3
export TNS_END_PERCENT = 100

# Routing
# Decap cells stay out of the fill, which the detailed router then passes
# clean on this kit.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/post_grt.tcl
# Let the detailed router take the last few overflows. Run r08 ended global
# routing with four gcells one track over, all at the east end of flash
# bank 3 beside the bus pins, and the stage stopped there (GRT-0116).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -allow_congestion -verbose
# Repair slew, load and timing with global-route parasitics. The placement
# estimate draws nets straight across the SRAM pairs, which no vertical
# layer crosses, and in run r11 the routed detours left nets of up to
# 0.56 pF on _1 gates, 1,447 slew misses and -9.3 ns of setup.
export SKIP_INCREMENTAL_REPAIR = 0
# Slew repair at global route stops 68% below the Liberty limit (0.80 ns
# at the slow corner), so that no driver's delay rests on a slew so high
# that the routed capacitance moves it far from the estimate (run r24's
# correlation; flow/global_route.tcl).
export GRT_SLEW_MARGIN = 68
# Repair antennas in the detailed-routing stage only. In run r08 the global
# route's own antenna repair inserted 394 diodes and its reroute of the
# congested clock nets had not ended after 50 minutes.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
