# RELEASE 1.2
# Release 1.2 changes the timing views only. The slice is release 1.0's and the top release 1.1's, both unchanged;
# each level's views are characterized on its routed database and parasitics, one mode and corner a session, the
# slice's outputs behind the nets that the top hangs on them, and the top's from the slices' new views.
R12 = $(BUILD_DIR)/release_1_2
R12_SLICE = $(R12)/slice
R12_TOP = $(R12)/top
VIEW_MODES = func shift
VIEW_CORNERS = slow typical fast
CHARACTERIZE_DEPS = $(call stamps,flow/characterize.tcl flow/view_liberty.tcl)
MERGE_DEPS = $(call stamps,flow/merge_views.tcl flow/view_liberty.tcl)

mode_views = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)_$(mode)_$(corner).lib))
R12_SLICE_MODE_VIEWS = $(call mode_views,$(R12_SLICE)/guillemot_slice)
R12_SLICE_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(R12_SLICE)/guillemot_slice_$(corner).lib)
R12_TOP_MODE_VIEWS = $(call mode_views,$(R12_TOP)/guillemot)
R12_TOP_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(R12_TOP)/guillemot_$(corner).lib)

.PHONY: r12-slice-views r12-top-views r12-top r12-views
r12-slice-views: $(R12_SLICE_MODE_VIEWS) $(R12_SLICE_VIEWS)
r12-top-views: $(R12_TOP_MODE_VIEWS) $(R12_TOP_VIEWS)
r12-top: $(R12_TOP)/final.odb $(R12_TOP)/final.gds
r12-views: r12-slice-views r12-top-views

# CONTEXT OF THE SLICE VIEWS
# The nets that release 1.1's top hangs on each slice output, which the slice's output tables are taken behind:
# one session, since wires are the same at every corner, through release 1.0's slice view, whose own pin
# capacitance the script leaves out.
R12_CONTEXT = $(R12_SLICE)/context.txt
$(R12_CONTEXT): $(ECO_TOP)/final.odb $(SLICE_VIEWS) $(ECO_DEPS) $(call stamps,flow/slice_context.tcl)
	mkdir -p $(@D)
	TOP_NETLIST=$(ECO_TOP)/final.v TOP_SPEF=$(ECO_TOP)/final.spef SLICE_VIEW=$(SLICE)/guillemot_slice_typical.lib \
		CONTEXT_OUT=$@ $(STA) -exit -threads $(THREADS) flow/slice_context.tcl > $(R12_SLICE)/context.log 2>&1 || \
		{ grep -e '^ERROR' -e '^Error' $(R12_SLICE)/context.log; exit 1; }

# SLICE VIEWS
R12_SLICE_RUN = LEVEL=slice VIEW_DIR=$(R12_SLICE) VIEW_CONTEXT=$(R12_CONTEXT) $(OPENROAD_RUN)

$(R12_SLICE)/guillemot_slice_func_%.lib: $(SLICE)/final.odb $(R12_CONTEXT) $(SLICE_DEPS) $(CHARACTERIZE_DEPS)
	mkdir -p $(@D)
	MODE=func CORNER=$* $(R12_SLICE_RUN) -log $(R12_SLICE)/characterize_func_$*.log flow/characterize.tcl > /dev/null

$(R12_SLICE)/guillemot_slice_shift_%.lib: $(SLICE)/final.odb $(R12_CONTEXT) $(SLICE_DEPS) $(CHARACTERIZE_DEPS)
	mkdir -p $(@D)
	MODE=shift CORNER=$* $(R12_SLICE_RUN) -log $(R12_SLICE)/characterize_shift_$*.log flow/characterize.tcl > /dev/null

# The top's sign-off reads one view a corner for both modes.
$(R12_SLICE_VIEWS): $(R12_SLICE)/guillemot_slice_%.lib: $(R12_SLICE)/guillemot_slice_func_%.lib \
	$(R12_SLICE)/guillemot_slice_shift_%.lib $(MERGE_DEPS)
	VIEW_TABLES="$(R12_SLICE)/guillemot_slice_func_$*.tables $(R12_SLICE)/guillemot_slice_shift_$*.tables" \
		VIEW_SKELETON=$(R12_SLICE)/guillemot_slice_func_$*.skeleton.lib VIEW_LIBRARY=guillemot_slice_$* VIEW_OUT=$@ \
		$(OPENROAD) -exit -no_init -log $(R12_SLICE)/merge_$*.log flow/merge_views.tcl > /dev/null

# TOP VIEWS
# Release 1.1's routed top, timed through the slices' new views.
R12_TOP_RUN = BUILD_DIR=$(ECO) LEVEL=top VIEW_DIR=$(R12_TOP) BLOCK_VIEWS=$(R12_SLICE)/guillemot_slice_CORNER.lib $(OPENROAD_RUN)

$(R12_TOP)/guillemot_func_%.lib: $(ECO_TOP)/final.odb $(R12_SLICE_VIEWS) $(ECO_DEPS) $(CHARACTERIZE_DEPS)
	mkdir -p $(@D)
	MODE=func CORNER=$* $(R12_TOP_RUN) -log $(R12_TOP)/characterize_func_$*.log flow/characterize.tcl > /dev/null

$(R12_TOP)/guillemot_shift_%.lib: $(ECO_TOP)/final.odb $(R12_SLICE_VIEWS) $(ECO_DEPS) $(CHARACTERIZE_DEPS)
	mkdir -p $(@D)
	MODE=shift CORNER=$* $(R12_TOP_RUN) -log $(R12_TOP)/characterize_shift_$*.log flow/characterize.tcl > /dev/null

$(R12_TOP_VIEWS): $(R12_TOP)/guillemot_%.lib: $(R12_TOP)/guillemot_func_%.lib $(R12_TOP)/guillemot_shift_%.lib $(MERGE_DEPS)
	VIEW_TABLES="$(R12_TOP)/guillemot_func_$*.tables $(R12_TOP)/guillemot_shift_$*.tables" \
		VIEW_SKELETON=$(R12_TOP)/guillemot_func_$*.skeleton.lib VIEW_LIBRARY=guillemot_$* VIEW_OUT=$@ \
		$(OPENROAD) -exit -no_init -log $(R12_TOP)/merge_$*.log flow/merge_views.tcl > /dev/null

# TOP DATABASE
# Release 1.2's sign-off judges a copy of release 1.1's routed top, which its [frozen] table compares with the
# original.
$(R12_TOP)/final.odb: $(ECO_TOP)/final.odb
	mkdir -p $(@D)
	cp $< $@

$(R12_TOP)/final.gds: $(ECO_TOP)/final.gds
	mkdir -p $(@D)
	cp $< $@

# HAND-OFF
# Release 1.2's views are release 1.1's but for the Liberty views. Its SDC files are release 1.1's.
R12_HANDOFF = $(R12)/handoff
R12_HANDOFF_SDC = $(subst $(HANDOFF)/,$(R12_HANDOFF)/,$(SLICE_HANDOFF_SDC) $(TOP_HANDOFF_SDC))

.PHONY: r12-handoff
r12-handoff: $(R12_HANDOFF)/FILES.txt

$(R12_HANDOFF)/%.sdc: $(ECO_HANDOFF)/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(R12_HANDOFF)/FILES.txt: $(R12_HANDOFF_SDC) $(SLICE)/final.gds $(ECO_TOP)/final.gds $(SLICE_VIEWS) $(ECO_TOP)/guillemot.lef \
	$(ECO_FLAT)/guillemot.v $(R12_SLICE_MODE_VIEWS) $(R12_SLICE_VIEWS) $(R12_TOP_MODE_VIEWS) $(R12_TOP_VIEWS) \
	$(call stamps,flow/handoff.tcl flow/handoff_gds.py)
	BUILD_DIR=$(ECO) HANDOFF_DIR=$(R12_HANDOFF) TIMING_VIEWS=$(R12) $(OPENROAD_RUN) -log $(R12)/handoff.log flow/handoff.tcl

# FAILING INPUTS OF THE CONTEXT
# The context session is given the top's SPEF header with one net, a top input's, and must stop for want of the nets at the slice pins
# rather than write an empty wire. The characterization is given a context line of the wrong form, and a context
# that leaves out one output, and must stop on each.
R12_CONTEXT_FAULT = $(R12)/context_fault
.PHONY: check-view-context-fault
check-view-context-fault: $(R12_CONTEXT)
	mkdir -p $(R12_CONTEXT_FAULT)
	sed '/^\*NAME_MAP/,$$d' $(ECO_TOP)/final.spef > $(R12_CONTEXT_FAULT)/empty.spef
	printf '*D_NET rst_pix_n 0.001\n*CONN\n*P rst_pix_n I\n*CAP\n1 rst_pix_n 0.001\n*END\n' >> $(R12_CONTEXT_FAULT)/empty.spef
	if TOP_NETLIST=$(ECO_TOP)/final.v TOP_SPEF=$(R12_CONTEXT_FAULT)/empty.spef SLICE_VIEW=$(SLICE)/guillemot_slice_typical.lib \
	  CONTEXT_OUT=$(R12_CONTEXT_FAULT)/context.txt $(STA) -exit -threads $(THREADS) flow/slice_context.tcl \
	  > $(R12_CONTEXT_FAULT)/spef.log 2>&1; then echo "slice_context passed a top without parasitics"; exit 1; fi
	grep '^ERROR slice_context: no pi model or no load at u_slice_0/' $(R12_CONTEXT_FAULT)/spef.log
	test ! -e $(R12_CONTEXT_FAULT)/context.txt
	sed 's/^\(scan_out\[0\] u_slice_3 \S*\) /\1 x /' $(R12_CONTEXT) > $(R12_CONTEXT_FAULT)/form.txt
	if MODE=func CORNER=slow LEVEL=slice VIEW_DIR=$(R12_CONTEXT_FAULT)/form VIEW_CONTEXT=$(R12_CONTEXT_FAULT)/form.txt \
	  $(OPENROAD_RUN) -log $(R12_CONTEXT_FAULT)/form.log flow/characterize.tcl > /dev/null 2>&1; then \
	  echo "characterize passed a context line of the wrong form"; exit 1; fi
	grep 'FLW-0060.*cannot parse .scan_out\[0\] u_slice_3 ' $(R12_CONTEXT_FAULT)/form.log
	grep -v '^out_eol ' $(R12_CONTEXT) > $(R12_CONTEXT_FAULT)/missing.txt
	if MODE=func CORNER=slow LEVEL=slice VIEW_DIR=$(R12_CONTEXT_FAULT)/missing VIEW_CONTEXT=$(R12_CONTEXT_FAULT)/missing.txt \
	  $(OPENROAD_RUN) -log $(R12_CONTEXT_FAULT)/missing.log flow/characterize.tcl > /dev/null 2>&1; then \
	  echo "characterize passed a context without out_eol"; exit 1; fi
	grep 'FLW-0061.*gives no net of the level above at out_eol' $(R12_CONTEXT_FAULT)/missing.log
	@echo "check-view-context-fault: every faulty input stopped its step"
