# RELEASE 1.4
# The coefficient handshake mended across a pixel reset, as a second patch on the copy of release 1.1's sources.
# Only the sources are built here, for the function checks.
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
r14-top: $(R14_TOP)/final.gds $(R14_TOP_VIEWS)

$(R14_TOP)/synth.v: $(R14_SOURCE)/applied $(call stamps,flow/synth.tcl flow/kit.tcl flow/top.cfg.tcl)
	mkdir -p $(R14_TOP)
	BUILD_DIR=$(R14) RTL_DIR=$(R14_SOURCE)/rtl LEVEL=top $(YOSYS) -q -l $(R14_TOP)/synth.log -c flow/synth.tcl

$(R14_TOP)/patch.odb: $(R13_TOP)/final.odb $(R13_TOP)/final.gds $(R13_SLICE_VIEWS) $(ECO_DEPS) \
	$(call stamps,flow/coef_reset_eco.tcl flow/spare_mix.tcl)
	mkdir -p $(R14_TOP)
	cp $(R13_TOP)/final.odb $(R14_TOP)/start.odb
	ln -sfn $(abspath $(R13_SLICE)) $(R14)/slice
	ln -sfn $(abspath $(ECO_TOP)/synchronizers.txt) $(R14_TOP)/synchronizers.txt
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
