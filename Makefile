BUILD_DIR ?= build
RTL_DIR ?= rtl
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR RTL_DIR THREADS FLOW_HOME

YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(THREADS)
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -gui

.PHONY: ci-flow layout clean-slice clean-top
.DELETE_ON_ERROR:

ci-flow: slice-global-place

# The slice goes to GDS and views first, since the top is built on them.
layout: slice-gds slice-views top-gds

# SOURCE STAMPS
# A stage depends on a stamp of each source file that changes only with the file's content, so a fresh checkout
# of unchanged sources rebuilds nothing.
STAMP_DIR = $(BUILD_DIR)/stamps
stamps = $(patsubst %,$(STAMP_DIR)/%.sha,$(1))

.PHONY: FORCE
FORCE:

# Each make writes its own temporary file, so that makes running side by side never share one.
$(STAMP_DIR)/%.sha: % FORCE
	@mkdir -p $(@D); new=$@.$$$$; sha256sum $< > $$new; if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi

# SLICE
SLICE = $(BUILD_DIR)/slice
SLICE_RTL = $(wildcard $(RTL_DIR)/guillemot_slice.sv $(RTL_DIR)/slice_*.sv $(RTL_DIR)/sram_*.sv \
	$(RTL_DIR)/clock_gate.sv $(RTL_DIR)/sync_bit.sv $(RTL_DIR)/reset_sync.sv)
SLICE_DEPS = $(call stamps,flow/kit.tcl flow/load.tcl flow/slice.cfg.tcl \
	constraints/guillemot_slice.func.sdc constraints/guillemot_slice.shift.sdc)
SLICE_VIEWS = $(SLICE)/guillemot_slice.lef $(SLICE)/guillemot_slice_slow.lib $(SLICE)/guillemot_slice_typical.lib \
	$(SLICE)/guillemot_slice_fast.lib

.PHONY: slice-synth slice-floorplan slice-pdn slice-global-place slice-place slice-cts slice-route slice-trim slice-eco slice-final \
	slice-gds slice-views slice-abstract slice-image slice-picture

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-pdn: $(SLICE)/pdn.odb
slice-global-place: $(SLICE)/global_place.odb
slice-place: $(SLICE)/place.odb
slice-cts: $(SLICE)/cts.odb
slice-route: $(SLICE)/route.odb
slice-trim: $(SLICE)/trim.odb
slice-eco: $(SLICE)/eco.odb
slice-final: $(SLICE)/final.odb
slice-gds: $(SLICE)/final.gds
slice-views: $(SLICE_VIEWS)
slice-abstract: $(SLICE_VIEWS)
slice-image: $(SLICE)/place.png $(SLICE)/final.png
slice-picture: $(SLICE)/picture.png

$(SLICE)/synth.v: $(call stamps,flow/synth.tcl flow/kit.tcl flow/slice.cfg.tcl $(SLICE_RTL))
	mkdir -p $(SLICE)
	LEVEL=slice $(YOSYS) -q -l $(SLICE)/synth.log -c flow/synth.tcl

$(SLICE)/floorplan.odb: $(SLICE)/synth.v $(SLICE_DEPS) $(call stamps,flow/slice_floorplan.tcl flow/scan_swap.tcl)
	rm -f $(SLICE)/reports/summary.txt
	LEVEL=slice $(OPENROAD_RUN) -log $(SLICE)/floorplan.log flow/slice_floorplan.tcl

$(SLICE)/pdn.odb: $(SLICE)/floorplan.odb $(SLICE_DEPS) $(call stamps,flow/slice_pdn.tcl)
	LEVEL=slice $(OPENROAD_RUN) -log $(SLICE)/pdn.log flow/slice_pdn.tcl

$(SLICE)/global_place.odb: $(SLICE)/pdn.odb $(SLICE_DEPS) $(call stamps,flow/global_place.tcl flow/scan_stitch.tcl)
	LEVEL=slice $(OPENROAD_RUN) -log $(SLICE)/global_place.log flow/global_place.tcl

$(SLICE)/place.odb: $(SLICE)/global_place.odb $(SLICE_DEPS) $(call stamps,flow/place.tcl)
	LEVEL=slice $(OPENROAD_RUN) -log $(SLICE)/place.log flow/place.tcl

$(SLICE)/cts.odb: $(SLICE)/place.odb $(SLICE_DEPS) $(call stamps,flow/cts.tcl flow/slice_tree.tcl)
	LEVEL=slice $(OPENROAD_RUN) -log $(SLICE)/cts.log flow/cts.tcl

$(SLICE)/route.odb: $(SLICE)/cts.odb $(SLICE_DEPS) $(call stamps,flow/route.tcl)
	LEVEL=slice $(OPENROAD_RUN) -log $(SLICE)/route.log flow/route.tcl

$(SLICE)/trim.odb: $(SLICE)/route.odb $(SLICE_DEPS) $(call stamps,flow/slice_trim.tcl)
	LEVEL=slice $(OPENROAD_RUN) -log $(SLICE)/trim.log flow/slice_trim.tcl

$(SLICE)/eco.odb: $(SLICE)/trim.odb $(SLICE_DEPS) $(call stamps,flow/eco.tcl)
	LEVEL=slice ECO_SOURCE=trim $(OPENROAD_RUN) -log $(SLICE)/eco.log flow/eco.tcl

$(SLICE)/final.odb: $(SLICE)/eco.odb $(SLICE_DEPS) $(call stamps,flow/fill.tcl)
	LEVEL=slice $(OPENROAD_RUN) -log $(SLICE)/fill.log flow/fill.tcl

$(SLICE)/final.gds: $(SLICE)/final.odb $(call stamps,flow/gds.tcl flow/stream.py)
	LEVEL=slice $(OPENROAD_RUN) -log $(SLICE)/gds.log flow/gds.tcl

$(SLICE_VIEWS) &: $(SLICE)/final.odb $(SLICE_DEPS) $(call stamps,flow/abstract.tcl)
	LEVEL=slice CORNER=slow $(OPENROAD_RUN) -log $(SLICE)/abstract_slow.log flow/abstract.tcl
	LEVEL=slice CORNER=typical $(OPENROAD_RUN) -log $(SLICE)/abstract_typical.log flow/abstract.tcl
	LEVEL=slice CORNER=fast $(OPENROAD_RUN) -log $(SLICE)/abstract_fast.log flow/abstract.tcl

$(SLICE)/place.png: $(SLICE)/place.odb $(call stamps,flow/image.tcl)
	LEVEL=slice STAGE=place $(IMAGE_RUN) flow/image.tcl

$(SLICE)/final.png: $(SLICE)/final.odb $(call stamps,flow/image.tcl)
	LEVEL=slice STAGE=final $(IMAGE_RUN) flow/image.tcl

# The README's picture is drawn from the GDS, with the macros' outlines from their LEF.
$(SLICE)/picture.png: $(SLICE)/final.gds $(call stamps,flow/picture.py)
	$(PYTHON_EXE) flow/picture.py slice $< $@

clean-slice:
	rm -rf $(SLICE)

# TOP
TOP = $(BUILD_DIR)/top
TOP_RTL = $(wildcard $(RTL_DIR)/*.sv)
TOP_DEPS = $(call stamps,flow/kit.tcl flow/load.tcl flow/top.cfg.tcl \
	constraints/guillemot.func.sdc constraints/guillemot.shift.sdc constraints/clock_reference.tcl) $(SLICE_VIEWS)

.PHONY: top-synth top-floorplan top-pdn top-global-place top-place top-cts top-route top-adjust top-eco top-final top-gds \
	top-image top-picture

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-global-place: $(TOP)/global_place.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-adjust: $(TOP)/adjust.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-image: $(TOP)/place.png $(TOP)/final.png
top-picture: $(TOP)/picture.png

$(TOP)/synth.v: $(call stamps,flow/synth.tcl flow/kit.tcl flow/top.cfg.tcl $(TOP_RTL))
	mkdir -p $(TOP)
	LEVEL=top $(YOSYS) -q -l $(TOP)/synth.log -c flow/synth.tcl

$(TOP)/floorplan.odb: $(TOP)/synth.v $(TOP_DEPS) $(call stamps,flow/top_floorplan.tcl flow/scan_swap.tcl)
	rm -f $(TOP)/reports/summary.txt
	LEVEL=top $(OPENROAD_RUN) -log $(TOP)/floorplan.log flow/top_floorplan.tcl

$(TOP)/pdn.odb: $(TOP)/floorplan.odb $(TOP_DEPS) $(call stamps,flow/top_pdn.tcl)
	LEVEL=top $(OPENROAD_RUN) -log $(TOP)/pdn.log flow/top_pdn.tcl

$(TOP)/global_place.odb: $(TOP)/pdn.odb $(TOP_DEPS) $(call stamps,flow/global_place.tcl flow/scan_stitch.tcl)
	LEVEL=top $(OPENROAD_RUN) -log $(TOP)/global_place.log flow/global_place.tcl

$(TOP)/place.odb: $(TOP)/global_place.odb $(TOP_DEPS) $(call stamps,flow/place.tcl)
	LEVEL=top $(OPENROAD_RUN) -log $(TOP)/place.log flow/place.tcl

$(TOP)/cts.odb: $(TOP)/place.odb $(TOP_DEPS) $(call stamps,flow/cts.tcl flow/top_tree.tcl)
	LEVEL=top $(OPENROAD_RUN) -log $(TOP)/cts.log flow/cts.tcl

$(TOP)/route.odb: $(TOP)/cts.odb $(TOP_DEPS) $(call stamps,flow/route.tcl)
	LEVEL=top $(OPENROAD_RUN) -log $(TOP)/route.log flow/route.tcl

$(TOP)/adjust.odb: $(TOP)/route.odb $(TOP_DEPS) $(call stamps,flow/top_adjust.tcl flow/top_channels.tcl flow/top_trim.tcl)
	LEVEL=top $(OPENROAD_RUN) -log $(TOP)/adjust.log flow/top_adjust.tcl
	LEVEL=top $(OPENROAD_RUN) -log $(TOP)/trim.log flow/top_trim.tcl

$(TOP)/eco.odb: $(TOP)/adjust.odb $(TOP_DEPS) $(call stamps,flow/eco.tcl flow/top_channels.tcl)
	LEVEL=top ECO_SOURCE=adjust $(OPENROAD_RUN) -log $(TOP)/eco.log flow/eco.tcl

$(TOP)/final.odb: $(TOP)/eco.odb $(TOP_DEPS) $(call stamps,flow/fill.tcl)
	LEVEL=top $(OPENROAD_RUN) -log $(TOP)/fill.log flow/fill.tcl

$(TOP)/final.gds: $(TOP)/final.odb $(SLICE)/final.gds $(call stamps,flow/gds.tcl flow/stream.py)
	LEVEL=top $(OPENROAD_RUN) -log $(TOP)/gds.log flow/gds.tcl

$(TOP)/place.png: $(TOP)/place.odb $(call stamps,flow/image.tcl)
	LEVEL=top STAGE=place $(IMAGE_RUN) flow/image.tcl

$(TOP)/final.png: $(TOP)/final.odb $(call stamps,flow/image.tcl)
	LEVEL=top STAGE=final $(IMAGE_RUN) flow/image.tcl

$(TOP)/picture.png: $(TOP)/final.gds $(call stamps,flow/picture.py)
	$(PYTHON_EXE) flow/picture.py top $< $@

TOP_VIEWS = $(TOP)/guillemot.lef $(TOP)/guillemot_slow.lib $(TOP)/guillemot_typical.lib $(TOP)/guillemot_fast.lib

.PHONY: top-views
top-views: $(TOP_VIEWS)

$(TOP_VIEWS) &: $(TOP)/final.odb $(TOP_DEPS) $(call stamps,flow/abstract.tcl)
	LEVEL=top CORNER=slow $(OPENROAD_RUN) -log $(TOP)/abstract_slow.log flow/abstract.tcl
	LEVEL=top CORNER=typical $(OPENROAD_RUN) -log $(TOP)/abstract_typical.log flow/abstract.tcl
	LEVEL=top CORNER=fast $(OPENROAD_RUN) -log $(TOP)/abstract_fast.log flow/abstract.tcl

clean-top:
	rm -rf $(TOP)

# HAND-OFF
# The flat netlist holds both levels in one module, for chip-level simulation and timing.
FLAT = $(BUILD_DIR)/flat
HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1).$(mode).$(corner).sdc))
SLICE_HANDOFF_SDC = $(call handoff_sdc,guillemot_slice)
TOP_HANDOFF_SDC = $(call handoff_sdc,guillemot)
HANDOFF_SDC_DEPS = $(call stamps,flow/handoff_sdc.tcl $(wildcard constraints/*.tcl))

.PHONY: handoff handoff-sdc flat-netlist
# RELEASE=1.1 builds the views of release 1.1, whose top is the ECO of release 1.0's, RELEASE=1.2 those of
# release 1.2, whose timing views are characterized on release 1.1's layouts, RELEASE=1.3 those of release 1.3,
# whose layouts hold spare cells, and RELEASE=1.4 those of release 1.4, whose top uses three of them.
ifeq ($(RELEASE),1.1)
handoff: eco-handoff
else ifeq ($(RELEASE),1.2)
handoff: r12-handoff
else ifeq ($(RELEASE),1.3)
handoff: r13-handoff
else ifeq ($(RELEASE),1.4)
handoff: r14-handoff
else
handoff: $(HANDOFF)/FILES.txt
endif
handoff-sdc: $(SLICE_HANDOFF_SDC) $(TOP_HANDOFF_SDC)
flat-netlist: $(FLAT)/guillemot.v

$(FLAT)/guillemot.v: $(SLICE)/final.odb $(TOP)/final.odb $(call stamps,flow/flatten.tcl)
	mkdir -p $(FLAT)
	$(YOSYS) -q -l $(FLAT)/flatten.log -c flow/flatten.tcl

# One session for each mode and corner, named by the stem, for example func.slow.
$(HANDOFF)/guillemot_slice.%.sdc: $(SLICE)/final.odb $(SLICE_DEPS) $(HANDOFF_SDC_DEPS)
	LEVEL=slice MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) $(OPENROAD_RUN) \
		-log $(SLICE)/handoff_$(basename $*)_$(subst .,,$(suffix $*)).log flow/handoff_sdc.tcl

$(HANDOFF)/guillemot.%.sdc: $(TOP)/final.odb $(TOP_DEPS) $(HANDOFF_SDC_DEPS)
	LEVEL=top MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) $(OPENROAD_RUN) \
		-log $(TOP)/handoff_$(basename $*)_$(subst .,,$(suffix $*)).log flow/handoff_sdc.tcl

$(HANDOFF)/FILES.txt: $(SLICE_HANDOFF_SDC) $(TOP_HANDOFF_SDC) $(SLICE)/final.gds $(TOP)/final.gds $(SLICE_VIEWS) \
	$(TOP_VIEWS) $(FLAT)/guillemot.v $(call stamps,flow/handoff.tcl flow/handoff_gds.py)
	$(OPENROAD_RUN) -log $(BUILD_DIR)/handoff.log flow/handoff.tcl

include ci.mk
include eco/eco.mk
include eco/release_1_2.mk
include eco/release_1_3.mk
include eco/release_1_4.mk
include eco/clock_trial.mk
include scripts/checks.mk
include scripts/top_model.mk
