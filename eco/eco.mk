# RELEASE 1.1
# The functional change of release 1.1 is a patch on a copy of the released sources, and its layout is the
# released top's routed database with the new registers' cones copied in and a read patch in front of the changed
# registers. Release 1.0 builds as before, from rtl/ and tb/.
ECO = $(BUILD_DIR)/release_1_1
ECO_SOURCE = $(ECO)/src
ECO_TOP = $(ECO)/top
ECO_PATCH = eco/release_1_1.patch
ECO_RUN = BUILD_DIR=$(ECO) LEVEL=top $(OPENROAD_RUN)
ECO_DEPS = $(TOP_DEPS) $(call stamps,flow/top_channels.tcl)
ECO_ROUTE_DEPS = $(ECO_DEPS) $(call stamps,flow/eco_route.tcl flow/eco_held_route.tcl flow/eco_wires.tcl)

.PHONY: eco-source eco-synth eco-cones eco-patch eco-patch-route eco-repair eco-route eco-final eco-gds eco-views eco-picture \
	eco-layout

eco-source: $(ECO_SOURCE)/applied
eco-synth: $(ECO_TOP)/synth.v
eco-cones: $(ECO_TOP)/cones.tcl
eco-patch: $(ECO_TOP)/patch.odb
eco-patch-route: $(ECO_TOP)/patch_routed.odb
eco-repair: $(ECO_TOP)/repair.odb
eco-route: $(ECO_TOP)/eco.odb
eco-final: $(ECO_TOP)/final.odb
eco-gds: $(ECO_TOP)/final.gds
eco-views: $(ECO_TOP)/guillemot.lef
eco-picture: $(ECO_TOP)/picture.png
eco-layout: eco-gds eco-views

# The copy holds rtl/, tb/ and model/ with the patch applied. The slice's build is shared through a link, since
# the slices do not change.
$(ECO_SOURCE)/applied: $(call stamps,$(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv model/*.sv))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE) $(ECO_TOP)
	cp -r rtl tb model $(ECO_SOURCE)
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	ln -sfn ../slice $(ECO)/slice
	touch $@

$(ECO_TOP)/synth.v: $(ECO_SOURCE)/applied $(call stamps,flow/synth.tcl flow/kit.tcl flow/top.cfg.tcl)
	BUILD_DIR=$(ECO) RTL_DIR=$(ECO_SOURCE)/rtl LEVEL=top $(YOSYS) -q -l $(ECO_TOP)/synth.log -c flow/synth.tcl

$(ECO_TOP)/cones.tcl: $(ECO_TOP)/synth.v $(TOP)/synth.v $(ECO_DEPS) $(call stamps,flow/eco_cones.tcl)
	RELEASED_NETLIST=$(TOP)/synth.v $(ECO_RUN) -log $(ECO_TOP)/cones.log flow/eco_cones.tcl

# The released top's final database is the start. Each routing step routes only the nets whose pins changed,
# with every other wire held (flow/eco_route.tcl).
$(ECO_TOP)/patch.odb: $(ECO_TOP)/cones.tcl $(TOP)/final.odb $(ECO_DEPS) \
	$(call stamps,flow/eco_insert.tcl flow/eco_common.tcl)
	cp $(TOP)/final.odb $(ECO_TOP)/start.odb
	$(ECO_RUN) -log $(ECO_TOP)/patch.log flow/eco_insert.tcl

$(ECO_TOP)/patch_routed.odb: $(ECO_TOP)/patch.odb $(TOP)/final.gds $(ECO_ROUTE_DEPS)
	ECO_STAGE=patch ECO_START_DEF=$(TOP)/final.def $(ECO_RUN) -log $(ECO_TOP)/patch_route.log flow/eco_route.tcl

$(ECO_TOP)/repair.odb: $(ECO_TOP)/patch_routed.odb $(ECO_DEPS) $(call stamps,flow/eco_repair.tcl flow/eco_common.tcl)
	$(ECO_RUN) -log $(ECO_TOP)/repair.log flow/eco_repair.tcl

$(ECO_TOP)/eco.odb: $(ECO_TOP)/repair.odb $(ECO_ROUTE_DEPS)
	ECO_STAGE=repair ECO_START_DEF=$(TOP)/final.def $(ECO_RUN) -log $(ECO_TOP)/repair_route.log flow/eco_route.tcl
	cp $(ECO_TOP)/repair_routed.odb $@

$(ECO_TOP)/final.odb: $(ECO_TOP)/eco.odb $(ECO_DEPS) $(call stamps,flow/fill.tcl)
	$(ECO_RUN) -log $(ECO_TOP)/fill.log flow/fill.tcl

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(SLICE)/final.gds $(call stamps,flow/gds.tcl flow/stream.py)
	$(ECO_RUN) -log $(ECO_TOP)/gds.log flow/gds.tcl

$(ECO_TOP)/guillemot.lef: $(ECO_TOP)/final.odb $(ECO_DEPS) $(call stamps,flow/abstract.tcl)
	BUILD_DIR=$(ECO) LEVEL=top CORNER=slow $(OPENROAD_RUN) -log $(ECO_TOP)/abstract_slow.log flow/abstract.tcl
	BUILD_DIR=$(ECO) LEVEL=top CORNER=typical $(OPENROAD_RUN) -log $(ECO_TOP)/abstract_typical.log flow/abstract.tcl
	BUILD_DIR=$(ECO) LEVEL=top CORNER=fast $(OPENROAD_RUN) -log $(ECO_TOP)/abstract_fast.log flow/abstract.tcl

$(ECO_TOP)/picture.png: $(ECO_TOP)/final.gds $(call stamps,flow/picture.py)
	$(PYTHON_EXE) flow/picture.py top $< $@

# HAND-OFF
# Release 1.1's views are those of the changed top with release 1.0's slice. The slice's SDC files are release 1.0's.
ECO_HANDOFF = $(ECO)/handoff
ECO_FLAT = $(ECO)/flat
ECO_TOP_HANDOFF_SDC = $(call handoff_sdc,guillemot)
ECO_TOP_HANDOFF_SDC := $(subst $(HANDOFF)/,$(ECO_HANDOFF)/,$(ECO_TOP_HANDOFF_SDC))
ECO_SLICE_HANDOFF_SDC = $(subst $(HANDOFF)/,$(ECO_HANDOFF)/,$(SLICE_HANDOFF_SDC))

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF)/FILES.txt

$(ECO_HANDOFF)/guillemot.%.sdc: $(ECO_TOP)/final.odb $(ECO_DEPS) $(HANDOFF_SDC_DEPS)
	BUILD_DIR=$(ECO) LEVEL=top MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) $(OPENROAD_RUN) \
		-log $(ECO_TOP)/handoff_$(basename $*)_$(subst .,,$(suffix $*)).log flow/handoff_sdc.tcl

$(ECO_HANDOFF)/guillemot_slice.%.sdc: $(HANDOFF)/guillemot_slice.%.sdc
	mkdir -p $(@D)
	cp $< $@

$(ECO_FLAT)/guillemot.v: $(SLICE)/final.odb $(ECO_TOP)/final.odb $(call stamps,flow/flatten.tcl)
	mkdir -p $(ECO_FLAT)
	BUILD_DIR=$(ECO) $(YOSYS) -q -l $(ECO_FLAT)/flatten.log -c flow/flatten.tcl

$(ECO_HANDOFF)/FILES.txt: $(ECO_SLICE_HANDOFF_SDC) $(ECO_TOP_HANDOFF_SDC) $(SLICE)/final.gds $(ECO_TOP)/final.gds \
	$(SLICE_VIEWS) $(ECO_TOP)/guillemot.lef $(ECO_FLAT)/guillemot.v $(call stamps,flow/handoff.tcl flow/handoff_gds.py)
	BUILD_DIR=$(ECO) $(OPENROAD_RUN) -log $(ECO)/handoff.log flow/handoff.tcl

# The ECO route's wiring copy and comparison, on release 1.0's top: a copy of the released wiring must compare
# equal, and a moved point must be named.
.PHONY: check-eco-wires
check-eco-wires:
	mkdir -p $(CHECKS_DIR)/eco_wires
	ODB_IN=$(TOP)/final.odb DEF_IN=$(TOP)/final.def OUT_DIR=$(CHECKS_DIR)/eco_wires \
		$(CHECK_OPENROAD) -log $(CHECKS_DIR)/eco_wires/eco_wires.log tests/cases/eco_wires_fault.tcl
	grep -q '^eco_wires: PASS' $(CHECKS_DIR)/eco_wires/eco_wires.log
