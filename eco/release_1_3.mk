# RELEASE 1.3
# Spare groups in both levels, added to the released routed databases: release 1.0's slice and release 1.1's top,
# which holds release 1.3's slice in all eight places. Only spares, their tie cells and tie nets are added; the tie
# nets are routed with every released wire held (flow/eco_route.tcl), and fill goes in again around the spares.
R13 = $(BUILD_DIR)/release_1_3
R13_SLICE = $(R13)/slice
R13_TOP = $(R13)/top
R13_RUN = BUILD_DIR=$(R13) $(OPENROAD_RUN)
SPARE_DEPS = $(call stamps,flow/spares.tcl flow/spare_mix.tcl)
R13_ROUTE_DEPS = $(call stamps,flow/eco_route.tcl flow/eco_held_route.tcl flow/eco_wires.tcl flow/eco_common.tcl)
R13_SLICE_VIEWS = $(R13_SLICE)/guillemot_slice.lef $(R13_SLICE)/guillemot_slice_slow.lib \
	$(R13_SLICE)/guillemot_slice_typical.lib $(R13_SLICE)/guillemot_slice_fast.lib
R13_TOP_VIEWS = $(R13_TOP)/guillemot.lef $(R13_TOP)/guillemot_slow.lib $(R13_TOP)/guillemot_typical.lib \
	$(R13_TOP)/guillemot_fast.lib

.PHONY: r13-slice r13-top r13-layout r13-views r13-slice-views r13-top-views
r13-slice: $(R13_SLICE)/final.gds $(R13_SLICE_VIEWS)
r13-top: $(R13_TOP)/final.gds $(R13_TOP_VIEWS)
r13-layout: r13-slice r13-top

# SLICE
# The released final DEF, written with the GDS, is the start that the ECO route compares every held wire with.
# The slice's synthesis, floorplan and synchronizer list are release 1.0's, which the floorplan and target checks
# read beside the final database; the top's synchronizer list is release 1.1's.
$(R13_SLICE)/spares.odb: $(SLICE)/final.odb $(SLICE)/final.gds $(SLICE_DEPS) $(SPARE_DEPS) $(call stamps,flow/eco_wires.tcl)
	mkdir -p $(R13_SLICE)
	cp $(SLICE)/final.odb $(R13_SLICE)/start.odb
	ln -sfn $(abspath $(SLICE)/synth.v) $(R13_SLICE)/synth.v
	ln -sfn $(abspath $(SLICE)/floorplan.odb) $(R13_SLICE)/floorplan.odb
	ln -sfn $(abspath $(SLICE)/synchronizers.txt) $(R13_SLICE)/synchronizers.txt
	LEVEL=slice SPARE_START_DEF=$(SLICE)/final.def $(R13_RUN) -log $(R13_SLICE)/spares.log flow/spares.tcl

$(R13_SLICE)/eco.odb: $(R13_SLICE)/spares.odb $(SLICE)/final.gds $(SLICE_DEPS) $(R13_ROUTE_DEPS)
	LEVEL=slice ECO_STAGE=spares ECO_START_DEF=$(SLICE)/final.def ECO_EARLIER_STAGES= $(R13_RUN) \
		-log $(R13_SLICE)/spares_route.log flow/eco_route.tcl
	cp $(R13_SLICE)/spares_routed.odb $@

$(R13_SLICE)/final.odb: $(R13_SLICE)/eco.odb $(SLICE_DEPS) $(call stamps,flow/fill.tcl)
	LEVEL=slice $(R13_RUN) -log $(R13_SLICE)/fill.log flow/fill.tcl

$(R13_SLICE)/final.gds: $(R13_SLICE)/final.odb $(call stamps,flow/gds.tcl flow/stream.py)
	LEVEL=slice $(R13_RUN) -log $(R13_SLICE)/gds.log flow/gds.tcl

# The stock views serve the top's ECO sessions, which read the slice's Liberty to load; sign-off and the hand-off
# take the characterized views below.
$(R13_SLICE_VIEWS) &: $(R13_SLICE)/final.odb $(SLICE_DEPS) $(call stamps,flow/abstract.tcl)
	LEVEL=slice CORNER=slow $(R13_RUN) -log $(R13_SLICE)/abstract_slow.log flow/abstract.tcl
	LEVEL=slice CORNER=typical $(R13_RUN) -log $(R13_SLICE)/abstract_typical.log flow/abstract.tcl
	LEVEL=slice CORNER=fast $(R13_RUN) -log $(R13_SLICE)/abstract_fast.log flow/abstract.tcl

# TOP
$(R13_TOP)/spares.odb: $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds $(R13_SLICE_VIEWS) $(ECO_DEPS) $(SPARE_DEPS) $(call stamps,flow/eco_wires.tcl)
	mkdir -p $(R13_TOP)
	cp $(ECO_TOP)/final.odb $(R13_TOP)/start.odb
	ln -sfn $(abspath $(ECO_TOP)/synchronizers.txt) $(R13_TOP)/synchronizers.txt
	LEVEL=top SPARE_START_DEF=$(ECO_TOP)/final.def $(R13_RUN) -log $(R13_TOP)/spares.log flow/spares.tcl

$(R13_TOP)/eco.odb: $(R13_TOP)/spares.odb $(ECO_TOP)/final.gds $(ECO_DEPS) $(R13_ROUTE_DEPS)
	LEVEL=top ECO_STAGE=spares ECO_START_DEF=$(ECO_TOP)/final.def ECO_EARLIER_STAGES= $(R13_RUN) \
		-log $(R13_TOP)/spares_route.log flow/eco_route.tcl
	cp $(R13_TOP)/spares_routed.odb $@

$(R13_TOP)/final.odb: $(R13_TOP)/eco.odb $(ECO_DEPS) $(call stamps,flow/fill.tcl)
	LEVEL=top $(R13_RUN) -log $(R13_TOP)/fill.log flow/fill.tcl

$(R13_TOP)/final.gds: $(R13_TOP)/final.odb $(R13_SLICE)/final.gds $(call stamps,flow/gds.tcl flow/stream.py)
	LEVEL=top $(R13_RUN) -log $(R13_TOP)/gds.log flow/gds.tcl

$(R13_TOP_VIEWS) &: $(R13_TOP)/final.odb $(R13_SLICE_VIEWS) $(ECO_DEPS) $(call stamps,flow/abstract.tcl)
	LEVEL=top CORNER=slow $(R13_RUN) -log $(R13_TOP)/abstract_slow.log flow/abstract.tcl
	LEVEL=top CORNER=typical $(R13_RUN) -log $(R13_TOP)/abstract_typical.log flow/abstract.tcl
	LEVEL=top CORNER=fast $(R13_RUN) -log $(R13_TOP)/abstract_fast.log flow/abstract.tcl

# TIMING VIEWS
# By release 1.2's method: the slice behind the nets that release 1.3's top hangs on its outputs, one mode and
# corner a session, and the top through the slice's views.
R13_VIEWS = $(R13)/views
R13_VIEW_SLICE = $(R13_VIEWS)/slice
R13_VIEW_TOP = $(R13_VIEWS)/top
R13_CONTEXT = $(R13_VIEW_SLICE)/context.txt
R13_SLICE_MODE_VIEWS = $(call mode_views,$(R13_VIEW_SLICE)/guillemot_slice)
R13_SLICE_TIMING = $(foreach corner,$(VIEW_CORNERS),$(R13_VIEW_SLICE)/guillemot_slice_$(corner).lib)
R13_TOP_MODE_VIEWS = $(call mode_views,$(R13_VIEW_TOP)/guillemot)
R13_TOP_TIMING = $(foreach corner,$(VIEW_CORNERS),$(R13_VIEW_TOP)/guillemot_$(corner).lib)

r13-slice-views: $(R13_SLICE_MODE_VIEWS) $(R13_SLICE_TIMING)
r13-top-views: $(R13_TOP_MODE_VIEWS) $(R13_TOP_TIMING)
r13-views: r13-slice-views r13-top-views

$(R13_CONTEXT): $(R13_TOP)/final.odb $(R13_SLICE_VIEWS) $(ECO_DEPS) $(call stamps,flow/slice_context.tcl)
	mkdir -p $(@D)
	TOP_NETLIST=$(R13_TOP)/final.v TOP_SPEF=$(R13_TOP)/final.spef SLICE_VIEW=$(R13_SLICE)/guillemot_slice_typical.lib \
		CONTEXT_OUT=$@ $(STA) -exit -threads $(THREADS) flow/slice_context.tcl > $(R13_VIEW_SLICE)/context.log 2>&1 || \
		{ grep -e '^ERROR' -e '^Error' $(R13_VIEW_SLICE)/context.log; exit 1; }

R13_SLICE_VIEW_RUN = BUILD_DIR=$(R13) LEVEL=slice VIEW_DIR=$(R13_VIEW_SLICE) VIEW_CONTEXT=$(R13_CONTEXT) $(OPENROAD_RUN)

$(R13_VIEW_SLICE)/guillemot_slice_func_%.lib: $(R13_SLICE)/final.odb $(R13_CONTEXT) $(SLICE_DEPS) $(CHARACTERIZE_DEPS)
	MODE=func CORNER=$* $(R13_SLICE_VIEW_RUN) -log $(R13_VIEW_SLICE)/characterize_func_$*.log flow/characterize.tcl > /dev/null

$(R13_VIEW_SLICE)/guillemot_slice_shift_%.lib: $(R13_SLICE)/final.odb $(R13_CONTEXT) $(SLICE_DEPS) $(CHARACTERIZE_DEPS)
	MODE=shift CORNER=$* $(R13_SLICE_VIEW_RUN) -log $(R13_VIEW_SLICE)/characterize_shift_$*.log flow/characterize.tcl > /dev/null

$(R13_SLICE_TIMING): $(R13_VIEW_SLICE)/guillemot_slice_%.lib: $(R13_VIEW_SLICE)/guillemot_slice_func_%.lib \
	$(R13_VIEW_SLICE)/guillemot_slice_shift_%.lib $(MERGE_DEPS)
	VIEW_TABLES="$(R13_VIEW_SLICE)/guillemot_slice_func_$*.tables $(R13_VIEW_SLICE)/guillemot_slice_shift_$*.tables" \
		VIEW_SKELETON=$(R13_VIEW_SLICE)/guillemot_slice_func_$*.skeleton.lib VIEW_LIBRARY=guillemot_slice_$* VIEW_OUT=$@ \
		$(OPENROAD) -exit -no_init -log $(R13_VIEW_SLICE)/merge_$*.log flow/merge_views.tcl > /dev/null

R13_TOP_VIEW_RUN = BUILD_DIR=$(R13) LEVEL=top VIEW_DIR=$(R13_VIEW_TOP) BLOCK_VIEWS=$(R13_VIEW_SLICE)/guillemot_slice_CORNER.lib \
	$(OPENROAD_RUN)

$(R13_VIEW_TOP)/guillemot_func_%.lib: $(R13_TOP)/final.odb $(R13_SLICE_TIMING) $(ECO_DEPS) $(CHARACTERIZE_DEPS)
	mkdir -p $(@D)
	MODE=func CORNER=$* $(R13_TOP_VIEW_RUN) -log $(R13_VIEW_TOP)/characterize_func_$*.log flow/characterize.tcl > /dev/null

$(R13_VIEW_TOP)/guillemot_shift_%.lib: $(R13_TOP)/final.odb $(R13_SLICE_TIMING) $(ECO_DEPS) $(CHARACTERIZE_DEPS)
	mkdir -p $(@D)
	MODE=shift CORNER=$* $(R13_TOP_VIEW_RUN) -log $(R13_VIEW_TOP)/characterize_shift_$*.log flow/characterize.tcl > /dev/null

$(R13_TOP_TIMING): $(R13_VIEW_TOP)/guillemot_%.lib: $(R13_VIEW_TOP)/guillemot_func_%.lib $(R13_VIEW_TOP)/guillemot_shift_%.lib \
	$(MERGE_DEPS)
	VIEW_TABLES="$(R13_VIEW_TOP)/guillemot_func_$*.tables $(R13_VIEW_TOP)/guillemot_shift_$*.tables" \
		VIEW_SKELETON=$(R13_VIEW_TOP)/guillemot_func_$*.skeleton.lib VIEW_LIBRARY=guillemot_$* VIEW_OUT=$@ \
		$(OPENROAD) -exit -no_init -log $(R13_VIEW_TOP)/merge_$*.log flow/merge_views.tcl > /dev/null

# HAND-OFF
# Release 1.3's SDC files are release 1.1's, since neither level's constraints change; the spare lists join the
# views.
R13_HANDOFF = $(R13)/handoff
R13_HANDOFF_SDC = $(subst $(HANDOFF)/,$(R13_HANDOFF)/,$(SLICE_HANDOFF_SDC) $(TOP_HANDOFF_SDC))

.PHONY: r13-handoff
r13-handoff: $(R13_HANDOFF)/FILES.txt

$(R13_HANDOFF)/%.sdc: $(ECO_HANDOFF)/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(R13)/flat/guillemot.v: $(R13_SLICE)/final.odb $(R13_TOP)/final.odb $(call stamps,flow/flatten.tcl)
	mkdir -p $(@D)
	BUILD_DIR=$(R13) $(YOSYS) -q -l $(R13)/flat/flatten.log -c flow/flatten.tcl

$(R13_HANDOFF)/FILES.txt: $(R13_HANDOFF_SDC) $(R13_SLICE)/final.gds $(R13_TOP)/final.gds $(R13_SLICE_VIEWS) $(R13_TOP_VIEWS) \
	$(R13)/flat/guillemot.v $(R13_SLICE_MODE_VIEWS) $(R13_SLICE_TIMING) $(R13_TOP_MODE_VIEWS) $(R13_TOP_TIMING) \
	$(call stamps,flow/handoff.tcl flow/handoff_gds.py)
	BUILD_DIR=$(R13) SDC_BUILD_DIR=$(ECO) HANDOFF_DIR=$(R13_HANDOFF) TIMING_VIEWS=$(R13_VIEWS) SPARE_LISTS=1 $(OPENROAD_RUN) \
		-log $(R13)/handoff.log flow/handoff.tcl

# SPARE CHECK
# Both levels run, and the target fails if either of them does.
SPARE_DIR ?= $(BUILD_DIR)/release_1_3
SPARE_LIST_DIR ?= $(SPARE_DIR)
SPARE_USED_TOP ?=
SPARE_REACH ?= 30
SPARE_CHECK_DIR = $(CHECKS_DIR)/spares
SPARE_FAULT_DIR = $(SPARE_CHECK_DIR)/fault

.PHONY: check-spares check-spares-fault

check-spares:
	mkdir -p $(SPARE_CHECK_DIR)
	status=0; \
	for level in slice top; do \
	  log=$(SPARE_CHECK_DIR)/$$level.log; \
	  echo "check-spares: scripts/check_spares.tcl, $$level, report in $$log"; \
	  used=; [ $$level = top ] && used=$(SPARE_USED_TOP); \
	  SPARE_LEVEL=$$level SPARE_ODB=$(SPARE_DIR)/$$level/final.odb SPARE_LIST=$(SPARE_LIST_DIR)/$$level/spares.txt \
	    SPARE_USED=$$used SPARE_REACH=$(SPARE_REACH) $(CHECK_OPENROAD) scripts/check_spares.tcl > $$log 2>&1 || status=1; \
	  grep -e '^FAIL' -e '^check_spares: ' -e '^\[ERROR' -e '^Error' $$log; \
	  grep -q "^check_spares: $$level PASS " $$log || status=1; \
	done; \
	exit $$status

# The slice copy lacks its first listed spare and has the first input of the second one open. A list of spares in
# use that names a tie cell and gives the second spare another cell must fail on both lines.
check-spares-fault:
	mkdir -p $(SPARE_FAULT_DIR)
	ODB_IN=$(SPARE_DIR)/slice/final.odb SPARE_LIST=$(SPARE_LIST_DIR)/slice/spares.txt ODB_OUT=$(SPARE_FAULT_DIR)/slice.odb \
		$(CHECK_OPENROAD) tests/cases/spares_fault.tcl > $(SPARE_FAULT_DIR)/fault.log 2>&1
	grep '^spares_fault: ' $(SPARE_FAULT_DIR)/fault.log
	if SPARE_LEVEL=slice SPARE_ODB=$(SPARE_FAULT_DIR)/slice.odb SPARE_LIST=$(SPARE_LIST_DIR)/slice/spares.txt \
	  $(CHECK_OPENROAD) scripts/check_spares.tcl > $(SPARE_FAULT_DIR)/slice.log 2>&1; then \
	  echo "check_spares passed a missing spare and an open input"; exit 1; fi
	grep -e '^FAIL' $(SPARE_FAULT_DIR)/slice.log
	first=$$(awk '$$1 == "spare" { print $$2; exit }' $(SPARE_LIST_DIR)/slice/spares.txt); \
	  second=$$(awk '$$1 == "spare" && ++count == 2 { print $$2; exit }' $(SPARE_LIST_DIR)/slice/spares.txt); \
	  grep -qx "FAIL missing $$first" $(SPARE_FAULT_DIR)/slice.log && grep -q "^FAIL open input $$second/" $(SPARE_FAULT_DIR)/slice.log
	tie=$$(awk '$$1 == "tie" { print $$2; exit }' $(SPARE_LIST_DIR)/slice/spares.txt); \
	  second=$$(awk '$$1 == "spare" && ++count == 2 { print $$2; exit }' $(SPARE_LIST_DIR)/slice/spares.txt); \
	  printf 'used %s TIELOx1_ASAP7_75t_L spare\nused %s BUFx24_ASAP7_75t_R spare\n' $$tie $$second > $(SPARE_FAULT_DIR)/used.txt; \
	  if SPARE_LEVEL=slice SPARE_ODB=$(SPARE_DIR)/slice/final.odb SPARE_LIST=$(SPARE_LIST_DIR)/slice/spares.txt \
	    SPARE_USED=$(SPARE_FAULT_DIR)/used.txt $(CHECK_OPENROAD) scripts/check_spares.tcl > $(SPARE_FAULT_DIR)/used.log 2>&1; then \
	    echo "check_spares passed a tie cell and a changed cell in the list of spares in use"; exit 1; fi; \
	  grep -e '^FAIL' $(SPARE_FAULT_DIR)/used.log; \
	  grep -q "^FAIL used $$tie is in use but is not a planned spare" $(SPARE_FAULT_DIR)/used.log && \
	  grep -q "^FAIL used $$second is in use as BUFx24_ASAP7_75t_R" $(SPARE_FAULT_DIR)/used.log

# CLOCK TREE
# Each level's released tree against release 1.3's database: the same tree cells in the same places, the same
# clock nets with the same pins, the same sinks, and no spare pin on a clock net. Both levels run before the
# target reports a failure.
CLOCK_START_SLICE ?= $(BUILD_DIR)/slice/final.odb
CLOCK_START_TOP ?= $(BUILD_DIR)/release_1_1/top/final.odb
CLOCK_FINAL_DIR ?= $(BUILD_DIR)/release_1_3
CLOCK_PORTS_SLICE ?= clk_pix
CLOCK_PORTS_TOP ?= clk_pix clk_apb
CLOCK_DIR = $(CHECKS_DIR)/clock_tree
CLOCK_FAULT_DIR = $(CLOCK_DIR)/fault

.PHONY: check-clock-tree check-clock-tree-fault

check-clock-tree:
	mkdir -p $(CLOCK_DIR)
	status=0; \
	for run in "slice $(CLOCK_START_SLICE) $(CLOCK_PORTS_SLICE)" "top $(CLOCK_START_TOP) $(CLOCK_PORTS_TOP)"; do \
	  set -- $$run; level=$$1; start=$$2; shift 2; \
	  final=$(CLOCK_FINAL_DIR)/$$level/final.odb; log=$(CLOCK_DIR)/$$level.log; \
	  echo "check-clock-tree: $$level, $$start against $$final, report in $$log"; \
	  START_ODB=$$start FINAL_ODB=$$final CLOCK_LEVEL=$$level CLOCK_PORTS="$$*" \
	    $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -e '^FAIL' -e '^check_clock_tree: [a-z]* [A-Z]' -e '^Error' $$log || status=1; \
	done; \
	exit $$status

# One clock buffer of the released slice is moved by a site and one register clock is left open.
check-clock-tree-fault:
	mkdir -p $(CLOCK_FAULT_DIR)
	ODB_IN=$(CLOCK_START_SLICE) ODB_OUT=$(CLOCK_FAULT_DIR)/slice.odb $(CHECK_OPENROAD) tests/cases/clock_tree_fault.tcl
	if START_ODB=$(CLOCK_START_SLICE) FINAL_ODB=$(CLOCK_FAULT_DIR)/slice.odb CLOCK_LEVEL=slice \
	  CLOCK_PORTS="$(CLOCK_PORTS_SLICE)" $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $(CLOCK_FAULT_DIR)/check.log 2>&1; then \
	  echo "check_clock_tree passed a moved clock buffer and an open register clock"; exit 1; fi
	grep -e '^FAIL' -e '^check_clock_tree: slice FAIL' $(CLOCK_FAULT_DIR)/check.log
	grep -q '^FAIL moved ' $(CLOCK_FAULT_DIR)/check.log
	grep -q '^FAIL sink .* lost, .*, now open$$' $(CLOCK_FAULT_DIR)/check.log

# PICTURES
# Each level drawn from its GDS, with its spares and each group's 30 um reach.
.PHONY: r13-pictures
r13-pictures: $(R13_SLICE)/spares.png $(R13_TOP)/spares.png

$(R13_SLICE)/spares.png: $(R13_SLICE)/final.gds $(call stamps,flow/picture.py)
	$(PYTHON_EXE) flow/picture.py slice $< $@ $(R13_SLICE)/spares.txt

$(R13_TOP)/spares.png: $(R13_TOP)/final.gds $(call stamps,flow/picture.py)
	$(PYTHON_EXE) flow/picture.py top $< $@ $(R13_TOP)/spares.txt
