# HAND-OFF VIEWS
# Each level's GDS, abstract, timing views, netlists, parasitics and
# constraints, gathered in one folder with a manifest. Nothing here changes a
# level's own results.
HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LEVELS = fit_lane itof_top
HANDOFF_MODES = func shift
HANDOFF_VIEWS =
level_results_fit_lane = $(LANE)/results
level_results_itof_top = $(TOP_FINAL)/results

corner_lib_ss_100C_1v60 = $(SLOW_LIB)
corner_lib_tt_025C_1v80 = $(TYPICAL_LIB)
corner_lib_ff_n40C_1v95 = $(FAST_LIB)

# COPIES
# The GDS, the lane's views and the extraction are handed over as built.
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_VIEWS += $(1)
endef
$(eval $(call handoff_copy,$(HANDOFF)/fit_lane/fit_lane.gds,$(LANE_GDS)))
$(eval $(call handoff_copy,$(HANDOFF)/itof_top/itof_top.gds,$(TOP_FINAL)/results/final.gds))
$(eval $(call handoff_copy,$(HANDOFF)/fit_lane/fit_lane.lef,$(LANE)/results/fit_lane.lef))
$(foreach corner,$(CORNERS),\
    $(eval $(call handoff_copy,$(HANDOFF)/fit_lane/fit_lane_$(corner).lib,$(LANE)/results/fit_lane_$(corner).lib)))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS),\
    $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level)_$(corner).spef,$(level_results_$(level))/final_$(corner).spef))))

# TOP VIEWS
# As for the lane, each corner's view comes from a session of its own and from
# the constraints without their driving cell. These are the constraints as
# layout reads them, with the scan controls free, so the view keeps the arcs of
# both modes.
$(HANDOFF_WORK)/itof_top_views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

top_view_libs = $(corner_lib_$(1)) $(SRAM_LIB) $(LANE)/results/fit_lane_$(1).lib
top_view_targets = $(HANDOFF)/itof_top/itof_top_$(1).lib $(if $(filter ss_100C_1v60,$(1)),$(HANDOFF)/itof_top/itof_top.lef)
define top_view
$(call top_view_targets,$(1)) &: flow/itof_top/views.tcl $(HANDOFF_WORK)/itof_top_views.sdc $(TOP_FINAL)/results/final.odb \
                                 $(TOP_FINAL)/results/final_$(1).spef $(call top_view_libs,$(1))
	@mkdir -p $(HANDOFF)/itof_top $(HANDOFF_LOGS)
	env -u SIGNOFF_MODE $(top_env) RESULTS_DIR=$(TOP_FINAL)/results SDC_FILE=$(HANDOFF_WORK)/itof_top_views.sdc VIEW_CORNER=$(1) \
	    LIB_FILES=$(corner_lib_$(1)) ADDITIONAL_LIBS="$(SRAM_LIB) $(LANE)/results/fit_lane_$(1).lib" \
	    VIEW_SPEF=$(TOP_FINAL)/results/final_$(1).spef VIEW_DIR=$(HANDOFF)/itof_top $(PNR) flow/itof_top/views.tcl \
	    > $(HANDOFF_LOGS)/views_itof_top_$(1).log 2>&1 || (tail -20 $(HANDOFF_LOGS)/views_itof_top_$(1).log; exit 1)
HANDOFF_VIEWS += $(call top_view_targets,$(1))
endef
$(foreach corner,$(CORNERS),$(eval $(call top_view,$(corner))))

# NETLISTS
# Written from the final database, once with the supply pins and once without.
define handoff_netlist
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v &: $(level_results_$(1))/final.odb scripts/handoff_netlist.tcl
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
	env RESULTS_DIR=$(level_results_$(1)) DESIGN_NAME=$(1) NETLIST_DIR=$(HANDOFF)/$(1) \
	    $(PNR) scripts/handoff_netlist.tcl > $(HANDOFF_LOGS)/netlist_$(1).log 2>&1 \
	    || (tail -20 $(HANDOFF_LOGS)/netlist_$(1).log; exit 1)
HANDOFF_VIEWS += $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlist,$(level))))

# CONSTRAINTS
# Each mode's constraints as sign-off reads them, one file a corner, written by
# the timer from the routed layout and that corner's extraction. Port delays
# keep the reference register that the corner's clock arrivals select, so the
# file sources nothing.
sdc_source_fit_lane_func = $(LANE_SDC)
sdc_source_fit_lane_shift = $(LANE_SDC)
sdc_source_itof_top_func = constraints/itof_top_func.sdc
sdc_source_itof_top_shift = constraints/itof_top_shift.sdc
sdc_lefs_fit_lane = $(TECH_LEF) $(SC_LEF)
sdc_lefs_itof_top = $(TECH_LEF) $(SC_LEF) $(SRAM_ANTENNA_LEF) $(LANE_ANTENNA_LEF)
sdc_libs_fit_lane = $(corner_lib_$(1))
sdc_libs_itof_top = $(call top_view_libs,$(1))

define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: scripts/handoff_sdc.tcl $(sdc_source_$(1)_$(2)) $(level_results_$(1))/final.odb \
                                    $(level_results_$(1))/final_$(3).spef $(call sdc_libs_$(1),$(3)) $(sdc_lefs_$(1))
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	env SIGNOFF_MODE=$(2) SDC_FILE=$(sdc_source_$(1)_$(2)) SDC_LIBS="$(call sdc_libs_$(1),$(3))" \
	    LAYOUT_LEFS="$(sdc_lefs_$(1))" LAYOUT_DEF=$(level_results_$(1))/final.def SDC_SPEF=$(level_results_$(1))/final_$(3).spef \
	    SDC_OUT=$$@ openroad -exit -no_splash scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log 2>&1 \
	    || (tail -20 $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log; exit 1)
HANDOFF_VIEWS += $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# PIN MAP
# Every pin of the block with its edge, layer and place, from the routed DEF.
$(HANDOFF)/itof_top/itof_top_pins.txt: $(TOP_FINAL)/results/final.odb scripts/pin_map.py
	@mkdir -p $(@D)
	python3 scripts/pin_map.py $(TOP_FINAL)/results/final.def $@ --expect 325
HANDOFF_VIEWS += $(HANDOFF)/itof_top/itof_top_pins.txt

# MANIFEST
$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --source $(CURDIR) --root $(HANDOFF) $(HANDOFF_VIEWS) > $@.new
	mv $@.new $@

handoff: $(HANDOFF)/MANIFEST

# CHECKS
# The views of each level must agree on their pins, and each SDC must read back
# in the timer alone with the clocks, port delays and slack that it was written
# with. The -bad target passes only when the check fails on damaged copies.
handoff_check = python3 scripts/check_handoff.py --logs $(HANDOFF_LOGS) --reader scripts/check_handoff_sdc.tcl \
                --sram-lib $(SRAM_LIB) --threads $(THREADS) \
                $(foreach corner,$(CORNERS),--cell-lib $(corner)=$(corner_lib_$(corner)))

handoff-check: handoff scripts/check_handoff.py scripts/check_handoff_sdc.tcl
	$(handoff_check) --root $(HANDOFF) --work $(HANDOFF)/check

HANDOFF_BAD = $(HANDOFF)/bad
handoff-check-bad: handoff scripts/check_handoff.py scripts/check_handoff_sdc.tcl scripts/handoff_damage.py
	rm -rf $(HANDOFF_BAD)
	python3 scripts/handoff_damage.py --root $(HANDOFF) --out $(HANDOFF_BAD)/views
	if $(handoff_check) --root $(HANDOFF_BAD)/views --work $(HANDOFF_BAD)/check > $(HANDOFF_BAD)/check.log 2>&1; then \
	    cat $(HANDOFF_BAD)/check.log; echo "handoff check passed on damaged views"; exit 1; \
	fi
	cat $(HANDOFF_BAD)/check.log
	grep -q '^FAIL itof_top itof_top.lef: result_valid is in the netlist' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL itof_top itof_top.lef: result_vld is in the LEF' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL fit_lane fit_lane_tt_025C_1v80.lib: job_ready is output in the netlist but input' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL itof_top itof_top_func_ss_100C_1v60.sdc: worst .* slack .* alone' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL fit_lane fit_lane_shift_ff_n40C_1v95.sdc: line 1 calls on installed procedures' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL itof_top itof_top_shift_tt_025C_1v80.sdc: .* input and .* output delays read back' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL fit_lane fit_lane_func_tt_025C_1v80.sdc: message while reading: .*capacitance' $(HANDOFF_BAD)/check.log
	@echo "handoff check failed on every damaged view, as it must"

.PHONY: handoff handoff-check handoff-check-bad
