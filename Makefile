# Inconnu-FM build

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8
WORK_HOME ?= build/orfs
OPENROAD ?= openroad

DESIGN_CONFIG := $(CURDIR)/flow/config.mk
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/inconnu_fm/base
PLACED_DB := $(RESULTS)/3_3_place_gp.odb

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
	$(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

.PHONY: all synth floorplan place cts route final gds ci-flow ci bench mutants early
.PHONY: stamps check-place check-floorplan check-floorplan-bad check-place-bad layout-image
.PHONY: routed-image grt eco eco-round check-clock-tree check-clock-tree-bad views lef liberty netlist spef sdc signoff

all: final

# Restart the flow at the first stage whose inputs changed
# ORFS follows file dates only, so each stage keeps a content hash of
# its own inputs and its results are cleared when the hash moves. The
# settings file counts for each stage by its own section: everything
# above "# Clock tree" belongs to synthesis, floorplan and placement.
SYNTH_INPUTS := $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*))) $(sort $(wildcard constraints/*.sdc))
FLOORPLAN_INPUTS := $(addprefix flow/,die_size.tcl scan_replace.tcl plan.tcl pins.tcl tracks.tcl \
	fastroute.tcl macros.tcl rows.tcl pdn.tcl)
PLACE_INPUTS := flow/regions.tcl flow/via_rc.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/bus_gate.tcl flow/capture_place.tcl flow/post_place.tcl
CTS_INPUTS := flow/regions.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/clock_delay.tcl flow/wall_buffers.tcl flow/via_rc.tcl \
	flow/repair_design.tcl $(sort $(wildcard flow/clock_*.tcl))
ROUTE_INPUTS := flow/regions.tcl flow/via_rc.tcl flow/global_route.tcl flow/post_grt.tcl flow/repair_design.tcl flow/sram_antenna.tcl \
	flow/eco.tcl flow/eco_clock.tcl flow/eco_antenna.tcl
FINISH_INPUTS :=
STAGES := synth floorplan place cts route finish

# Print the lines of the settings file that belong to one stage
config_section = awk -v stage=$(1) '\
	/^\# Clock tree/ { part = "cts" } /^\# Routing/ { part = "route" } /^\# Finish/ { part = "finish" } \
	(part == "" && stage == "synth") || part == stage' flow/config.mk

stamps:
	@mkdir -p $(WORK_HOME)
	@clear_from=""; \
	for stage in $(STAGES); do \
		case $$stage in \
			synth) files="$(SYNTH_INPUTS)";; \
			floorplan) files="$(FLOORPLAN_INPUTS)";; \
			place) files="$(PLACE_INPUTS)";; \
			cts) files="$(CTS_INPUTS)";; \
			route) files="$(ROUTE_INPUTS)";; \
			finish) files="$(FINISH_INPUTS)";; \
		esac; \
		hash=$$( (echo $$files; cat $$files /dev/null; $(call config_section,$$stage)) | sha256sum | cut -c1-16); \
		if [ -z "$$clear_from" ] && [ "$$hash" != "$$(cat $(WORK_HOME)/$$stage.hash 2>/dev/null)" ]; then \
			clear_from=$$stage; \
		fi; \
		echo $$hash > $(WORK_HOME)/$$stage.hash.new; \
	done; \
	if [ -n "$$clear_from" ]; then \
		stages=$$(echo $(STAGES) | sed "s/.*\b$$clear_from\b/$$clear_from/"); \
		echo "Inputs of $$clear_from changed: clearing $$stages"; \
		for stage in $$stages; do $(ORFS) clean_$$stage >/dev/null; done; \
	fi; \
	for stage in $(STAGES); do \
		mv $(WORK_HOME)/$$stage.hash.new $(WORK_HOME)/$$stage.hash; \
	done

# Flow stages
synth: stamps
	$(ORFS) synth

floorplan: stamps
	$(ORFS) floorplan

place: stamps
	$(ORFS) place

cts: stamps
	$(ORFS) cts

grt: stamps
	$(ORFS) grt

route: stamps
	$(ORFS) $(RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory eco
	$(ORFS) route

# Repair timing on the routed database
# Each round extracts the routed wires, repairs slew, load, setup and hold
# on them (flow/eco.tcl) and then the antennas on the new wires
# (flow/eco_antenna.tcl). In run r14 a second round halved the setup
# miss that one round left; run r23 passed sign-off after four rounds
# (two in the flow and two by eco-round), so the flow runs up to four.
# A round starts only while the routed database misses setup or hold by
# the margins below, or has a clock pin over the slew limit below
# (scripts/eco_slack.tcl), because each round reruns the
# detailed router's first passes (about 25 minutes) and on run r31 the
# routed database met setup by 0.29 ns before its first round.
# The unrepaired database is kept beside the
# repaired one, and its presence marks the repair as done. The flow's
# clean_route removes both.
ECO_DIR := $(WORK_HOME)/eco
ECO_ROUNDS := 1 2 3 4
ECO_SETUP_MARGIN := 0.05
ECO_HOLD_MARGIN := 0.01
# A round also starts while a clock pin is slower than this at the slow
# corner (sign-off's limit is 150 ps at typical).
ECO_CLOCK_SLEW := 0.15

eco:
	@if [ -f $(RESULTS)/5_2_route_unrepaired.odb ]; then \
		echo "eco: already applied to $(RESULTS)/5_2_route.odb"; \
	else \
		mkdir -p $(ECO_DIR) && \
		cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_eco_in.odb && \
		for round in $(ECO_ROUNDS); do \
			echo "eco: round $$round" && \
			VIEW_DB=$(RESULTS)/5_2_route_eco_in.odb VIEW_DIR=$(ECO_DIR) TECH_LEF=$(TECH_LEF) \
				RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
				$(OPENROAD_SCRIPT) scripts/write_spef.tcl && \
			rm -f $(ECO_DIR)/slack && \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/eco_slack.tcl RUN_LOG_NAME_STEM=5_2_route_slack_$$round \
				ECO_SPEF_DIR=$(abspath $(ECO_DIR)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
				ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) && \
			verdict=$$(cat $(ECO_DIR)/slack) || exit 1; \
			if [ "$$verdict" = met ]; then echo "eco: met before round $$round, no further round"; break; fi; \
			[ "$$verdict" = unmet ] || { echo "eco: FAIL, no slack verdict before round $$round"; exit 1; }; \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco_$$round \
				ECO_SPEF_DIR=$(abspath $(ECO_DIR)) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) && \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=5_2_route_antenna_$$round && \
			mv $(RESULTS)/5_2_route_antenna.odb $(RESULTS)/5_2_route_eco_in.odb || exit 1; \
		done && \
		mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_unrepaired.odb && \
		mv $(RESULTS)/5_2_route_eco_in.odb $(RESULTS)/5_2_route.odb; \
	fi

# One more repair round on the repaired routed database
# For the last few misses of a run: the round reads the extracted wires of
# the repaired database, and the fill, finish and GDS stages after it are
# cleared so that the next make rebuilds them.
eco-round:
	@test -f $(RESULTS)/5_2_route_unrepaired.odb || { echo "eco-round: run make eco first"; exit 1; }
	mkdir -p $(ECO_DIR)
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_eco_in.odb
	VIEW_DB=$(RESULTS)/5_2_route_eco_in.odb VIEW_DIR=$(ECO_DIR) TECH_LEF=$(TECH_LEF) \
		RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
		$(OPENROAD_SCRIPT) scripts/write_spef.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco_extra \
		ECO_SPEF_DIR=$(abspath $(ECO_DIR)) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=5_2_route_antenna_extra
	mv $(RESULTS)/5_2_route_antenna.odb $(RESULTS)/5_2_route.odb
	rm -f $(RESULTS)/5_2_route_eco_in.odb $(RESULTS)/5_2_route_eco.odb $(RESULTS)/5_3_fillcell.odb \
		$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(RESULTS)/6_*

final: route
	$(ORFS) finish

gds: final
	$(ORFS) gds

# Flow through global placement, with its checks
ci-flow: stamps
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-place check-floorplan check-place-bad check-floorplan-bad

# Placed-design checks
CHECK_DIR := build/checks
OPENROAD_SCRIPT := $(OPENROAD) -no_init -no_splash -exit
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

check-place:
	@for mode in flow func shift; do \
		SIGNOFF_MODE=$$mode CHECK_DB=$(PLACED_DB) CHECK_SDC=constraints/inconnu_fm.sdc FLOW_HOME=$(FLOW_HOME) \
			$(OPENROAD_SCRIPT) scripts/check_place.tcl || exit 1; \
	done

check-floorplan:
	CHECK_DB=$(PLACED_DB) CHECK_CONFIG=flow/config.mk $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl

# Show that each check fails on planted faults
check-place-bad:
	@mkdir -p $(CHECK_DIR)
	GOOD_DB=$(PLACED_DB) BAD_DB=$(CHECK_DIR)/place_bad.odb $(OPENROAD_SCRIPT) tests/cases/place_bad.tcl
	@if SIGNOFF_MODE=func CHECK_DB=$(CHECK_DIR)/place_bad.odb CHECK_SDC=tests/cases/place_bad.sdc FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD_SCRIPT) scripts/check_place.tcl > $(CHECK_DIR)/place_bad.log 2>&1; then \
		cat $(CHECK_DIR)/place_bad.log; echo "check-place-bad: the planted faults passed"; exit 1; \
	fi
	@grep "FAIL" $(CHECK_DIR)/place_bad.log
	@grep -q "FAIL  tests/cases/place_bad.sdc gives" $(CHECK_DIR)/place_bad.log && \
		grep -q "FAIL  outputs without a timed path (1): hit_ready" $(CHECK_DIR)/place_bad.log && \
		grep -q "FAIL  .* supply pins unconnected" $(CHECK_DIR)/place_bad.log && \
		grep -q "FAIL  .* off the manufacturing grid" $(CHECK_DIR)/place_bad.log || \
		{ echo "check-place-bad: a planted fault was not reported"; exit 1; }
	@echo "check-place-bad: every planted fault was reported"

check-floorplan-bad:
	@mkdir -p $(CHECK_DIR)
	GOOD_DB=$(PLACED_DB) BAD_DB=$(CHECK_DIR)/floorplan_bad.odb $(OPENROAD_SCRIPT) tests/cases/floorplan_bad.tcl
	@if CHECK_DB=$(CHECK_DIR)/floorplan_bad.odb CHECK_CONFIG=tests/cases/floorplan_bad.mk \
		$(OPENROAD_SCRIPT) scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_bad.log 2>&1; then \
		cat $(CHECK_DIR)/floorplan_bad.log; echo "check-floorplan-bad: the planted faults passed"; exit 1; \
	fi
	@grep "FAIL" $(CHECK_DIR)/floorplan_bad.log
	@grep -q "FAIL  vis0 " $(CHECK_DIR)/floorplan_bad.log && \
		grep -q "FAIL  .* signal pins on their planned edges .*hit_valid" $(CHECK_DIR)/floorplan_bad.log && \
		grep -q "FAIL  flow routes signals on Metal2 to TopMetal1" $(CHECK_DIR)/floorplan_bad.log || \
		{ echo "check-floorplan-bad: a planted fault was not reported"; exit 1; }
	@echo "check-floorplan-bad: every planted fault was reported"

# Clock tree report at both corners
TREE_DB ?= $(RESULTS)/4_cts.odb
TREE_CHECK = TREE_DB=$(1) TREE_CORNER=$(2) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	$(OPENROAD_SCRIPT) scripts/clock_tree.tcl

check-clock-tree:
	@for corner in slow fast; do $(call TREE_CHECK,$(TREE_DB),$$corner) || exit 1; done

check-clock-tree-bad:
	@mkdir -p $(CHECK_DIR)
	GOOD_DB=$(TREE_DB) BAD_DB=$(CHECK_DIR)/clock_tree_bad.odb $(OPENROAD_SCRIPT) tests/cases/clock_tree_bad.tcl
	@if $(call TREE_CHECK,$(CHECK_DIR)/clock_tree_bad.odb,slow) > $(CHECK_DIR)/clock_tree_bad.log 2>&1; then \
		cat $(CHECK_DIR)/clock_tree_bad.log; echo "check-clock-tree-bad: the planted faults passed"; exit 1; \
	fi
	@grep "FAIL" $(CHECK_DIR)/clock_tree_bad.log
	@grep -q "FAIL  .* flip-flops and .* SRAMs are reached from clk" $(CHECK_DIR)/clock_tree_bad.log && \
		grep -q "FAIL  .* clock nets over the fanout limit of 8" $(CHECK_DIR)/clock_tree_bad.log || \
		{ echo "check-clock-tree-bad: a planted fault was not reported"; exit 1; }
	@echo "check-clock-tree-bad: every planted fault was reported"

# Picture of the legalized placement for the README
layout-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(RESULTS)/3_place.odb IMAGE_FILE=runs/placed.png \
		$(OPENROAD_SCRIPT) scripts/layout_image.tcl

# Picture of the routed design
routed-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(RESULTS)/6_final.odb IMAGE_FILE=runs/routed.png \
		$(OPENROAD_SCRIPT) scripts/layout_image.tcl

# Hand-off views
# The views are written from the final database into VIEWS, outside the
# flow's work folder, so that a new flow run does not clear them. Each
# timing model is written in a session that loads only its own corner
# (scripts/views_model.tcl), because with both loaded the fast model takes
# the slow corner's clock-to-output times and hides hold misses at the
# chip level. The SRAMs have no -40 C view, so the fast corner takes their
# -55 C view, as the flow does.
VIEWS ?= build/views
VIEWS_WORK ?= $(CHECK_DIR)/views
VIEWS_DB = $(RESULTS)/6_final.odb
VIEWS_MODES := func shift
VIEWS_CORNERS := slow fast
PLATFORM_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEW_LIBS_slow = $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
VIEW_LIBS_fast = $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# Model file of a mode and corner, without its extension
view_model = inconnu_fm_$(if $(filter func,$(1)),,$(1)_)$(2)

# Write one model, and the abstract with the first
VIEW_MODEL = VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS)/inconnu_fm_$(2).spef VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	VIEW_LIBS="$(VIEW_LIBS_$(2))" VIEW_SDC=constraints/handoff/inconnu_fm_$(1).sdc VIEW_DIR=$(VIEWS) \
	VIEW_WORK=$(VIEWS_WORK) VIEW_LEF=$(if $(filter func-slow,$(1)-$(2)),$(VIEWS)/inconnu_fm.lef) \
	$(OPENROAD_SCRIPT) -threads $(NUM_CORES) scripts/views_model.tcl

# Time one model and the flat layout (scripts/check_views.tcl)
CHECK_VIEW = CHECK_ROLE=$(1) CHECK_CORNER=$(3) CHECK_LIBS="$(VIEW_LIBS_$(3))" CHECK_SDC=$(VIEWS)/inconnu_fm_$(2).sdc \
	CHECK_NETLIST=$(or $(6),$(VIEWS)/inconnu_fm.v) CHECK_SPEF=$(VIEWS)/inconnu_fm_$(3).spef CHECK_MODEL=$(4) CHECK_DIR=$(5) \
	$(STA) -no_init -no_splash -exit scripts/check_views.tcl

.PHONY: view-files check-views check-views-bad power

views: gds
	$(MAKE) --no-print-directory view-files
	$(MAKE) --no-print-directory check-views

view-files: lef liberty netlist spef sdc
	cp $(RESULTS)/6_final.gds $(VIEWS)/inconnu_fm.gds
	@echo "views: wrote $(VIEWS)"

# Write the netlist with its antenna diodes, which the SPEF names
netlist:
	@mkdir -p $(VIEWS)
	VIEW_DB=$(VIEWS_DB) VIEW_NETLIST=$(VIEWS)/inconnu_fm.v $(OPENROAD_SCRIPT) scripts/views_netlist.tcl

spef:
	@mkdir -p $(VIEWS)
	VIEW_DB=$(VIEWS_DB) VIEW_DIR=$(VIEWS) TECH_LEF=$(TECH_LEF) RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
		$(OPENROAD_SCRIPT) scripts/write_spef.tcl

liberty: spef
	@mkdir -p $(VIEWS_WORK)
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call VIEW_MODEL,$(mode),$(corner)) && )) true

lef: liberty

# Write the parent clock's latency into the constraints
# Port budgets assume the slow corner's mean clock arrival, which the
# slow functional model measured on this database.
sdc: liberty
	@insertion=$$(cat $(VIEWS_WORK)/inconnu_fm_slow.insertion) && [ -n "$$insertion" ] || \
		{ echo "sdc: no clock insertion delay in $(VIEWS_WORK)"; exit 1; }; \
	for mode in $(VIEWS_MODES); do \
		sed "s/^set clock_insertion .*/set clock_insertion $$insertion/" constraints/handoff/inconnu_fm_$$mode.sdc \
			> $(VIEWS)/inconnu_fm_$$mode.sdc && \
		grep -q "^set clock_insertion $$insertion$$" $(VIEWS)/inconnu_fm_$$mode.sdc || exit 1; \
		echo "sdc: $(VIEWS)/inconnu_fm_$$mode.sdc, parent clock $$insertion ns after clk"; \
	done

# Compare each model with flat timing at its corner
check-views:
	@mkdir -p $(VIEWS_WORK)
	@status=0; \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
		{ $(call CHECK_VIEW,flat,$(mode),$(corner),$(VIEWS)/$(call view_model,$(mode),$(corner)).lib,$(VIEWS_WORK)) && \
		$(call CHECK_VIEW,model,$(mode),$(corner),$(VIEWS)/$(call view_model,$(mode),$(corner)).lib,$(VIEWS_WORK)); } || status=1; )) \
	exit $$status

check-views-bad:
	@mkdir -p $(VIEWS_WORK)/bad
	sed -f tests/cases/views_bad.sed $(VIEWS)/inconnu_fm_slow.lib > $(VIEWS_WORK)/bad/inconnu_fm_slow.lib
	@if cmp -s $(VIEWS)/inconnu_fm_slow.lib $(VIEWS_WORK)/bad/inconnu_fm_slow.lib; then \
		echo "check-views-bad: tests/cases/views_bad.sed changed nothing"; exit 1; \
	fi
	$(call CHECK_VIEW,flat,func,slow,$(VIEWS_WORK)/bad/inconnu_fm_slow.lib,$(VIEWS_WORK)/bad)
	@if $(call CHECK_VIEW,model,func,slow,$(VIEWS_WORK)/bad/inconnu_fm_slow.lib,$(VIEWS_WORK)/bad) \
		> $(VIEWS_WORK)/bad/check.log 2>&1; then \
		cat $(VIEWS_WORK)/bad/check.log; echo "check-views-bad: the planted fault passed"; exit 1; \
	fi
	@grep "FAIL" $(VIEWS_WORK)/bad/check.log
	@grep -q "FAIL hit_data\[0\] *hold" $(VIEWS_WORK)/bad/check.log || \
		{ echo "check-views-bad: the planted fault was not reported"; exit 1; }
	@echo "check-views-bad: the planted model fault was reported"
	sed -f tests/cases/views_bad_netlist.sed $(VIEWS)/inconnu_fm.v > $(VIEWS_WORK)/bad/inconnu_fm.v
	@if cmp -s $(VIEWS)/inconnu_fm.v $(VIEWS_WORK)/bad/inconnu_fm.v; then \
		echo "check-views-bad: tests/cases/views_bad_netlist.sed changed nothing"; exit 1; \
	fi
	@if $(call CHECK_VIEW,flat,func,slow,$(VIEWS)/inconnu_fm_slow.lib,$(VIEWS_WORK)/bad,$(VIEWS_WORK)/bad/inconnu_fm.v) \
		> $(VIEWS_WORK)/bad/netlist.log 2>&1; then \
		tail -5 $(VIEWS_WORK)/bad/netlist.log; echo "check-views-bad: the netlist without diodes passed"; exit 1; \
	fi
	@grep "check_views: FAIL" $(VIEWS_WORK)/bad/netlist.log
	@grep -qi "FAIL, [0-9]* warnings on .* the first: Warning .* antenna_[0-9]*.* not found" $(VIEWS_WORK)/bad/netlist.log || \
		{ echo "check-views-bad: the netlist without diodes was not reported"; exit 1; }
	@echo "check-views-bad: the netlist without diodes was reported"

# Power reports
# The loads of the own power check are analysed on the layout under test
# at the typical corner, and each gets a report by group. The check's
# verdict on the ratios is kept, and the reports are written either way.
POWER_DIR ?= build/power

power:
	$(MAKE) --no-print-directory $(OWN_DIR)/rtl/bench $(GATES)/power/bench
	@status=0; \
	$(POWER_ENV) scripts/check_power.sh $(POWER_DIR)/work scripts/power_loads.txt \
		$(OWN_DIR)/rtl/bench $(GATES)/power/bench || status=1; \
	POWER_WORK=$(POWER_DIR)/work POWER_DIR=$(POWER_DIR) POWER_DB=$(LAYOUT_DB) POWER_SPEF=$(LAYOUT_SPEF) \
		POWER_LIBS="$(TYPICAL_LIBS)" POWER_LOADS=scripts/power_loads.txt tclsh scripts/power_reports.tcl || status=1; \
	exit $$status

# Global-route estimate against routed timing
# The worst 100 slow-corner setup endpoints of the routed database before
# its repair, timed with its extraction and with the global-route estimate
# that the last repair acted on, recomputed from 5_1_grt.odb; then the
# estimate's own worst path to each of them, timed on the routed database.
CORRELATION_DIR ?= build/correlation
CORRELATION_ENV := CORRELATION_DIR=$(abspath $(CORRELATION_DIR)) ROUTED_DB=5_2_route_unrepaired.odb \
	ESTIMATE_DB=5_1_grt.odb ESTIMATE_SPEF= TIMING_SDC=5_1_grt.sdc

.PHONY: correlation
correlation:
	@test -f $(RESULTS)/5_2_route_unrepaired.odb || { echo "correlation: FAIL, no $(RESULTS)/5_2_route_unrepaired.odb"; exit 1; }
	mkdir -p $(CORRELATION_DIR)
	VIEW_DB=$(RESULTS)/5_2_route_unrepaired.odb VIEW_DIR=$(abspath $(CORRELATION_DIR)) TECH_LEF=$(TECH_LEF) \
		RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $(OPENROAD_SCRIPT) scripts/write_spef.tcl
	$(CORRELATION_ENV) CORRELATION_STEP=routed ROUTED_SPEF=$(abspath $(CORRELATION_DIR))/inconnu_fm_slow.spef \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/correlation.tcl RUN_LOG_NAME_STEM=correlation_routed
	$(CORRELATION_ENV) CORRELATION_STEP=estimate \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/correlation.tcl RUN_LOG_NAME_STEM=correlation_estimate
	$(CORRELATION_ENV) CORRELATION_STEP=cross ROUTED_SPEF=$(abspath $(CORRELATION_DIR))/inconnu_fm_slow.spef \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/correlation.tcl RUN_LOG_NAME_STEM=correlation_cross

# Sign-off checks that need no layout
SIGNOFF := signoff run signoff/inconnu_fm.toml -D work=$(WORK_HOME)
SIGNOFF_CORES ?= 4

bench:
	$(SIGNOFF) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

# Constraints and placement checks on the placed database
early:
	$(SIGNOFF) --early $(PLACED_DB) -j $(SIGNOFF_CORES) --out build/signoff/early

# Continuous integration
ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory early

# Own checks of the targets that signoff does not measure
OWN_DIR := build/own_checks
OWN_THREADS ?= 4
STA ?= sta
PDK_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_TYPICAL := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYPICAL_LIBS := $(STDCELL_TYPICAL) \
	$(PDK_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(PDK_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
SRAM_MODELS := $(addprefix $(PDK_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v)
STDCELL_MODELS := $(addprefix $(PDK_REF)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
RTL_FILES := rtl/fm_pkg.sv $(filter-out rtl/fm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := model/fm_model.sv tb/inconnu_fm_tb.sv
SYNTH_NETLIST := $(RESULTS)/1_2_yosys.v
FLOORPLAN_DB := $(RESULTS)/2_1_floorplan.odb

# Layout under test
# Until the flow has routed, the latest of the clock-tree and placed
# databases stands in, and power uses placement parasitics.
FINAL_DB := $(wildcard $(RESULTS)/6_final.odb)
EARLY_DB := $(or $(wildcard $(RESULTS)/4_cts.odb),$(RESULTS)/3_place.odb)
LAYOUT_DB ?= $(or $(FINAL_DB),$(EARLY_DB))
LAYOUT_SDC ?= $(if $(FINAL_DB),$(RESULTS)/6_final.sdc,$(EARLY_DB:.odb=.sdc))
LAYOUT_SPEF ?= $(if $(FINAL_DB),$(RESULTS)/6_final.spef)
FINAL_NETLIST := $(wildcard $(RESULTS)/6_final.v)

BUILD_BENCH := OWN_THREADS=$(OWN_THREADS) scripts/build_bench.sh
GATES := $(OWN_DIR)/gates/$(subst /,-,$(basename $(LAYOUT_DB)))

.PHONY: own-checks check-latency check-gating check-power check-outline check-scan check-four-state
.PHONY: own-checks-bad check-latency-bad check-gating-bad check-power-bad check-outline-bad check-scan-bad
.PHONY: check-four-state-bad
OWN_CHECKS := check-latency check-gating check-power check-outline check-scan check-four-state check-short-walks \
	check-overflow-race

# Run every check, even after a miss, and list the misses
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "own-checks: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

own-checks-bad: $(addsuffix -bad,$(OWN_CHECKS))

# Gate-level netlist, cell models and benches
$(GATES)/netlist.v: $(LAYOUT_DB) scripts/write_netlist.tcl scripts/rename_clashes.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(LAYOUT_DB) NETLIST_FILE=$@ $(OPENROAD_SCRIPT) scripts/write_netlist.tcl

$(GATES)/cells.v: $(STDCELL_TYPICAL)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(STDCELL_TYPICAL); write_verilog -noattr $@"

$(GATES)/power/bench: $(GATES)/netlist.v $(GATES)/cells.v tb/clock_gate_cell.v tb/power_trace.sv $(BENCH_FILES)
	@mkdir -p $(@D)
	@echo "Building the bench on $(LAYOUT_DB), log in $(@D).log"
	$(BUILD_BENCH) $(@D) --top-module inconnu_fm_tb --trace-saif --trace-underscore rtl/fm_pkg.sv $(BENCH_FILES) tb/power_trace.sv \
		$(GATES)/netlist.v $(GATES)/cells.v tb/clock_gate_cell.v $(SRAM_MODELS) > $(@D).log 2>&1

$(GATES)/scan/bench: $(GATES)/netlist.v $(GATES)/cells.v tb/clock_gate_cell.v tb/scan_shift_tb.sv
	@mkdir -p $(@D)
	@echo "Building the scan bench on $(LAYOUT_DB), log in $(@D).log"
	$(BUILD_BENCH) $(@D) --top-module scan_shift_tb tb/scan_shift_tb.sv \
		$(GATES)/netlist.v $(GATES)/cells.v tb/clock_gate_cell.v $(SRAM_MODELS) > $(@D).log 2>&1

$(OWN_DIR)/rtl/bench: $(RTL_FILES) $(BENCH_FILES) tb/match_queue_probe.sv tb/clock_gate_cell.v
	@mkdir -p $(@D)
	@echo "Building the bench on the RTL, log in $(@D).log"
	$(BUILD_BENCH) $(@D) --top-module inconnu_fm_tb $(RTL_FILES) $(BENCH_FILES) tb/match_queue_probe.sv \
		tb/clock_gate_cell.v $(SRAM_MODELS) > $(@D).log 2>&1

# Pair rate with walks of one and two flashes
.PHONY: check-short-walks
check-short-walks: $(OWN_DIR)/rtl/bench
	$(OWN_DIR)/rtl/bench +test=short_walks > $(OWN_DIR)/short_walks.log 2>&1; status=$$?; \
	grep -E "pair rate|FIGURE short_walk|BENCH" $(OWN_DIR)/short_walks.log; \
	[ $$status -eq 0 ] && grep -q "^BENCH PASS" $(OWN_DIR)/short_walks.log

# Forced-overwrite count when the overwrite meets the end of a walk
.PHONY: check-overflow-race
check-overflow-race: $(OWN_DIR)/rtl/bench
	$(OWN_DIR)/rtl/bench +test=overflow_race > $(OWN_DIR)/overflow_race.log 2>&1; status=$$?; \
	grep -E "overflow race|BENCH" $(OWN_DIR)/overflow_race.log; \
	[ $$status -eq 0 ] && grep -q "^BENCH PASS" $(OWN_DIR)/overflow_race.log

# Scoring latency on the RTL
check-latency:
	OWN_THREADS=$(OWN_THREADS) scripts/check_latency.sh $(OWN_DIR)/latency $(RTL_FILES)

# Benches on RTL with a planted fault
$(OWN_DIR)/short_walks_bad/bench: $(RTL_FILES) $(BENCH_FILES) tb/clock_gate_cell.v tests/cases/short_walks_bad.sed
	@mkdir -p $(@D)/rtl
	sed -f tests/cases/short_walks_bad.sed rtl/fm_pkg.sv > $(@D)/rtl/fm_pkg.sv
	@grep -q "RECORD_CREDITS = 2;" $(@D)/rtl/fm_pkg.sv || { echo "check-short-walks-bad: the fault was not planted"; exit 1; }
	$(BUILD_BENCH) $(@D) --top-module inconnu_fm_tb $(@D)/rtl/fm_pkg.sv $(filter-out rtl/fm_pkg.sv,$(RTL_FILES)) \
		$(BENCH_FILES) tb/clock_gate_cell.v $(SRAM_MODELS) > $(@D).log 2>&1

$(OWN_DIR)/overflow_race_bad/bench: $(RTL_FILES) $(BENCH_FILES) tb/clock_gate_cell.v tests/cases/overflow_race_bad.sed
	@mkdir -p $(@D)/rtl
	sed -f tests/cases/overflow_race_bad.sed rtl/fm_config.sv > $(@D)/rtl/fm_config.sv
	@grep -q "overflow_count + 16'd2;" $(@D)/rtl/fm_config.sv || { echo "check-overflow-race-bad: the fault was not planted"; exit 1; }
	$(BUILD_BENCH) $(@D) --top-module inconnu_fm_tb $(filter-out rtl/fm_config.sv,$(RTL_FILES)) $(@D)/rtl/fm_config.sv \
		$(BENCH_FILES) tb/clock_gate_cell.v $(SRAM_MODELS) > $(@D).log 2>&1

.PHONY: check-short-walks-bad check-overflow-race-bad
check-short-walks-bad: $(OWN_DIR)/short_walks_bad/bench
	@$(OWN_DIR)/short_walks_bad/bench +test=short_walks > $(OWN_DIR)/short_walks_bad.log 2>&1; \
	grep -E "pair rate|BENCH" $(OWN_DIR)/short_walks_bad.log; \
	if grep -q "^BENCH PASS" $(OWN_DIR)/short_walks_bad.log; then echo "check-short-walks-bad: the planted fault passed"; exit 1; fi; \
	grep -q "^BENCH FAIL" $(OWN_DIR)/short_walks_bad.log || { echo "check-short-walks-bad: the planted fault was not reported"; exit 1; }; \
	echo "check-short-walks-bad: the planted fault was reported"

check-overflow-race-bad: $(OWN_DIR)/overflow_race_bad/bench
	@$(OWN_DIR)/overflow_race_bad/bench +test=overflow_race > $(OWN_DIR)/overflow_race_bad.log 2>&1; \
	grep -E "overflow race|BENCH" $(OWN_DIR)/overflow_race_bad.log; \
	if grep -q "^BENCH PASS" $(OWN_DIR)/overflow_race_bad.log; then echo "check-overflow-race-bad: the planted fault passed"; exit 1; fi; \
	grep -q "^BENCH FAIL" $(OWN_DIR)/overflow_race_bad.log || { echo "check-overflow-race-bad: the planted fault was not reported"; exit 1; }; \
	echo "check-overflow-race-bad: the planted fault was reported"

check-latency-bad:
	@mkdir -p $(OWN_DIR)/latency_bad
	sed -f tests/cases/latency_bad.sed rtl/inconnu_fm.sv > $(OWN_DIR)/latency_bad/inconnu_fm.sv
	@if OWN_THREADS=$(OWN_THREADS) scripts/check_latency.sh $(OWN_DIR)/latency_bad $(filter-out rtl/inconnu_fm.sv,$(RTL_FILES)) \
		$(OWN_DIR)/latency_bad/inconnu_fm.sv > $(OWN_DIR)/latency_bad.log 2>&1; then \
		cat $(OWN_DIR)/latency_bad.log; echo "check-latency-bad: the planted fault passed"; exit 1; \
	fi
	@grep "^check_latency" $(OWN_DIR)/latency_bad.log
	@grep -q "FAIL scoring latency" $(OWN_DIR)/latency_bad.log || \
		{ echo "check-latency-bad: the planted fault was not reported"; exit 1; }
	@echo "check-latency-bad: the planted fault was reported"

# Clock-gated share of flip-flops
check-gating:
	GATING_NETLISTS="$(SYNTH_NETLIST) $(FINAL_NETLIST)" GATING_LIBS="$(TYPICAL_LIBS)" \
		$(STA) -no_init -no_splash -exit scripts/check_gating.tcl

check-gating-bad:
	@mkdir -p $(OWN_DIR)
	@if GATING_NETLISTS=tests/cases/gating_bad.v GATING_LIBS="$(STDCELL_TYPICAL)" \
		$(STA) -no_init -no_splash -exit scripts/check_gating.tcl > $(OWN_DIR)/gating_bad.log 2>&1; then \
		cat $(OWN_DIR)/gating_bad.log; echo "check-gating-bad: the planted fault passed"; exit 1; \
	fi
	@grep "FAIL" $(OWN_DIR)/gating_bad.log
	@grep -q "FAIL 33.3% of flip-flops behind a clock gate (2 of 6" $(OWN_DIR)/gating_bad.log || \
		{ echo "check-gating-bad: the planted fault was not reported"; exit 1; }
	@echo "check-gating-bad: the planted fault was reported"

# Standard-cell power at idle and quarter load
POWER_ENV := OWN_THREADS=$(OWN_THREADS) POWER_DB=$(LAYOUT_DB) POWER_SDC=$(LAYOUT_SDC) POWER_SPEF=$(LAYOUT_SPEF) POWER_LIBS="$(TYPICAL_LIBS)"

check-power: $(OWN_DIR)/rtl/bench $(GATES)/power/bench
	$(POWER_ENV) scripts/check_power.sh $(OWN_DIR)/power scripts/power_loads.txt $^

check-power-bad: $(OWN_DIR)/rtl/bench $(GATES)/power/bench
	@if $(POWER_ENV) scripts/check_power.sh $(OWN_DIR)/power_bad tests/cases/power_bad_loads.txt $^ \
		> $(OWN_DIR)/power_bad.log 2>&1; then \
		cat $(OWN_DIR)/power_bad.log; echo "check-power-bad: the planted fault passed"; exit 1; \
	fi
	@grep "^check_power" $(OWN_DIR)/power_bad.log
	@grep -q "check_power: FAIL idle" $(OWN_DIR)/power_bad.log || \
		{ echo "check-power-bad: the planted fault was not reported"; exit 1; }
	@echo "check-power-bad: the planted fault was reported"

# Outline and starting utilization
check-outline:
	OUTLINE_DB=$(FLOORPLAN_DB) OUTLINE_NETLIST=$(SYNTH_NETLIST) $(OPENROAD_SCRIPT) scripts/check_outline.tcl

check-outline-bad:
	@mkdir -p $(OWN_DIR)
	GOOD_DB=$(FLOORPLAN_DB) BAD_DB=$(OWN_DIR)/outline_bad.odb $(OPENROAD_SCRIPT) tests/cases/outline_bad.tcl
	@if OUTLINE_DB=$(OWN_DIR)/outline_bad.odb OUTLINE_NETLIST=$(SYNTH_NETLIST) \
		$(OPENROAD_SCRIPT) scripts/check_outline.tcl > $(OWN_DIR)/outline_bad.log 2>&1; then \
		cat $(OWN_DIR)/outline_bad.log; echo "check-outline-bad: the planted fault passed"; exit 1; \
	fi
	@grep "FAIL" $(OWN_DIR)/outline_bad.log
	@grep -q "FAIL starting utilization" $(OWN_DIR)/outline_bad.log && \
		grep -q "FAIL aspect 0.6562:1" $(OWN_DIR)/outline_bad.log || \
		{ echo "check-outline-bad: a planted fault was not reported"; exit 1; }
	@echo "check-outline-bad: every planted fault was reported"

# Scan shift through every chain
check-scan: $(GATES)/scan/bench
	scripts/check_scan.sh $(GATES)/scan/bench $(GATES)/netlist.v

check-scan-bad: $(GATES)/cells.v
	@mkdir -p $(OWN_DIR)/scan_bad
	$(BUILD_BENCH) $(OWN_DIR)/scan_bad --top-module scan_shift_tb tb/scan_shift_tb.sv \
		tests/cases/scan_bad.v $(GATES)/cells.v tb/clock_gate_cell.v > $(OWN_DIR)/scan_bad.log 2>&1
	@if scripts/check_scan.sh $(OWN_DIR)/scan_bad/bench tests/cases/scan_bad.v > $(OWN_DIR)/scan_bad/check.log 2>&1; then \
		cat $(OWN_DIR)/scan_bad/check.log; echo "check-scan-bad: the planted faults passed"; exit 1; \
	fi
	@cat $(OWN_DIR)/scan_bad/check.log
	@grep -q "chain 2: pattern out after 5 cycles" $(OWN_DIR)/scan_bad/check.log && \
		grep -q "chain 6: the pattern never came out intact" $(OWN_DIR)/scan_bad/check.log && \
		grep -q "FAIL chains of 3 to 5 cycles" $(OWN_DIR)/scan_bad/check.log || \
		{ echo "check-scan-bad: a planted fault was not reported"; exit 1; }
	@echo "check-scan-bad: every planted fault was reported"

# Four-state simulation of reset in Icarus
FOUR_STATE_FILES := tb/four_state_tb.sv $(SRAM_MODELS) $(STDCELL_MODELS)

check-four-state:
	scripts/check_four_state.sh $(OWN_DIR)/four_state $(RTL_FILES) $(FOUR_STATE_FILES)

check-four-state-bad:
	@if scripts/check_four_state.sh $(OWN_DIR)/four_state_bad $(filter-out rtl/fm_reset_sync.sv,$(RTL_FILES)) \
		tests/cases/four_state_bad.sv $(FOUR_STATE_FILES) > $(OWN_DIR)/four_state_bad.log 2>&1; then \
		cat $(OWN_DIR)/four_state_bad.log; echo "check-four-state-bad: the planted fault passed"; exit 1; \
	fi
	@grep "four_state" $(OWN_DIR)/four_state_bad.log
	@grep -q "check_four_state: FAIL a control output unknown" $(OWN_DIR)/four_state_bad.log || \
		{ echo "check-four-state-bad: the planted fault was not reported"; exit 1; }
	@echo "check-four-state-bad: the planted fault was reported"

# Full sign-off
# Every stage whose inputs changed is rebuilt first, so a clean checkout
# builds from synthesis to GDS. The project's own checks run after the
# sign-off command, whatever its verdict.
SIGNOFF_OUT := build/signoff/full

signoff:
	$(MAKE) --no-print-directory gds
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF) --record -j 8 --out $(SIGNOFF_OUT) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
