# ECO 1: THE DISTANCE ROUNDED TO NEAREST
# The release's sources stay as they are. The change is applied as patches to
# a copy, the copy is synthesized as the release's top was, and its new cone
# is copied into the release's routed top by a layout stage of its own.
ECO1 = $(BUILD)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_TOP = $(ECO1)/itof_top
ECO1_PATCHES = eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/cases.patch eco/eco1/bench.patch
ECO1_SOURCES = $(shell git ls-files rtl model tb tests)
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))
ECO1_REGISTERS = $(foreach bit,16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31,u_collect.word[$(bit)])
eco1_dirs = RESULTS_DIR=$(ECO1_TOP)/results REPORTS_DIR=$(ECO1_TOP)/reports LOG_DIR=$(ECO1_TOP)/logs

# PATCHED COPY
$(ECO1)/stamps/src.hash: $(ECO1_SOURCES) $(ECO1_PATCHES)
$(ECO1_SRC)/patched: $(ECO1)/stamps/src.hash
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	tar cf - $(ECO1_SOURCES) | tar xf - -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
$(ECO1_RTL): $(ECO1_SRC)/patched

# The rounding vectors are committed with their generator, which must write
# them again from the patched model.
.PHONY: eco1-vectors
eco1-vectors: $(ECO1_SRC)/patched
	cd $(ECO1_SRC) && python3 model/cases_rounding.py $(CURDIR)/$(ECO1)/rounding.hex
	cmp $(ECO1)/rounding.hex eco/eco1/rounding.hex

# SYNTHESIS
$(ECO1_TOP)/stamps/synth.hash: $(ECO1_SRC)/patched $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SRAM_LIB) $(LANE_SLOW_VIEW) $(LANE_ABSTRACT)
	@mkdir -p $(@D)
	@scripts/hash_inputs.sh $@ $(ECO1_RTL) $(filter-out $<,$^)
$(ECO1_TOP)/results/synth.v: $(ECO1_TOP)/stamps/synth.hash
	@mkdir -p $(ECO1_TOP)/results $(ECO1_TOP)/reports $(ECO1_TOP)/logs
	env $(top_env) $(eco1_dirs) ADDITIONAL_LIBS="$(SRAM_LIB) $(LANE_SLOW_VIEW)" ADDITIONAL_LEFS="$(SRAM_LEF)" \
	    RTL_FILES="$(ECO1_RTL)" SYNTH_BLACKBOXES=fit_lane SYNTH_PARAMETERS= \
	    $(SYNTH) $(SYNTH_SCRIPT) > $(ECO1_TOP)/logs/synth.log 2>&1 || (tail -20 $(ECO1_TOP)/logs/synth.log; exit 1)

# CONE
# The registers whose next state changed must be exactly the distance's.
$(ECO1_TOP)/results/cone.tcl: $(ECO1_TOP)/results/synth.v $(TOP)/results/synth.v scripts/eco_cone.py
	python3 scripts/eco_cone.py --liberty $(SLOW_LIB) --base $(TOP)/results/synth.v --new $< --expect $(foreach register,$(ECO1_REGISTERS),'$(register)') \
	    --out $@ --report $(ECO1_TOP)/reports/cone.rpt

.PHONY: eco1-synth eco1-cone
eco1-synth: $(ECO1_TOP)/results/synth.v
eco1-cone: $(ECO1_TOP)/results/cone.tcl

# LAYOUT STAGE
# The cone is copied into the release's routed top and routed there, then the
# wires' gaps are patched as the release's eco stage does.
eco1_env = $(top_env) $(eco1_dirs) HOLE_PATCHES=$(ECO1_TOP)/results/function_eco_holes.txt
$(ECO1_TOP)/stamps/function_eco.hash: flow/itof_top/function_eco.tcl flow/itof_top/function_eco_cone.tcl $(ECO_TCL) $(TOP_SDC) $(call stage_hooks,function_eco) \
    $(ECO1_TOP)/results/cone.tcl $(TOP)/results/final.odb $(call spef,itof_top,ss_100C_1v60) $(call spef,itof_top,ff_n40C_1v95)
$(ECO1_TOP)/results/function_eco.odb: $(ECO1_TOP)/stamps/function_eco.hash
	ln -sf $(abspath $(TOP)/results/final.odb) $(ECO1_TOP)/results/start.odb
	env $(eco1_env) ECO_CONE=$(ECO1_TOP)/results/cone.tcl \
	    ECO_START_SLOW_SPEF=$(call spef,itof_top,ss_100C_1v60) ECO_START_FAST_SPEF=$(call spef,itof_top,ff_n40C_1v95) \
	    $(PNR) flow/itof_top/function_eco.tcl > $(ECO1_TOP)/logs/function_eco.log 2>&1 \
	    || (tail -20 $(ECO1_TOP)/logs/function_eco.log; exit 1)

# The cone's routed extraction, and a second round of repair on it.
define eco1_extraction
$(ECO1_TOP)/results/function_eco_$(1).spef: $(ECO1_TOP)/results/function_eco.odb flow/common/extract.tcl $(SRAM_ANTENNA_LEF) $(LANE_ANTENNA_LEF)
	env LAYOUT_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_ANTENNA_LEF) $(LANE_ANTENNA_LEF)" LAYOUT_DEF=$(ECO1_TOP)/results/function_eco.def \
	    EXTRACT_RULES=$(RCX_RULES).$(rc_$(1)).calibre SPEF_OUT=$$@ openroad -exit -no_splash flow/common/extract.tcl \
	    > $(ECO1_TOP)/logs/extract_function_eco_$(1).log 2>&1 || (tail -20 $(ECO1_TOP)/logs/extract_function_eco_$(1).log; exit 1)
endef
$(eval $(call eco1_extraction,ss_100C_1v60))
$(eval $(call eco1_extraction,ff_n40C_1v95))

$(ECO1_TOP)/stamps/function_eco_timing.hash: flow/itof_top/function_eco_timing.tcl flow/itof_top/function_eco_cone.tcl $(ECO_TCL) \
    $(TOP_SDC) $(call stage_hooks,function_eco_timing) $(ECO1_TOP)/results/cone.tcl $(ECO1_TOP)/results/function_eco.odb \
    $(ECO1_TOP)/results/function_eco_ss_100C_1v60.spef $(ECO1_TOP)/results/function_eco_ff_n40C_1v95.spef
$(ECO1_TOP)/results/function_eco_timing.odb: $(ECO1_TOP)/stamps/function_eco_timing.hash
	env $(eco1_env) ECO_CONE=$(ECO1_TOP)/results/cone.tcl $(PNR) flow/itof_top/function_eco_timing.tcl \
	    > $(ECO1_TOP)/logs/function_eco_timing.log 2>&1 || (tail -20 $(ECO1_TOP)/logs/function_eco_timing.log; exit 1)

$(ECO1_TOP)/results/function_eco_holes.txt: $(ECO1_TOP)/results/function_eco_timing.odb flow/common/hole_patches.py $(STREAM_TECH)
	klayout -zz -r flow/common/hole_patches.py -rd design=itof_top -rd def_file=$(ECO1_TOP)/results/function_eco_timing.def \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_ANTENNA_LEF) $(LANE_ANTENNA_LEF)" \
	    -rd tech=$(STREAM_TECH) -rd out=$@ > $(ECO1_TOP)/logs/holes.log 2>&1 || (tail -20 $(ECO1_TOP)/logs/holes.log; exit 1)

$(ECO1_TOP)/stamps/finish.hash: flow/itof_top/function_eco_finish.tcl $(COMMON_TCL) $(TOP_SDC) $(call stage_hooks,function_eco_finish) \
    $(ECO1_TOP)/results/function_eco_timing.odb $(ECO1_TOP)/results/function_eco_holes.txt
$(ECO1_TOP)/results/final.odb: $(ECO1_TOP)/stamps/finish.hash
	env $(eco1_env) $(PNR) flow/itof_top/function_eco_finish.tcl > $(ECO1_TOP)/logs/finish.log 2>&1 \
	    || (tail -20 $(ECO1_TOP)/logs/finish.log; exit 1)

ECO1_GDS = $(ECO1_TOP)/results/final.gds
$(ECO1_GDS): $(ECO1_TOP)/results/final.odb $(LANE_GDS) flow/common/stream_gds.py $(STREAM_TECH)
	klayout -zz -r flow/common/stream_gds.py -rd design=itof_top -rd def_file=$(ECO1_TOP)/results/final.def \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_ANTENNA_LEF) $(LANE_ANTENNA_LEF)" \
	    -rd gds="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS) $(LANE_GDS)" \
	    -rd tech=$(STREAM_TECH) -rd out=$@ > $(ECO1_TOP)/logs/stream.log 2>&1 || (tail -20 $(ECO1_TOP)/logs/stream.log; exit 1)

$(foreach corner,$(CORNERS),$(eval $(call extraction,eco1/itof_top,$(corner),$(SRAM_ANTENNA_LEF) $(LANE_ANTENNA_LEF))))
$(eval $(call final_report,eco1/itof_top,$(eco1_env)))

.PHONY: eco1 eco1-stage
eco1-stage: $(ECO1_TOP)/results/function_eco.odb
eco1: $(ECO1_GDS) $(ECO1_TOP)/reports/final_corners.rpt

# CHECKS
# The patched bench's rounding test must pass on the patched RTL and fail on
# the release's, where the distance is truncated.
eco1_bench_run = SRAM_MODEL=$(SRAM_MODEL) SIM_RUN="$(call SIM_RTL,$(1)/files.f,itof_tb)" scripts/eco_bench.sh $(1) $(ECO1_SRC)
.PHONY: eco1-bench eco1-bench-bad eco1-cone-bad equiv-eco1 equiv-eco1-bad eco1-checks eco1-signoff
eco1-bench: $(SRAM_MODEL) $(ECO1_SRC)/patched
	$(call eco1_bench_run,$(ECO1)/bench/rounding) +test=drain,restart,rounding +seed=11

eco1-bench-bad: $(SRAM_MODEL) $(ECO1_SRC)/patched
	! BENCH_RTL=rtl $(call eco1_bench_run,$(ECO1)/bench/release) +test=rounding +seed=11
	grep -q 'results wrong' $(ECO1)/bench/release/sim.log

# The cone search must fail where nothing changed.
eco1-cone-bad: $(TOP)/results/synth.v scripts/eco_cone.py
	! python3 scripts/eco_cone.py --liberty $(SLOW_LIB) --base $< --new $< --expect $(foreach register,$(ECO1_REGISTERS),'$(register)') \
	    --out $(ECO1)/cone_bad.tcl --report $(ECO1)/cone_bad.rpt > /dev/null
	grep -q 'FAIL: the changed registers are not the expected ones' $(ECO1)/cone_bad.rpt

# The ECO's final netlist against the patched RTL, and against the release's
# RTL, from which it must differ.
eco1_equiv_env = $(top_equiv_env) $(eco1_dirs) EQUIV_NETLIST=$(ECO1_TOP)/results/final.v
equiv-eco1: $(ECO1_TOP)/results/final.odb $(SRAM_LIB)
	env $(eco1_equiv_env) RTL_FILES="$(ECO1_RTL)" EQUIV_DIR=$(ECO1)/equiv $(EQUIV_CHECK)

equiv-eco1-bad: $(ECO1_TOP)/results/final.odb $(SRAM_LIB)
	env $(eco1_equiv_env) RTL_FILES="$(TOP_RTL)" EQUIV_DIR=$(ECO1)/equiv_bad EQUIV_EXPECT=different $(EQUIV_CHECK)

# The release's own checks after layout, on the ECO's top.
eco1_checks = $(MAKE) BUILD=$(BUILD) TOP_FINAL=$(ECO1_TOP) CHECKS=$(ECO1)/checks FLAT=$(ECO1)/flat HANDOFF=$(ECO1)/handoff
eco1-checks: eco1
	$(eco1_checks) scan-shift reset-x hold-cells handoff-check
	$(eco1_checks) -k flat-timing budget-table

eco1-signoff: eco1
	signoff run signoff/itof_top_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

# PICTURE
# The ECO's cells (red) and the start's removed cells (blue) among the others.
.PHONY: eco1-picture
eco1-picture: $(ECO1_TOP)/results/final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --start $(TOP)/results/final.def --eco $(ECO1_TOP)/results/final.def --lef $(SC_LEF) \
	    --new $(ECO1_TOP)/reports/function_eco_timing_cells.rpt --removed $(ECO1_TOP)/reports/function_eco_removed.rpt \
	    --out $(ECO1_TOP)/reports/eco1_cells.png
