BUILD ?= build
include tools/tools.mk
include tools/equiv.mk

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB = $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_ANTENNA_LEF = $(BUILD)/kit/$(SRAM)_antenna.lef
LANE_ANTENNA_LEF = $(BUILD)/kit/fit_lane_antenna.lef
SRAM_LIB = $(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib
export PLATFORM_DIR TECH_LEF SC_LEF THREADS
export FLOW_DIR = $(CURDIR)/flow

# LEVELS
LANE = $(BUILD)/fit_lane
TOP = $(BUILD)/itof_top
# The checks after layout read the top's final results from here, so that the
# same checks can serve an ECO's top.
TOP_FINAL ?= $(TOP)
LANE_RTL ?= $(wildcard rtl/fit_*.v) rtl/itof_clock_gate.v
TOP_RTL ?= $(filter-out rtl/fit_lane.v,$(wildcard rtl/itof_*.v)) rtl/fit_lane.v
LANE_SDC = constraints/fit_lane.sdc
TOP_SDC = constraints/itof_top_func.sdc
LANE_PARAMETERS ?=
LANE_VIEWS = $(LANE)/results/fit_lane.lef $(LANE)/results/fit_lane_ss_100C_1v60.lib \
             $(LANE)/results/fit_lane_tt_025C_1v80.lib $(LANE)/results/fit_lane_ff_n40C_1v95.lib
# The eco procedures are an input of the eco stages alone, so that a change to
# them reruns no stage before the ecos.
ECO_TCL = flow/common/eco.tcl
SPARE_FILES = flow/common/spares.tcl flow/common/spare_plan.json
COMMON_TCL = $(filter-out $(ECO_TCL) flow/common/spares.tcl,$(wildcard flow/common/*.tcl))

# The lane's clock tree: gated (gates at the root of their groups under a tree
# of inverters, balanced again in three rounds on its routed extraction), the
# release's since 1.4, or copies (release 1.2's gate copy beside every leaf).
LANE_TREE ?= gated
LANE_STAGES = floorplan scan pdn global_place stitch place cts route
ifeq ($(LANE_TREE),copies)
LANE_LAST = route
else
LANE_STAGES += clock_eco clock_eco2 clock_eco3
LANE_LAST = clock_eco3
endif
TOP_STAGES = floorplan scan pdn global_place stitch place cts route clock_eco clock_eco2 clock_eco3 hold_eco drv_eco eco

level_dirs = RESULTS_DIR=$(BUILD)/$(1)/results REPORTS_DIR=$(BUILD)/$(1)/reports LOG_DIR=$(BUILD)/$(1)/logs
lane_env = DESIGN_NAME=fit_lane LANE_TREE=$(LANE_TREE) RESET_PORTS=rst_n SDC_FILE=$(LANE_SDC) NETLIST=$(LANE)/results/synth.v \
           LIB_FILES=$(SLOW_LIB) FAST_LIB_FILES=$(FAST_LIB) ADDITIONAL_LEFS= ADDITIONAL_LIBS= ADDITIONAL_FAST_LIBS= \
           FILL_RULES=$(LANE_FILL) $(call level_dirs,fit_lane)
top_env = DESIGN_NAME=itof_top RESET_PORTS="rst_n presetn" HOLE_PATCHES=$(TOP)/results/route_holes.txt SDC_FILE=$(TOP_SDC) NETLIST=$(TOP)/results/synth.v \
          LIB_FILES=$(SLOW_LIB) ADDITIONAL_LEFS="$(SRAM_ANTENNA_LEF) $(LANE_ANTENNA_LEF)" \
          ADDITIONAL_LIBS="$(SRAM_LIB) $(LANE)/results/fit_lane_ss_100C_1v60.lib" FAST_LIB_FILES=$(FAST_LIB) \
          ADDITIONAL_FAST_LIBS="$(SRAM_LIB) $(LANE)/results/fit_lane_ff_n40C_1v95.lib" \
          FILL_RULES=$(PLATFORM_DIR)/fill.json $(call level_dirs,itof_top)

.PHONY: all synth lane views top picture check-floorplan check-floorplan-bad early clean-lane clean-top FORCE
.DELETE_ON_ERROR:
all: lane top

# STAMPS
# A stamp holds the hashes of a step's inputs and is rewritten only when they
# change, so a step reruns on new content and not on new dates. A stage's
# inputs include the router's hooks that it sources (tools/hooks): the one of
# its name, the lane's placement reports, and the clock eco's in both of the
# top's clock ecos. The lane's clock ecos source hooks named lane_STAGE, since
# the top's first clock eco has the name of the lane's first.
stage_hooks = $(wildcard tools/hooks/$(1).tcl $(if $(filter place,$(1)),tools/hooks/place_reports.tcl) \
                         $(if $(filter clock_eco2 clock_eco3,$(1)),tools/hooks/clock_eco.tcl))
lane_stage_hooks = $(if $(filter clock_eco%,$(1)),$(wildcard tools/hooks/lane_$(1).tcl),$(call stage_hooks,$(1)))
$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@scripts/hash_inputs.sh $@ $(filter-out FORCE,$^) $(HASH_EXTRA)

# KIT COPIES
# The SRAM's Liberty limits the slew at its address and mask pins to 0.04 ns,
# which no cell meets and which stops repair. The run-time copy leaves it out,
# and sign-off holds those pins to the constraints' limit instead.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(notdir $(SRAM_LIB))
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The platform's layer map has no entry for density fill, which would then be
# streamed to layers of its own. The copy maps each metal's fill to the kit's
# fill layer.
STREAM_TECH = $(BUILD)/kit/sky130hd.lyt
$(STREAM_TECH): $(PLATFORM_DIR)/sky130hd.lyt
	@mkdir -p $(@D)
	sed "s|'met1.blockage : 68/10';|'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';&|" $< > $@

# Neither the SRAM's LEF nor the lane's abstract gives the gate area behind
# its inputs, so antenna repair at the top would see no gate there. The
# run-time copies give each input pin one.
$(SRAM_ANTENNA_LEF): $(SRAM_LEF) scripts/antenna_lef.py
	@mkdir -p $(@D)
	python3 scripts/antenna_lef.py $< $@
$(LANE_ANTENNA_LEF): $(LANE)/results/fit_lane.lef scripts/antenna_lef.py
	@mkdir -p $(@D)
	python3 scripts/antenna_lef.py $< $@

# The lane owns met1 to met4 only, so its fill rules leave met5 out.
LANE_FILL = $(BUILD)/kit/fill_met1_met4.json
$(LANE_FILL): $(PLATFORM_DIR)/fill.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["met5"]; json.dump(rules, open(sys.argv[2], "w"), indent=1)' $< $@

# SYNTHESIS
$(LANE)/stamps/synth.hash: $(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) tools/tools.mk
$(LANE)/results/synth.v: $(LANE)/stamps/synth.hash
	@mkdir -p $(LANE)/results $(LANE)/reports $(LANE)/logs
	env $(lane_env) RTL_FILES="$(LANE_RTL)" SYNTH_BLACKBOXES= SYNTH_PARAMETERS="$(LANE_PARAMETERS)" \
	    $(SYNTH) $(SYNTH_SCRIPT) > $(LANE)/logs/synth.log 2>&1 || (tail -20 $(LANE)/logs/synth.log; exit 1)
	env $(lane_env) openroad -exit -no_splash scripts/count_cells.tcl > $(LANE)/reports/synth_counts.rpt 2>&1
	@tail -5 $(LANE)/reports/synth_counts.rpt

# The top is timed through the lane's routed slow view, so its synthesis waits
# for the lane's views. It used to take the view as it found it: a make that
# built both levels from an empty folder then synthesized the top against a
# black box, and its global route missed setup by 0.5 ns.
LANE_SLOW_VIEW = $(LANE)/results/fit_lane_ss_100C_1v60.lib
LANE_ABSTRACT = $(LANE)/results/fit_lane.lef
$(TOP)/stamps/synth.hash: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SRAM_LIB) $(LANE_SLOW_VIEW) $(LANE_ABSTRACT)
$(TOP)/results/synth.v: $(TOP)/stamps/synth.hash
	@mkdir -p $(TOP)/results $(TOP)/reports $(TOP)/logs
	env $(top_env) ADDITIONAL_LIBS="$(SRAM_LIB) $(LANE_SLOW_VIEW)" ADDITIONAL_LEFS="$(SRAM_LEF)" \
	    RTL_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=fit_lane SYNTH_PARAMETERS= \
	    $(SYNTH) $(SYNTH_SCRIPT) > $(TOP)/logs/synth.log 2>&1 || (tail -20 $(TOP)/logs/synth.log; exit 1)
	if [ -n "$(LANE_ABSTRACT)" ]; then \
	    env $(top_env) ADDITIONAL_LIBS="$(SRAM_LIB) $(LANE_SLOW_VIEW)" ADDITIONAL_LEFS="$(SRAM_LEF) $(LANE_ABSTRACT)" \
	        openroad -exit -no_splash scripts/count_cells.tcl > $(TOP)/reports/synth_counts.rpt 2>&1; \
	    tail -5 $(TOP)/reports/synth_counts.rpt; \
	fi

synth: $(LANE)/results/synth.v $(TOP)/results/synth.v

# LANE STAGES
# Each stage reads the previous stage's database and writes its own.
lane_input_floorplan = $(LANE)/results/synth.v
lane_input_scan = $(LANE)/results/floorplan.odb
lane_input_pdn = $(LANE)/results/scan.odb
lane_input_global_place = $(LANE)/results/pdn.odb
lane_input_stitch = $(LANE)/results/global_place.odb
lane_input_place = $(LANE)/results/stitch.odb $(SPARE_FILES)
lane_input_cts = $(LANE)/results/place.odb flow/fit_lane/tree_$(LANE_TREE).tcl
lane_input_route = $(LANE)/results/cts.odb $(LANE_FILL)
lane_input_clock_eco = $(LANE)/results/route.odb $(LANE)/results/route_ss_100C_1v60.spef \
                       flow/fit_lane/leaf_balance.tcl $(ECO_TCL)
lane_input_clock_eco2 = $(LANE)/results/clock_eco.odb $(LANE)/results/clock_eco_ss_100C_1v60.spef \
                        flow/fit_lane/leaf_balance.tcl $(ECO_TCL)
lane_input_clock_eco3 = $(LANE)/results/clock_eco2.odb $(LANE)/results/clock_eco2_ss_100C_1v60.spef \
                        flow/fit_lane/leaf_balance.tcl $(ECO_TCL)

define lane_stage
$(LANE)/stamps/$(1).hash: flow/fit_lane/$(1).tcl $(COMMON_TCL) $(LANE_SDC) $(call lane_stage_hooks,$(1)) $(lane_input_$(1))
$(LANE)/results/$(1).odb: $(LANE)/stamps/$(1).hash
	env $(lane_env) $(PNR) flow/fit_lane/$(1).tcl > $(LANE)/logs/$(1).log 2>&1 \
	    || (tail -20 $(LANE)/logs/$(1).log; exit 1)
lane-$(1): $(LANE)/results/$(1).odb
.PHONY: lane-$(1)
endef
$(foreach stage,$(LANE_STAGES),$(eval $(call lane_stage,$(stage))))

# LANE FINISH
# The final database and DEF come from the router, the GDS from KLayout, which
# puts the kit's cell layouts into the routed DEF.
LANE_GDS = $(LANE)/results/final.gds
$(LANE)/stamps/finish.hash: flow/fit_lane/finish.tcl $(COMMON_TCL) $(LANE_SDC) $(call stage_hooks,finish) $(LANE)/results/$(LANE_LAST).odb
$(LANE)/results/final.odb: $(LANE)/stamps/finish.hash
	env $(lane_env) LANE_LAST_STAGE=$(LANE_LAST) $(PNR) flow/fit_lane/finish.tcl > $(LANE)/logs/finish.log 2>&1 \
	    || (tail -20 $(LANE)/logs/finish.log; exit 1)
$(LANE_GDS): $(LANE)/results/final.odb flow/common/stream_gds.py $(STREAM_TECH)
	klayout -zz -r flow/common/stream_gds.py -rd design=fit_lane -rd def_file=$(LANE)/results/final.def \
	    -rd lefs="$(TECH_LEF) $(SC_LEF)" -rd gds="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds" \
	    -rd tech=$(STREAM_TECH) -rd out=$@ > $(LANE)/logs/stream.log 2>&1 || (tail -20 $(LANE)/logs/stream.log; exit 1)
lane-finish: $(LANE_GDS)
.PHONY: lane-finish

# CORNER EXTRACTION
# Each corner's parasitics come from the kit's rule set for it, maximum RC at
# the slow corner, nominal at the typical and minimum at the fast, read from
# the routed DEF: $(call extraction,LEVEL,CORNER,LEFS)
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
rc_ss_100C_1v60 = max
rc_tt_025C_1v80 = nom
rc_ff_n40C_1v95 = min
define extraction
$(BUILD)/$(1)/results/final_$(2).spef: $(BUILD)/$(1)/results/final.odb flow/common/extract.tcl $(3)
	env LAYOUT_LEFS="$(TECH_LEF) $(SC_LEF) $(3)" LAYOUT_DEF=$(BUILD)/$(1)/results/final.def \
	    EXTRACT_RULES=$(RCX_RULES).$(rc_$(2)).calibre SPEF_OUT=$$@ openroad -exit -no_splash flow/common/extract.tcl \
	    > $(BUILD)/$(1)/logs/extract_$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/extract_$(2).log; exit 1)
endef
$(foreach corner,$(CORNERS),$(eval $(call extraction,fit_lane,$(corner),)))
$(foreach corner,$(CORNERS),$(eval $(call extraction,itof_top,$(corner),$(SRAM_ANTENNA_LEF) $(LANE_ANTENNA_LEF))))
spef = $(BUILD)/$(1)/results/final_$(2).spef

# The top's routed tree is balanced again, and hold repaired after that, each
# on the extraction of the checkpoint before: $(call eco_extraction,CHECKPOINT,CORNER)
define eco_extraction
$(TOP)/results/$(1)_$(2).spef: $(TOP)/results/$(1).odb flow/common/extract.tcl $(SRAM_ANTENNA_LEF) $(LANE_ANTENNA_LEF)
	env LAYOUT_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_ANTENNA_LEF) $(LANE_ANTENNA_LEF)" LAYOUT_DEF=$(TOP)/results/$(1).def \
	    EXTRACT_RULES=$(RCX_RULES).$(rc_$(2)).calibre SPEF_OUT=$$@ openroad -exit -no_splash flow/common/extract.tcl \
	    > $(TOP)/logs/extract_$(1)_$(2).log 2>&1 || (tail -20 $(TOP)/logs/extract_$(1)_$(2).log; exit 1)
endef
$(foreach checkpoint,route clock_eco clock_eco2 clock_eco3,$(foreach corner,ss_100C_1v60 ff_n40C_1v95,\
    $(eval $(call eco_extraction,$(checkpoint),$(corner)))))
$(eval $(call eco_extraction,hold_eco,ss_100C_1v60))
$(eval $(call eco_extraction,hold_eco,ff_n40C_1v95))

# The lane's routed tree is balanced by three rounds, each on the slow
# extraction of the checkpoint before: $(call lane_eco_extraction,CHECKPOINT,CORNER)
define lane_eco_extraction
$(LANE)/results/$(1)_$(2).spef: $(LANE)/results/$(1).odb flow/common/extract.tcl
	env LAYOUT_LEFS="$(TECH_LEF) $(SC_LEF)" LAYOUT_DEF=$(LANE)/results/$(1).def \
	    EXTRACT_RULES=$(RCX_RULES).$(rc_$(2)).calibre SPEF_OUT=$$@ openroad -exit -no_splash flow/common/extract.tcl \
	    > $(LANE)/logs/extract_$(1)_$(2).log 2>&1 || (tail -20 $(LANE)/logs/extract_$(1)_$(2).log; exit 1)
endef
$(eval $(call lane_eco_extraction,route,ss_100C_1v60))
$(eval $(call lane_eco_extraction,clock_eco,ss_100C_1v60))
$(eval $(call lane_eco_extraction,clock_eco2,ss_100C_1v60))

# ROUTED REPORTS
# Slack, latency and electrical reports of each level's final database, the
# slow corner on its maximum RC and the fast one on its minimum.
define final_report
$(BUILD)/$(1)/reports/final_corners.rpt: $(BUILD)/$(1)/results/final.odb flow/common/final_report.tcl \
                                         $(call spef,$(1),ss_100C_1v60) $(call spef,$(1),ff_n40C_1v95)
	env $(2) SLOW_SPEF=$(call spef,$(1),ss_100C_1v60) FAST_SPEF=$(call spef,$(1),ff_n40C_1v95) \
	    $(PNR) flow/common/final_report.tcl > $(BUILD)/$(1)/logs/final_report.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/final_report.log; exit 1)
endef
$(eval $(call final_report,fit_lane,$(lane_env)))
$(eval $(call final_report,itof_top,$(top_env)))

# LANE VIEWS
# Each corner's view comes from a session of its own and from the constraints
# without their driving cell, which would count into every arc.
$(LANE)/results/fit_lane_views.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(LANE)/stamps/views.hash: flow/fit_lane/views.tcl $(COMMON_TCL) $(call stage_hooks,views) $(LANE)/results/fit_lane_views.sdc \
                           $(LANE)/results/final.odb $(foreach corner,$(CORNERS),$(call spef,fit_lane,$(corner)))
view_session = env $(lane_env) SDC_FILE=$(LANE)/results/fit_lane_views.sdc VIEW_CORNER=$(1) LIB_FILES=$(2) \
               VIEW_SPEF=$(call spef,fit_lane,$(1)) $(PNR) flow/fit_lane/views.tcl > $(LANE)/logs/views_$(1).log 2>&1 \
               || (tail -20 $(LANE)/logs/views_$(1).log; exit 1)
$(LANE)/results/fit_lane.lef: $(LANE)/stamps/views.hash
	$(call view_session,ss_100C_1v60,$(SLOW_LIB))
	$(call view_session,tt_025C_1v80,$(TYPICAL_LIB))
	$(call view_session,ff_n40C_1v95,$(FAST_LIB))
$(filter %.lib,$(LANE_VIEWS)): $(LANE)/results/fit_lane.lef

lane: $(LANE_GDS) $(LANE_VIEWS) $(LANE)/reports/final_corners.rpt
views: $(LANE_VIEWS)

# TOP STAGES
top_input_floorplan = $(TOP)/results/synth.v $(LANE_VIEWS) $(SRAM_LIB) $(SRAM_ANTENNA_LEF) $(LANE_ANTENNA_LEF)
top_input_scan = $(TOP)/results/floorplan.odb
top_input_pdn = $(TOP)/results/scan.odb
top_input_global_place = $(TOP)/results/pdn.odb
top_input_stitch = $(TOP)/results/global_place.odb
top_input_place = $(TOP)/results/stitch.odb $(SPARE_FILES)
top_input_cts = $(TOP)/results/place.odb
top_input_route = $(TOP)/results/cts.odb
eco_spefs = $(TOP)/results/$(1)_ss_100C_1v60.spef $(TOP)/results/$(1)_ff_n40C_1v95.spef
top_input_clock_eco = $(TOP)/results/route.odb $(call eco_spefs,route) flow/itof_top/clock_balance.tcl $(ECO_TCL)
top_input_clock_eco2 = $(TOP)/results/clock_eco.odb $(call eco_spefs,clock_eco) flow/itof_top/clock_balance.tcl $(ECO_TCL)
top_input_clock_eco3 = $(TOP)/results/clock_eco2.odb $(call eco_spefs,clock_eco2) flow/itof_top/clock_balance.tcl $(ECO_TCL)
top_input_hold_eco = $(TOP)/results/clock_eco3.odb $(call eco_spefs,clock_eco3) $(ECO_TCL)
top_input_drv_eco = $(TOP)/results/hold_eco.odb $(TOP)/results/hold_eco_ss_100C_1v60.spef \
                    $(TOP)/results/hold_eco_ff_n40C_1v95.spef $(ECO_TCL)
top_input_eco = $(TOP)/results/drv_eco.odb $(TOP)/results/route_holes.txt

# HOLES
# The router can close a loop of one net around a gap under the layer's least
# hole area. The gaps are found in the routed DEF and filled by the eco stage.
$(TOP)/results/route_holes.txt: $(TOP)/results/drv_eco.odb flow/common/hole_patches.py $(STREAM_TECH)
	klayout -zz -r flow/common/hole_patches.py -rd design=itof_top -rd def_file=$(TOP)/results/drv_eco.def \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_ANTENNA_LEF) $(LANE_ANTENNA_LEF)" \
	    -rd tech=$(STREAM_TECH) -rd out=$@ > $(TOP)/logs/holes.log 2>&1 || (tail -20 $(TOP)/logs/holes.log; exit 1)

define top_stage
$(TOP)/stamps/$(1).hash: flow/itof_top/$(1).tcl $(COMMON_TCL) $(TOP_SDC) $(call stage_hooks,$(1)) $(top_input_$(1))
$(TOP)/results/$(1).odb: $(TOP)/stamps/$(1).hash
	@mkdir -p $(TOP)/results $(TOP)/reports $(TOP)/logs
	env $(top_env) $(PNR) flow/itof_top/$(1).tcl > $(TOP)/logs/$(1).log 2>&1 \
	    || (tail -20 $(TOP)/logs/$(1).log; exit 1)
top-$(1): $(TOP)/results/$(1).odb
.PHONY: top-$(1)
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

# TOP FINISH
# The top's GDS takes the SRAMs' layouts and the lane's own final GDS.
TOP_GDS = $(TOP)/results/final.gds
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
$(TOP)/stamps/finish.hash: flow/itof_top/finish.tcl $(COMMON_TCL) $(TOP_SDC) $(call stage_hooks,finish) $(TOP)/results/eco.odb
$(TOP)/results/final.odb: $(TOP)/stamps/finish.hash
	env $(top_env) $(PNR) flow/itof_top/finish.tcl > $(TOP)/logs/finish.log 2>&1 \
	    || (tail -20 $(TOP)/logs/finish.log; exit 1)
$(TOP_GDS): $(TOP)/results/final.odb $(LANE_GDS) flow/common/stream_gds.py $(STREAM_TECH)
	klayout -zz -r flow/common/stream_gds.py -rd design=itof_top -rd def_file=$(TOP)/results/final.def \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_ANTENNA_LEF) $(LANE_ANTENNA_LEF)" \
	    -rd gds="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS) $(LANE_GDS)" \
	    -rd tech=$(STREAM_TECH) -rd out=$@ > $(TOP)/logs/stream.log 2>&1 || (tail -20 $(TOP)/logs/stream.log; exit 1)
top-finish: $(TOP_GDS)
.PHONY: top-finish

# CLOCK REPORTS
# Latency and skew of clk by group (lanes, SRAMs, the top's registers), one
# corner a session.
top_fast_libs = LIB_FILES=$(FAST_LIB) ADDITIONAL_LIBS="$(SRAM_LIB) $(LANE)/results/fit_lane_ff_n40C_1v95.lib"
define top_clock_report
$(TOP)/reports/$(1)_clock_groups_$(2).rpt: $(TOP)/results/$(1).odb flow/itof_top/clock_groups.tcl flow/common/clock.tcl $(4)
	env $(top_env) $(3) CLOCK_CHECKPOINT=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF=$(4) $(PNR) flow/itof_top/clock_groups.tcl \
	    > $(TOP)/logs/$(1)_clock_groups_$(2).log 2>&1 || (tail -20 $(TOP)/logs/$(1)_clock_groups_$(2).log; exit 1)
endef
$(eval $(call top_clock_report,cts,ss,))
$(eval $(call top_clock_report,cts,ff,$(top_fast_libs)))
$(eval $(call top_clock_report,final,ss,,$(call spef,itof_top,ss_100C_1v60)))
$(eval $(call top_clock_report,final,ff,$(top_fast_libs),$(call spef,itof_top,ff_n40C_1v95)))
TOP_CLOCK_REPORTS = $(foreach stage,cts final,$(foreach corner,ss ff,$(TOP)/reports/$(stage)_clock_groups_$(corner).rpt))
top-clocks: $(TOP_CLOCK_REPORTS)
.PHONY: top-clocks

top: $(TOP_GDS) $(TOP_CLOCK_REPORTS) $(TOP)/reports/final_corners.rpt

# PICTURES
picture: $(LANE)/results/final.odb $(TOP)/results/final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LANE)/results/final.def LAYOUT_LEFS= \
	    PICTURE=$(LANE)/reports/fit_lane_routed.png openroad -exit -no_splash scripts/layout_picture.tcl \
	    > $(LANE)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP)/results/final.def \
	    LAYOUT_LEFS="$(SRAM_ANTENNA_LEF) $(LANE_ANTENNA_LEF)" \
	    PICTURE=$(TOP)/reports/itof_top_routed.png openroad -exit -no_splash scripts/layout_picture.tcl \
	    > $(TOP)/logs/picture.log 2>&1

# CHECKS
# The floorplan check must pass on both levels and fail on each damaged copy of
# the top's layout.
KIT_LEFS = --lef $(TECH_LEF) --lef $(SC_LEF)
TOP_LEFS = $(KIT_LEFS) --lef $(SRAM_LEF) --lef $(LANE)/results/fit_lane.lef

check-floorplan: $(LANE)/results/place.odb $(TOP)/results/place.odb
	python3 scripts/check_floorplan.py --level fit_lane --def $(LANE)/results/place.def \
	    --start-def $(LANE)/results/scan.def $(KIT_LEFS)
	python3 scripts/check_floorplan.py --level itof_top --def $(TOP)/results/place.def $(TOP_LEFS)

check-floorplan-bad: $(TOP)/results/place.odb
	python3 scripts/check_floorplan_damage.py --def $(TOP)/results/place.def -- --level itof_top $(TOP_LEFS)

# SPARES
# Each routed level must hold every planned group whole, tied and unloaded,
# where the place stage left it, within the plan's distance of every cell.
SPARE_PLAN = flow/common/spare_plan.json
spare_args = --plan $(SPARE_PLAN) --level $(1) --record $(BUILD)/$(1)/results/spares.txt --def $(BUILD)/$(1)/results/final.def
.PHONY: spares-check spares-check-bad spares-picture
spares-check: $(LANE)/results/final.odb $(TOP_FINAL)/results/final.odb
	@mkdir -p $(CHECKS)
	python3 scripts/check_spares.py $(call spare_args,fit_lane) --lef $(SC_LEF) --report $(CHECKS)/spares_fit_lane.rpt
	python3 scripts/check_spares.py $(call spare_args,itof_top) --lef $(SC_LEF) --report $(CHECKS)/spares_itof_top.rpt

spares-check-bad: $(LANE)/results/final.odb $(TOP_FINAL)/results/final.odb
	scripts/check_spares_bad.sh $(SPARE_PLAN) fit_lane $(LANE)/results/spares.txt $(LANE)/results/final.def $(CHECKS)/spares_bad_fit_lane $(SC_LEF)
	scripts/check_spares_bad.sh $(SPARE_PLAN) itof_top $(TOP_FINAL)/results/spares.txt $(TOP_FINAL)/results/final.def $(CHECKS)/spares_bad_itof_top $(SC_LEF)

spares-picture: $(LANE)/results/final.odb $(TOP_FINAL)/results/final.odb
	python3 scripts/spare_picture.py $(call spare_args,fit_lane) --lef $(SC_LEF) --out $(LANE)/reports/fit_lane_spares.png
	python3 scripts/spare_picture.py $(call spare_args,itof_top) --lef $(SC_LEF) --lef $(SRAM_LEF) --lef $(LANE)/results/fit_lane.lef \
	    --out $(TOP_FINAL)/reports/itof_top_spares.png

early: $(LANE)/results/place.odb $(TOP)/results/place.odb
	signoff run signoff/fit_lane.toml --early $(LANE)/results/place.def
	signoff run signoff/itof_top.toml --early $(TOP)/results/place.def

clean-lane:
	rm -rf $(LANE)
clean-top:
	rm -rf $(TOP)

# EQUIVALENCE
# The last netlist of each level is proved against the RTL with scan_en and
# test_mode held low. scan_out leaves both sides, because the RTL ties the
# chains that layout stitches. The top keeps the lanes and the SRAMs as boxes
# compared at their pins, since each lane is proved at its own level.
EQUIV_CONSTANTS = scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS = scan_out
export EQUIV_CONSTANTS EQUIV_REMOVED_PORTS
# The lane's tree copies a clock gate for each further pair of its leaves
# (for each leaf with LANE_TREE=copies), and a copy's latch may power up apart
# from the gate's, so the lane's outputs are compared from the second clock
# edge on.
lane_equiv_env = $(lane_env) RTL_FILES="$(LANE_RTL)" SYNTH_BLACKBOXES= SYNTH_PARAMETERS="$(LANE_PARAMETERS)" \
                 EQUIV_LIBS=$(SLOW_LIB) EQUIV_CLOCKS=clk EQUIV_SETTLE_TICKS=2
top_equiv_env = $(top_env) RTL_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=fit_lane SYNTH_PARAMETERS= \
                EQUIV_LIBS="$(SLOW_LIB) $(abspath $(SRAM_LIB))" EQUIV_CLOCKS="clk pclk"

# The top's last stage is the latest checkpoint that is newer than the one
# before it, since older ones are left from an earlier run. Only the finish
# writes a netlist, so an earlier stage's netlist is written from its DEF.
TOP_EQUIV_NETLIST = $(TOP)/equiv_netlist.v
define top_equiv_netlist
	stage=place; \
	for next in cts route final; do \
	    [ $(TOP)/results/$$next.odb -nt $(TOP)/results/$$stage.odb ] || break; \
	    stage=$$next; \
	done; \
	echo "itof_top: last stage $$stage"; \
	if [ $$stage = final ]; then \
	    cp $(TOP)/results/final.v $(TOP_EQUIV_NETLIST); \
	else \
	    env $(top_env) LAYOUT_DEF=$(TOP)/results/$$stage.def NETLIST_OUT=$(TOP_EQUIV_NETLIST) \
	        openroad -exit -no_splash scripts/write_netlist.tcl > $(TOP)/logs/equiv_netlist.log 2>&1 \
	        || (tail -20 $(TOP)/logs/equiv_netlist.log; exit 1); \
	fi
endef

.PHONY: equiv equiv-lane equiv-top equiv-bad
equiv: equiv-lane equiv-top

equiv-lane: $(LANE)/results/final.odb
	env $(lane_equiv_env) EQUIV_NETLIST=$(LANE)/results/final.v EQUIV_DIR=$(LANE)/equiv $(EQUIV_CHECK)

equiv-top: $(TOP)/results/place.odb $(SRAM_LIB)
	$(top_equiv_netlist)
	env $(top_equiv_env) EQUIV_NETLIST=$(TOP_EQUIV_NETLIST) EQUIV_DIR=$(TOP)/equiv $(EQUIV_CHECK)

# The check must fail on the top's netlist with its first two-input NAND
# turned into a NOR.
equiv-bad: $(TOP)/results/place.odb $(SRAM_LIB)
	$(top_equiv_netlist)
	python3 scripts/netlist_copy.py $(TOP_EQUIV_NETLIST) $(TOP)/equiv_damaged.v \
	    --swap-cell sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1
	env $(top_equiv_env) EQUIV_NETLIST=$(TOP)/equiv_damaged.v EQUIV_DIR=$(TOP)/equiv_bad EQUIV_EXPECT=different \
	    $(EQUIV_CHECK)

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	BUILD=$(BUILD) scripts/ci.sh

# NETLIST SIMULATION
# Scan shift through every chain and a four-state reset check, on the lane's
# routed netlist and on the top's latest netlist with the lane's inside. The
# -bad targets pass only when the check fails on a damaged copy.
CHECKS = $(BUILD)/checks
SRAM_MODEL = $(BUILD)/kit/$(SRAM)_quiet.v
LANE_NETLIST = $(LANE)/results/final.v
TOP_NETLIST = $(if $(wildcard $(TOP_FINAL)/results/final.v),$(TOP_FINAL)/results/final.v,$(TOP)/results/place.v)
TOP_NETLIST_FILES = $(SRAM_MODEL) $(LANE_NETLIST) $(TOP_NETLIST)
scan_shift_run = SIM_RUN="$(call SIM_NETLIST,files.f,scan_shift_tb)" scripts/scan_shift.sh
reset_x_run = SIM_RUN="$(call SIM_NETLIST,files.f,reset_x_tb)" scripts/reset_x.sh

# The kit's SRAM model prints every access unless VERBOSE is 0.
$(SRAM_MODEL): $(SRAM_DIR)/verilog/$(SRAM).v
	@mkdir -p $(@D)
	sed 's/VERBOSE = 1/VERBOSE = 0/' $< > $@

# The top is simulated from its placed database until it is routed.
$(TOP)/results/place.v: $(TOP)/results/place.odb scripts/scan_shift_netlist.tcl
	env RESULTS_DIR=$(TOP)/results CHECKPOINT=place NETLIST_OUT=$@ $(PNR) scripts/scan_shift_netlist.tcl \
	    > $(TOP)/logs/place_netlist.log 2>&1 || (tail -20 $(TOP)/logs/place_netlist.log; exit 1)

scan-shift: $(LANE_NETLIST) $(TOP_NETLIST) $(SRAM_MODEL)
	$(scan_shift_run) $(CHECKS)/scan_shift_lane $(LANE)/logs/stitch.log - $(LANE_NETLIST)
	$(scan_shift_run) $(CHECKS)/scan_shift_top $(LANE)/logs/stitch.log $(TOP)/logs/stitch.log $(TOP_NETLIST_FILES)

# The second run shifts the top with test_mode low, where the synchronizers'
# shifted values reach the domain resets.
scan-shift-bad: $(LANE_NETLIST) $(TOP_NETLIST) $(SRAM_MODEL)
	@mkdir -p $(CHECKS)/scan_shift_bad
	python3 scripts/scan_shift_damage.py $(LANE_NETLIST) $(CHECKS)/scan_shift_bad/fit_lane.v
	! $(scan_shift_run) $(CHECKS)/scan_shift_bad $(LANE)/logs/stitch.log - $(CHECKS)/scan_shift_bad/fit_lane.v
	! SIM_RUN="$(call SIM_NETLIST,files.f,scan_shift_tb) +no_test_mode" scripts/scan_shift.sh \
	    $(CHECKS)/scan_shift_bad_top $(LANE)/logs/stitch.log $(TOP)/logs/stitch.log $(TOP_NETLIST_FILES)

reset-x: $(LANE_NETLIST) $(TOP_NETLIST) $(SRAM_MODEL)
	$(reset_x_run) $(CHECKS)/reset_x_lane fit_lane $(LANE_NETLIST)
	$(reset_x_run) $(CHECKS)/reset_x_top itof_top $(TOP_NETLIST_FILES)

reset-x-bad: $(LANE_NETLIST) $(TOP_NETLIST) $(SRAM_MODEL)
	@mkdir -p $(CHECKS)/reset_x_bad_lane $(CHECKS)/reset_x_bad_top
	python3 scripts/reset_x_damage.py $(LANE_NETLIST) $(CHECKS)/reset_x_bad_lane/fit_lane.v res_valid
	! $(reset_x_run) $(CHECKS)/reset_x_bad_lane fit_lane $(CHECKS)/reset_x_bad_lane/fit_lane.v
	python3 scripts/reset_x_damage.py $(TOP_NETLIST) $(CHECKS)/reset_x_bad_top/itof_top.v apb_pready
	! $(reset_x_run) $(CHECKS)/reset_x_bad_top itof_top $(SRAM_MODEL) $(LANE_NETLIST) $(CHECKS)/reset_x_bad_top/itof_top.v

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad

# LANE PROBES
# The testbench's checks inside the lanes (finish loads, job order, commit
# pass) look inside the design, so sign-off's runs leave them out. The burst
# and commit runs are made with them here, and the burst run once more on a
# copy of the lane whose finish takes each pixel three cycles late, where they
# must fire.
PROBES = $(CHECKS)/lane_probes
probe_run = SRAM_MODEL=$(SRAM_MODEL) SIM_RUN="$(call SIM_RTL,$(1)/files.f,itof_tb)" scripts/lane_probes.sh $(1)

lane-probes: $(SRAM_MODEL)
	$(call probe_run,$(PROBES)/burst) +test=burst,commit_one +seed=10
	$(call probe_run,$(PROBES)/drain) +test=drain,restart +seed=11

lane-probes-bad: $(SRAM_MODEL)
	@mkdir -p $(PROBES)/late_finish
	python3 scripts/finish_damage.py rtl/fit_lane.v $(PROBES)/late_finish/fit_lane.v
	! LANE_RTL_OVERRIDE=$(PROBES)/late_finish/fit_lane.v $(call probe_run,$(PROBES)/late_finish) +test=burst +seed=10
	grep -q 'replaces the calibration of pixel' $(PROBES)/late_finish/sim.log

.PHONY: lane-probes lane-probes-bad

# HOLD CELLS
# The cells that hold repair left in the top's final netlist, against the
# 150 of release 1.1's target, which release 1.3 keeps. The -bad target
# passes only when the count fails on a netlist cut short and on a limit one
# under the count.
HOLD_CELLS_MAX = 150
hold_cells = python3 scripts/hold_cells.py --top itof_top --max $(2) --netlist $(1)
hold-cells: $(TOP_FINAL)/results/final.v
	$(call hold_cells,$<,$(HOLD_CELLS_MAX))

hold-cells-bad: $(TOP_FINAL)/results/final.v
	@mkdir -p $(CHECKS)/hold_cells
	head -c 3000000 $< > $(CHECKS)/hold_cells/final_cut.v
	! $(call hold_cells,$(CHECKS)/hold_cells/final_cut.v,$(HOLD_CELLS_MAX))
	count=$$($(call hold_cells,$<,100000) | sed -n 's/^hold cells: \([0-9]*\) added.*/\1/p'); \
	    test -n "$$count" && test "$$count" -gt 0 && ! $(call hold_cells,$<,$$((count - 1)))

# The top's hold repair must not rest on the lane's timing view, so the same
# top flow is built on release 1.2's lane (copies) too, in a folder of its
# own, and held to the same count.
COPIES_BUILD = $(BUILD)/copies
hold-cells-copies:
	$(MAKE) BUILD=$(COPIES_BUILD) LANE_TREE=copies top
	$(MAKE) BUILD=$(COPIES_BUILD) LANE_TREE=copies hold-cells

.PHONY: hold-cells hold-cells-bad hold-cells-copies

# FLAT TIMING
# Both levels are timed flat, with the lane's routed netlist and parasitics in
# each of its four instances, every mode and corner in a session of its own.
# Until the top is extracted, its wires are estimated from a global route of its
# newest checkpoint. Run with -k to see every session when one fails.
FLAT = $(BUILD)/flat
FLAT_MODES = func shift
FLAT_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
flat_sdc_func = constraints/itof_top_func.sdc
flat_sdc_shift = constraints/itof_top_shift.sdc
flat_libs_ss_100C_1v60 = $(SLOW_LIB) $(SRAM_LIB)
flat_libs_tt_025C_1v80 = $(TYPICAL_LIB) $(SRAM_LIB)
flat_libs_ff_n40C_1v95 = $(FAST_LIB) $(SRAM_LIB)

# Each corner reads both levels' extraction at that corner's rule set.
flat_lane_spef = $(call spef,fit_lane,$(1))
flat_lane_source = the lane's routed extraction with the kit's $(rc_$(1))-RC rule set
TOP_CHECKPOINT = $(or $(lastword $(foreach stage,place cts global_route route,\
                     $(if $(wildcard $(TOP)/results/$(stage).odb),$(stage)))),place)
ifneq ($(wildcard $(TOP_FINAL)/results/final.odb),)
FLAT_TOP_NETLIST = $(TOP_FINAL)/results/final.v
flat_top_spef = $(TOP_FINAL)/results/final_$(1).spef
flat_top_source = the top's routed extraction with the kit's $(rc_$(1))-RC rule set
else
FLAT_TOP_NETLIST = $(FLAT)/itof_top.v
flat_top_spef = $(FLAT)/itof_top.spef
flat_top_source = estimated from a global route of its $(TOP_CHECKPOINT) checkpoint, since it is not yet extracted
$(FLAT)/itof_top.spef: $(TOP)/results/$(TOP_CHECKPOINT).odb scripts/flat_timing_parasitics.tcl
	@mkdir -p $(FLAT)
	env $(top_env) REPORTS_DIR=$(FLAT) LOG_DIR=$(FLAT) FLAT_CHECKPOINT=$(TOP_CHECKPOINT) \
	    FLAT_TOP_SPEF=$@ FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) $(PNR) scripts/flat_timing_parasitics.tcl \
	    > $(FLAT)/parasitics.log 2>&1 || (tail -20 $(FLAT)/parasitics.log; exit 1)
$(FLAT_TOP_NETLIST): $(FLAT)/itof_top.spef
endif

flat_inputs = $(call flat_top_spef,$(1)) $(call flat_lane_spef,$(1)) $(FLAT_TOP_NETLIST) $(LANE)/results/final.odb \
              $(SRAM_LIB) $(wildcard scripts/flat_timing*.tcl)
flat_env = LANE_NETLIST=$(LANE)/results/final.v LANE_SPEF=$(call flat_lane_spef,$(1)) LANE_SPEF_SOURCE="$(call flat_lane_source,$(1))" \
           TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(call flat_top_spef,$(1)) TOP_SPEF_SOURCE="$(call flat_top_source,$(1))"
flat_session = env $(call flat_env,$(2)) SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(flat_sdc_$(1)) \
               FLAT_LIBS="$(flat_libs_$(2))" FLAT_REPORT=$(FLAT)/$(1)_$(2)$(4).rpt $(3) \
               sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/$(1)_$(2)$(4).log 2>&1

define flat_target
flat-$(1)-$(2): $(call flat_inputs,$(2))
	@mkdir -p $(FLAT)
	$(call flat_session,$(1),$(2)); status=$$$$?; grep '^flat ' $(FLAT)/$(1)_$(2).log; exit $$$$status
.PHONY: flat-$(1)-$(2)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_target,$(mode),$(corner)))))
flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))

# The flat timing must fail on a lane SPEF that is cut short, and on stream
# budgets that count from the clk pin instead of the tree.
flat-timing-bad: $(call flat_inputs,ss_100C_1v60)
	@mkdir -p $(FLAT)
	head -c 20000000 $(call flat_lane_spef,ss_100C_1v60) > $(FLAT)/lane_cut.spef
	if $(call flat_session,func,ss_100C_1v60,LANE_SPEF=$(FLAT)/lane_cut.spef,_bad); then \
	    echo "flat timing passed on a cut SPEF"; exit 1; \
	fi
	grep '^flat .*FAIL, design not loaded' $(FLAT)/func_ss_100C_1v60_bad.log
	sed 's/^set core \[at_mean_arrival clk\]/set core {-clock clk}/' $(flat_sdc_func) > $(FLAT)/pin_reference.sdc
	! grep -q at_mean_arrival.clk $(FLAT)/pin_reference.sdc
	if $(call flat_session,func,ss_100C_1v60,FLAT_SDC=$(FLAT)/pin_reference.sdc,_pin); then \
	    echo "flat timing passed with stream budgets counted from the clk pin"; exit 1; \
	fi
	grep '^flat .*sample_data\[0\] reference .*FAIL' $(FLAT)/func_ss_100C_1v60_pin.log

# BUDGET TABLE
# Each lane port group's budget against its flat figure in all four instances,
# in function mode at the slow corner.
budget-table: $(call flat_inputs,ss_100C_1v60) scripts/budget_table.tcl $(LANE_SDC)
	@mkdir -p $(FLAT)
	env $(call flat_env,ss_100C_1v60) SIGNOFF_MODE=func FLAT_CORNER=ss_100C_1v60 FLAT_SDC=$(flat_sdc_func) \
	    FLAT_LIBS="$(flat_libs_ss_100C_1v60)" LANE_SDC=$(LANE_SDC) BUDGET_TABLE=$(FLAT)/budget_table.rst \
	    sta -no_splash -exit scripts/budget_table.tcl > $(FLAT)/budget_table.log 2>&1; \
	    status=$$?; grep -v '^Warning' $(FLAT)/budget_table.log; exit $$status

.PHONY: flat-timing flat-timing-bad budget-table

# SIGN-OFF
# Every level from the sources to its GDS, the sign-off command on each with
# the release bars, and the project's own checks. The lane goes first, since
# the top's run needs the lane's own pass on the same GDS.
SIGNOFF_FLAGS ?= --release
SIGNOFF_JOBS ?= 10
.PHONY: signoff
signoff: lane top
	signoff run signoff/fit_lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
	signoff run signoff/itof_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
	$(MAKE) BUILD=$(BUILD) scan-shift reset-x equiv check-floorplan lane-probes handoff-check hold-cells spares-check spares-check-bad
	$(MAKE) BUILD=$(BUILD) -k flat-timing budget-table
include handoff.mk
