# RELEASE 1.1
# The functional change of release 1.1 is a patch on a copy of the released sources, and its layout is the
# released top's routed database with the changed cones copied in. Release 1.0 builds as before, from rtl/ and tb/.
ECO = $(BUILD_DIR)/release_1_1
ECO_SOURCE = $(ECO)/src
ECO_TOP = $(ECO)/top
ECO_PATCH = eco/release_1_1.patch
ECO_RUN = BUILD_DIR=$(ECO) LEVEL=top $(OPENROAD_RUN)
ECO_DEPS = $(TOP_DEPS) $(call stamps,flow/top_channels.tcl)

.PHONY: eco-source eco-synth eco-cones eco-patch eco-repair eco-final eco-gds eco-views eco-picture eco-layout

eco-source: $(ECO_SOURCE)/applied
eco-synth: $(ECO_TOP)/synth.v
eco-cones: $(ECO_TOP)/cones.tcl
eco-patch: $(ECO_TOP)/patch.odb
eco-repair: $(ECO_TOP)/eco.odb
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

# The released top's final database and parasitics are the start.
$(ECO_TOP)/patch.odb: $(ECO_TOP)/cones.tcl $(TOP)/final.odb $(TOP)/final.spef $(ECO_DEPS) $(call stamps,flow/eco_insert.tcl)
	cp $(TOP)/final.odb $(ECO_TOP)/start.odb
	cp $(TOP)/final.spef $(ECO_TOP)/start.spef
	$(ECO_RUN) -log $(ECO_TOP)/patch.log flow/eco_insert.tcl

$(ECO_TOP)/eco.odb: $(ECO_TOP)/patch.odb $(ECO_DEPS) $(call stamps,flow/eco_repair.tcl)
	$(ECO_RUN) -log $(ECO_TOP)/eco.log flow/eco_repair.tcl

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
