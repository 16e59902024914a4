# RELEASE 1.4
# The coefficient handshake mended across a pixel reset, as a second patch on the copy of release 1.1's sources,
# and in metal on release 1.3's routed top. The slice is release 1.3's.
R14 = $(BUILD_DIR)/release_1_4
R14_SOURCE = $(R14)/src
R14_PATCH = eco/release_1_4.patch

.PHONY: r14-source

r14-source: $(R14_SOURCE)/applied

$(R14_SOURCE)/applied: $(call stamps,$(ECO_PATCH) $(R14_PATCH) $(wildcard rtl/*.sv tb/*.sv model/*.sv))
	rm -rf $(R14_SOURCE)
	mkdir -p $(R14_SOURCE)
	cp -r rtl tb model $(R14_SOURCE)
	patch -d $(R14_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(R14_SOURCE) -p1 --no-backup-if-mismatch < $(R14_PATCH)
	touch $@

# TOP
# The layout is release 1.3's routed top with the fix made in metal on its spares (flow/coef_reset_eco.tcl). The
# nets whose pins changed are routed with every other wire held, compared with release 1.3's final DEF, and the
# fill stage writes the netlist and parasitics; no cell is added, so it places no filler.
R14_TOP = $(R14)/top
R14_RUN = BUILD_DIR=$(R14) $(OPENROAD_RUN)
R14_TOP_VIEWS = $(R14_TOP)/guillemot.lef $(R14_TOP)/guillemot_slow.lib $(R14_TOP)/guillemot_typical.lib \
	$(R14_TOP)/guillemot_fast.lib

.PHONY: r14-synth r14-top
r14-synth: $(R14_TOP)/synth.v
r14-top: $(R14_TOP)/synth.v $(R14_TOP)/final.gds $(R14_TOP_VIEWS)

$(R14_TOP)/synth.v: $(R14_SOURCE)/applied $(call stamps,flow/synth.tcl flow/kit.tcl flow/top.cfg.tcl)
	mkdir -p $(R14_TOP)
	BUILD_DIR=$(R14) RTL_DIR=$(R14_SOURCE)/rtl LEVEL=top $(YOSYS) -q -l $(R14_TOP)/synth.log -c flow/synth.tcl

$(R14_TOP)/patch.odb: $(R13_TOP)/final.odb $(R13_TOP)/final.gds $(R13_SLICE_VIEWS) $(ECO_DEPS) \
	$(call stamps,flow/coef_reset_eco.tcl flow/spare_mix.tcl)
	mkdir -p $(R14_TOP)
	cp $(R13_TOP)/final.odb $(R14_TOP)/start.odb
	ln -sfn $(abspath $(R13_SLICE)) $(R14)/slice
	ln -sfn $(abspath $(ECO_TOP)/synchronizers.txt) $(R14_TOP)/synchronizers.txt
	ln -sfn $(abspath $(R13_TOP)/spares.txt) $(R14_TOP)/spares.txt
	ln -sfn $(abspath $(R13_TOP)/spares.log) $(R14_TOP)/spares.log
	LEVEL=top $(R14_RUN) -log $(R14_TOP)/patch.log flow/coef_reset_eco.tcl

$(R14_TOP)/eco.odb: $(R14_TOP)/patch.odb $(R13_TOP)/final.gds $(ECO_DEPS) $(R13_ROUTE_DEPS)
	LEVEL=top ECO_STAGE=patch ECO_START_DEF=$(R13_TOP)/final.def ECO_EARLIER_STAGES= $(R14_RUN) \
		-log $(R14_TOP)/patch_route.log flow/eco_route.tcl
	cp $(R14_TOP)/patch_routed.odb $@

$(R14_TOP)/final.odb: $(R14_TOP)/eco.odb $(ECO_DEPS) $(call stamps,flow/fill.tcl)
	LEVEL=top $(R14_RUN) -log $(R14_TOP)/fill.log flow/fill.tcl

$(R14_TOP)/final.gds: $(R14_TOP)/final.odb $(R13_SLICE)/final.gds $(call stamps,flow/gds.tcl flow/stream.py)
	LEVEL=top $(R14_RUN) -log $(R14_TOP)/gds.log flow/gds.tcl

$(R14_TOP_VIEWS) &: $(R14_TOP)/final.odb $(R13_SLICE_VIEWS) $(ECO_DEPS) $(call stamps,flow/abstract.tcl)
	LEVEL=top CORNER=slow $(R14_RUN) -log $(R14_TOP)/abstract_slow.log flow/abstract.tcl
	LEVEL=top CORNER=typical $(R14_RUN) -log $(R14_TOP)/abstract_typical.log flow/abstract.tcl
	LEVEL=top CORNER=fast $(R14_RUN) -log $(R14_TOP)/abstract_fast.log flow/abstract.tcl

# TIMING VIEWS
# By release 1.2's method: the slice behind the nets of release 1.4's top, one mode and corner a session, and the
# top through the slice's views.
R14_VIEWS = $(R14)/views
R14_VIEW_SLICE = $(R14_VIEWS)/slice
R14_VIEW_TOP = $(R14_VIEWS)/top
R14_CONTEXT = $(R14_VIEW_SLICE)/context.txt
R14_SLICE_MODE_VIEWS = $(call mode_views,$(R14_VIEW_SLICE)/guillemot_slice)
R14_SLICE_TIMING = $(foreach corner,$(VIEW_CORNERS),$(R14_VIEW_SLICE)/guillemot_slice_$(corner).lib)
R14_TOP_MODE_VIEWS = $(call mode_views,$(R14_VIEW_TOP)/guillemot)
R14_TOP_TIMING = $(foreach corner,$(VIEW_CORNERS),$(R14_VIEW_TOP)/guillemot_$(corner).lib)

.PHONY: r14-views r14-slice-views r14-top-views
r14-slice-views: $(R14_SLICE_MODE_VIEWS) $(R14_SLICE_TIMING)
r14-top-views: $(R14_TOP_MODE_VIEWS) $(R14_TOP_TIMING)
r14-views: r14-slice-views r14-top-views

$(R14_CONTEXT): $(R14_TOP)/final.odb $(R13_SLICE_VIEWS) $(ECO_DEPS) $(call stamps,flow/slice_context.tcl)
	mkdir -p $(@D)
	TOP_NETLIST=$(R14_TOP)/final.v TOP_SPEF=$(R14_TOP)/final.spef SLICE_VIEW=$(R13_SLICE)/guillemot_slice_typical.lib \
		CONTEXT_OUT=$@ $(STA) -exit -threads $(THREADS) flow/slice_context.tcl > $(R14_VIEW_SLICE)/context.log 2>&1 || \
		{ grep -e '^ERROR' -e '^Error' $(R14_VIEW_SLICE)/context.log; exit 1; }

R14_SLICE_VIEW_RUN = BUILD_DIR=$(R14) LEVEL=slice VIEW_DIR=$(R14_VIEW_SLICE) VIEW_CONTEXT=$(R14_CONTEXT) $(OPENROAD_RUN)

$(R14_VIEW_SLICE)/guillemot_slice_func_%.lib: $(R13_SLICE)/final.odb $(R14_CONTEXT) $(SLICE_DEPS) $(CHARACTERIZE_DEPS)
	MODE=func CORNER=$* $(R14_SLICE_VIEW_RUN) -log $(R14_VIEW_SLICE)/characterize_func_$*.log flow/characterize.tcl > /dev/null

$(R14_VIEW_SLICE)/guillemot_slice_shift_%.lib: $(R13_SLICE)/final.odb $(R14_CONTEXT) $(SLICE_DEPS) $(CHARACTERIZE_DEPS)
	MODE=shift CORNER=$* $(R14_SLICE_VIEW_RUN) -log $(R14_VIEW_SLICE)/characterize_shift_$*.log flow/characterize.tcl > /dev/null

$(R14_SLICE_TIMING): $(R14_VIEW_SLICE)/guillemot_slice_%.lib: $(R14_VIEW_SLICE)/guillemot_slice_func_%.lib \
	$(R14_VIEW_SLICE)/guillemot_slice_shift_%.lib $(MERGE_DEPS)
	VIEW_TABLES="$(R14_VIEW_SLICE)/guillemot_slice_func_$*.tables $(R14_VIEW_SLICE)/guillemot_slice_shift_$*.tables" \
		VIEW_SKELETON=$(R14_VIEW_SLICE)/guillemot_slice_func_$*.skeleton.lib VIEW_LIBRARY=guillemot_slice_$* VIEW_OUT=$@ \
		$(OPENROAD) -exit -no_init -log $(R14_VIEW_SLICE)/merge_$*.log flow/merge_views.tcl > /dev/null

R14_TOP_VIEW_RUN = BUILD_DIR=$(R14) LEVEL=top VIEW_DIR=$(R14_VIEW_TOP) BLOCK_VIEWS=$(R14_VIEW_SLICE)/guillemot_slice_CORNER.lib \
	$(OPENROAD_RUN)

$(R14_VIEW_TOP)/guillemot_func_%.lib: $(R14_TOP)/final.odb $(R14_SLICE_TIMING) $(ECO_DEPS) $(CHARACTERIZE_DEPS)
	mkdir -p $(@D)
	MODE=func CORNER=$* $(R14_TOP_VIEW_RUN) -log $(R14_VIEW_TOP)/characterize_func_$*.log flow/characterize.tcl > /dev/null

$(R14_VIEW_TOP)/guillemot_shift_%.lib: $(R14_TOP)/final.odb $(R14_SLICE_TIMING) $(ECO_DEPS) $(CHARACTERIZE_DEPS)
	mkdir -p $(@D)
	MODE=shift CORNER=$* $(R14_TOP_VIEW_RUN) -log $(R14_VIEW_TOP)/characterize_shift_$*.log flow/characterize.tcl > /dev/null

$(R14_TOP_TIMING): $(R14_VIEW_TOP)/guillemot_%.lib: $(R14_VIEW_TOP)/guillemot_func_%.lib $(R14_VIEW_TOP)/guillemot_shift_%.lib \
	$(MERGE_DEPS)
	VIEW_TABLES="$(R14_VIEW_TOP)/guillemot_func_$*.tables $(R14_VIEW_TOP)/guillemot_shift_$*.tables" \
		VIEW_SKELETON=$(R14_VIEW_TOP)/guillemot_func_$*.skeleton.lib VIEW_LIBRARY=guillemot_$* VIEW_OUT=$@ \
		$(OPENROAD) -exit -no_init -log $(R14_VIEW_TOP)/merge_$*.log flow/merge_views.tcl > /dev/null

# HAND-OFF
# The constraints are release 1.1's, since neither level's change; the spare lists are release 1.3's, and the
# top's list of spares in use joins them.
R14_HANDOFF = $(R14)/handoff
R14_HANDOFF_SDC = $(subst $(HANDOFF)/,$(R14_HANDOFF)/,$(SLICE_HANDOFF_SDC) $(TOP_HANDOFF_SDC))

.PHONY: r14-handoff
r14-handoff: $(R14_HANDOFF)/FILES.txt

$(R14_HANDOFF)/%.sdc: $(ECO_HANDOFF)/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(R14)/flat/guillemot.v: $(R13_SLICE)/final.odb $(R14_TOP)/final.odb $(call stamps,flow/flatten.tcl)
	mkdir -p $(@D)
	BUILD_DIR=$(R14) $(YOSYS) -q -l $(R14)/flat/flatten.log -c flow/flatten.tcl

$(R14_HANDOFF)/FILES.txt: $(R14_HANDOFF_SDC) $(R13_SLICE)/final.gds $(R14_TOP)/final.gds $(R13_SLICE_VIEWS) $(R14_TOP_VIEWS) \
	$(R14)/flat/guillemot.v $(R14_SLICE_MODE_VIEWS) $(R14_SLICE_TIMING) $(R14_TOP_MODE_VIEWS) $(R14_TOP_TIMING) \
	$(call stamps,flow/handoff.tcl flow/handoff_gds.py)
	BUILD_DIR=$(R14) SDC_BUILD_DIR=$(ECO) HANDOFF_DIR=$(R14_HANDOFF) TIMING_VIEWS=$(R14_VIEWS) SPARE_LISTS=1 \
		SPARES_USED=$(R14_TOP)/reports/eco_cells.txt $(OPENROAD_RUN) -log $(R14)/handoff.log flow/handoff.tcl

# CHECKS
# The spares of both levels with the top's spares in use, and the clock trees of release 1.3 against release 1.4's.
.PHONY: r14-spares
r14-spares:
	$(MAKE) check-spares check-clock-tree SPARE_DIR=$(R14) SPARE_LIST_DIR=$(R13) SPARE_USED_TOP=$(R14_TOP)/reports/eco_cells.txt \
		CLOCK_START_SLICE=$(R13_SLICE)/final.odb CLOCK_START_TOP=$(R13_TOP)/final.odb CLOCK_FINAL_DIR=$(R14) \
		CHECKS_DIR=$(R14)/checks

# PICTURE
$(R14_TOP)/spares.png: $(R14_TOP)/final.gds $(call stamps,flow/picture.py)
	$(PYTHON_EXE) flow/picture.py top $< $@ $(R13_TOP)/spares.txt
