# OWN CHECKS
CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
CHECK_OPENROAD = $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS)
STA ?= sta
LEVEL ?= slice

.PHONY: checks flat-inputs check-floorplan check-fourstate check-flat-timing check-targets check-scan \
	check-floorplan-fault check-fourstate-fault check-flat-timing-fault check-targets-fault check-scan-fault

checks: check-floorplan check-fourstate check-flat-timing check-targets check-scan

# FLOORPLAN AND SCAN TARGETS
# The most advanced of final, place and global_place is read, unless ODB names a database.
check-floorplan:
	LEVEL=$(LEVEL) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# FOUR-STATE SIMULATION
check-fourstate:
	scripts/fourstate.sh

# OTHER TARGETS
check-targets:
	THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD) scripts/check_targets.tcl

# SCAN SHIFT
check-scan:
	THREADS=$(CHECK_THREADS) scripts/scan_shift.sh

# FLAT TIMING
# The flow's final netlist and parasitics are read as they are. For an earlier stage they are written from
# that stage's database, and the clocks should then be ideal. Like the other checks, this target builds
# nothing of the flow and reads what is there.
FLAT_SLICE_STAGE ?= final
FLAT_TOP_STAGE ?= final
FLAT_CLOCKS ?= propagated
FLAT_DIR = $(CHECKS_DIR)/flat

ifeq ($(FLAT_SLICE_STAGE),final)
FLAT_SLICE_NETLIST = $(BUILD_DIR)/slice/final.v
FLAT_SLICE_SPEF = $(BUILD_DIR)/slice/final.spef
else
FLAT_SLICE_NETLIST = $(FLAT_DIR)/slice.v
FLAT_SLICE_SPEF = $(FLAT_DIR)/slice_CORNER.spef
endif

ifeq ($(FLAT_TOP_STAGE),final)
FLAT_TOP_NETLIST = $(BUILD_DIR)/top/final.v
FLAT_TOP_SPEF = $(BUILD_DIR)/top/final.spef
else
FLAT_TOP_NETLIST = $(FLAT_DIR)/top.v
FLAT_TOP_SPEF = $(FLAT_DIR)/top_CORNER.spef
endif

FLAT_ENV = CLOCKS=$(FLAT_CLOCKS) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF)

# A stage before final gets its netlist and parasitics written first.
flat-inputs:
	mkdir -p $(FLAT_DIR)
ifneq ($(FLAT_SLICE_STAGE),final)
	LEVEL=slice STAGE=$(FLAT_SLICE_STAGE) FLAT_DIR=$(FLAT_DIR) THREADS=$(CHECK_THREADS) \
		$(CHECK_OPENROAD) -log $(FLAT_DIR)/slice_netlist.log scripts/flat_netlist.tcl > /dev/null
endif
ifneq ($(FLAT_TOP_STAGE),final)
	LEVEL=top STAGE=$(FLAT_TOP_STAGE) FLAT_DIR=$(FLAT_DIR) THREADS=$(CHECK_THREADS) \
		$(CHECK_OPENROAD) -log $(FLAT_DIR)/top_netlist.log scripts/flat_netlist.tcl > /dev/null
endif

# One session a mode and corner. Every session runs, and the target fails if any of them misses.
check-flat-timing: flat-inputs
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(FLAT_DIR)/$${mode}_$${corner}.log; \
	    echo "check-flat-timing: $(STA) scripts/flat_timing.tcl, $$mode $$corner, report in $$log"; \
	    MODE=$$mode CORNER=$$corner $(FLAT_ENV) $(STA) -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
	      > $$log 2>&1 || status=1; \
	    grep -e '^PASS' -e '^FAIL' -e '^NOTE' -e '^flat_timing: [a-z]* [a-z]* [A-Z]' -e '^Error' $$log || status=1; \
	  done; \
	done; \
	exit $$status

# FAILING INPUTS
# Each of these passes only when its check rejects a deliberately broken input with the expected line.
check-floorplan-fault:
	mkdir -p $(CHECKS_DIR)
	FAULT=rotate ODB_IN=$(BUILD_DIR)/slice/global_place.odb ODB_OUT=$(CHECKS_DIR)/slice_rotated.odb \
		$(CHECK_OPENROAD) tests/cases/floorplan_fault.tcl
	if LEVEL=slice ODB=$(CHECKS_DIR)/slice_rotated.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECKS_DIR)/floorplan_fault.log; then echo "check_floorplan passed a turned SRAM"; exit 1; fi
	grep -e '^FAIL' $(CHECKS_DIR)/floorplan_fault.log
	grep -q '^FAIL orientation' $(CHECKS_DIR)/floorplan_fault.log

check-fourstate-fault:
	mkdir -p $(CHECKS_DIR)
	if scripts/fourstate.sh +inject_x=apb > $(CHECKS_DIR)/fourstate_fault.log; then \
	  echo "fourstate passed an X on rst_apb_n"; exit 1; fi
	grep -e '^fourstate: apb_pready is x' -e '^fourstate: FAIL' $(CHECKS_DIR)/fourstate_fault.log

check-targets-fault:
	mkdir -p $(CHECKS_DIR)
	ODB_IN=$$(ls $(BUILD_DIR)/slice/final.odb $(BUILD_DIR)/slice/place.odb 2>/dev/null | head -1) \
		ODB_OUT=$(CHECKS_DIR)/slice_slvt.odb $(CHECK_OPENROAD) tests/cases/slvt_fault.tcl
	if SLICE_ODB=$(CHECKS_DIR)/slice_slvt.odb THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD) scripts/check_targets.tcl \
	  > $(CHECKS_DIR)/targets_fault.log; then echo "check_targets passed 40% SLVT"; exit 1; fi
	grep -e '^FAIL' $(CHECKS_DIR)/targets_fault.log
	grep -q '^FAIL SLVT slice' $(CHECKS_DIR)/targets_fault.log

check-scan-fault:
	mkdir -p $(CHECKS_DIR)/scan_fault
	ODB_IN=$$(ls $(BUILD_DIR)/top/final.odb $(BUILD_DIR)/top/place.odb 2>/dev/null | head -1) \
		NETLIST_OUT=$(CHECKS_DIR)/scan_fault/top.v $(CHECK_OPENROAD) tests/cases/scan_fault.tcl
	if TOP_NETLIST=$(CHECKS_DIR)/scan_fault/top.v THREADS=$(CHECK_THREADS) scripts/scan_shift.sh \
	  > $(CHECKS_DIR)/scan_fault.log; then echo "scan_shift passed a cut chain"; exit 1; fi
	grep -e 'bits wrong' -e '^scan_shift: FAIL' $(CHECKS_DIR)/scan_fault.log | grep -v ' 0 of '

# The skew limit is cut to 1 ps, which no tree meets.
check-flat-timing-fault: flat-inputs
	if MODE=func CORNER=slow SKEW_LIMIT=1 $(FLAT_ENV) $(STA) -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/fault.log 2>&1; then echo "flat_timing passed a 1 ps skew limit"; exit 1; fi
	grep -e '^FAIL' $(FLAT_DIR)/fault.log
	grep -q '^FAIL func     slow   skew clk_pix' $(FLAT_DIR)/fault.log

# SLICE TIMING MODEL AT THE BOUNDARY
# The top's slack at every slice pin on the slice's Liberty view, against the same paths flat: setup at slow and
# typical, hold at typical and fast. Each mode and corner has a model session and a flat session, which make can
# run in parallel, and a comparison that reads both results. The comparison fails wherever the view is optimistic
# by more than MODEL_BOUND_PS at a pin. MODEL_TOP and MODEL_SLICE name the folders of the top's and the slice's
# final netlist and SPEF, and MODEL_VIEWS the slice views with CORNER in the name.
MODEL_DIR = $(CHECKS_DIR)/model
MODEL_MODES ?= func shift
MODEL_CORNERS ?= slow typical fast
MODEL_TOP ?= $(BUILD_DIR)/top
MODEL_SLICE ?= $(BUILD_DIR)/slice
MODEL_VIEWS ?= $(MODEL_SLICE)/guillemot_slice_CORNER.lib
MODEL_BOUND_PS ?= 2.0
MODEL_ENV = MODEL_DIR=$(MODEL_DIR) SLICE_NETLIST=$(MODEL_SLICE)/final.v SLICE_SPEF=$(MODEL_SLICE)/final.spef \
	TOP_NETLIST=$(MODEL_TOP)/final.v TOP_SPEF=$(MODEL_TOP)/final.spef SLICE_VIEWS=$(MODEL_VIEWS)
MODEL_SESSIONS = $(foreach mode,$(MODEL_MODES),$(addprefix $(mode)_,$(MODEL_CORNERS)))
MODEL_RESULTS = $(foreach session,$(MODEL_SESSIONS),$(MODEL_DIR)/$(session)_model.txt $(MODEL_DIR)/$(session)_flat.txt)
MODEL_SOURCES = scripts/model_boundary.tcl flow/kit.tcl flow/top.cfg.tcl constraints/clock_reference.tcl \
	$(wildcard constraints/guillemot.*.sdc constraints/guillemot_slice.*.sdc)
model_mode = $(word 1,$(subst _, ,$(1)))
model_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: check-model-boundary check-model-boundary-fault check-model-boundary-views-fault

# Input stamps
# The sessions read the flow's results without depending on them, so that a check never starts the flow. Each
# view's stamp lists its inputs with size and time and changes only when one of them does, or when another build
# is named. Each make writes its own temporary file, as for the source stamps. A missing input removes the view's
# results, so that no comparison reads those of an earlier build.
MODEL_model_INPUTS = $(MODEL_TOP)/final.v $(MODEL_TOP)/final.spef \
	$(foreach corner,$(MODEL_CORNERS),$(subst CORNER,$(corner),$(MODEL_VIEWS)))
MODEL_flat_INPUTS = $(MODEL_TOP)/final.v $(MODEL_TOP)/final.spef $(MODEL_SLICE)/final.v $(MODEL_SLICE)/final.spef

$(MODEL_DIR)/model_inputs.txt $(MODEL_DIR)/flat_inputs.txt: $(MODEL_DIR)/%_inputs.txt: FORCE
	@mkdir -p $(@D); new=$@.$$$$; \
	  if ! ls -lL --time-style=+%s $(MODEL_$*_INPUTS) > $$new; then rm -f $$new $(MODEL_DIR)/*_$*.txt; exit 1; fi; \
	  if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi

# Sessions
# A session writes its results only when it completes, so a failed one leaves no target behind.
$(MODEL_DIR)/%_model.txt: $(MODEL_DIR)/model_inputs.txt $(MODEL_SOURCES)
	@echo "check-model-boundary: model $(call model_mode,$*) $(call model_corner,$*), report in $(MODEL_DIR)/$*_model.log"
	VIEW=model MODE=$(call model_mode,$*) CORNER=$(call model_corner,$*) $(MODEL_ENV) \
	  $(STA) -exit -threads $(CHECK_THREADS) scripts/model_boundary.tcl > $(MODEL_DIR)/$*_model.log 2>&1 || \
	  { grep -e '^ERROR' -e '^Error' $(MODEL_DIR)/$*_model.log; exit 1; }
	grep '^model_boundary: .*, results in' $(MODEL_DIR)/$*_model.log

$(MODEL_DIR)/%_flat.txt: $(MODEL_DIR)/flat_inputs.txt $(MODEL_SOURCES)
	@echo "check-model-boundary: flat $(call model_mode,$*) $(call model_corner,$*), report in $(MODEL_DIR)/$*_flat.log"
	VIEW=flat MODE=$(call model_mode,$*) CORNER=$(call model_corner,$*) $(MODEL_ENV) \
	  $(STA) -exit -threads $(CHECK_THREADS) scripts/model_boundary.tcl > $(MODEL_DIR)/$*_flat.log 2>&1 || \
	  { grep -e '^ERROR' -e '^Error' $(MODEL_DIR)/$*_flat.log; exit 1; }
	grep '^model_boundary: .*, results in' $(MODEL_DIR)/$*_flat.log

# Comparisons
# Every session that can run does, and every pair of results is compared, before the target reports a failure.
# The log holds one error line for each pin over the bound, of which the first few are shown.
check-model-boundary:
	status=0; \
	$(MAKE) -k $(MODEL_RESULTS) || status=1; \
	for session in $(MODEL_SESSIONS); do \
	  log=$(MODEL_DIR)/$${session}_compare.log; \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  echo "check-model-boundary: compare $$mode $$corner, report in $$log"; \
	  VIEW=compare MODE=$$mode CORNER=$$corner MODEL_DIR=$(MODEL_DIR) MODEL_BOUND_PS=$(MODEL_BOUND_PS) \
	    $(STA) -exit scripts/model_boundary.tcl > $$log 2>&1 || status=1; \
	  grep -m 5 -e '^ERROR' -e '^Error' $$log; \
	  grep -e '^GROUP' -e '^SLEW' -e '^LOAD' -e '^HIDDEN' -e '^SUMMARY' $$log || status=1; \
	done; \
	exit $$status

# FAILING INPUTS OF THE BOUNDARY CHECK
# The model session is given a top SPEF that does not exist, and the comparison a flat result with one timed pin
# taken out and one with a slew taken out. Each must stop with its own error line.
MODEL_FAULT_DIR = $(MODEL_DIR)/fault

check-model-boundary-fault: $(MODEL_DIR)/func_slow_model.txt $(MODEL_DIR)/func_slow_flat.txt check-model-boundary-views-fault
	mkdir -p $(MODEL_FAULT_DIR)
	if VIEW=model MODE=func CORNER=slow $(MODEL_ENV) MODEL_DIR=$(MODEL_FAULT_DIR) TOP_SPEF=$(MODEL_FAULT_DIR)/missing.spef \
	  $(STA) -exit -threads $(CHECK_THREADS) scripts/model_boundary.tcl > $(MODEL_FAULT_DIR)/spef.log 2>&1; then \
	  echo "model_boundary passed a missing SPEF"; exit 1; fi
	grep '^ERROR model_boundary: model func slow: .*missing.spef does not exist' $(MODEL_FAULT_DIR)/spef.log
	cp $(MODEL_DIR)/func_slow_model.txt $(MODEL_FAULT_DIR)/func_slow_model.txt
	grep -v '^PIN flat func slow setup u_slice_3 fill_data\[0\] ' $(MODEL_DIR)/func_slow_flat.txt > $(MODEL_FAULT_DIR)/func_slow_flat.txt
	if VIEW=compare MODE=func CORNER=slow MODEL_DIR=$(MODEL_FAULT_DIR) $(STA) -exit scripts/model_boundary.tcl \
	  > $(MODEL_FAULT_DIR)/pin.log 2>&1; then echo "model_boundary passed an unmatched pin"; exit 1; fi
	grep '^ERROR model_boundary: u_slice_3/fill_data\[0\] is timed in the model view and has no pin in the flat view' \
	  $(MODEL_FAULT_DIR)/pin.log
	grep -v '^SLEW flat func slow u_slice_5 coef_data\[2\] ' $(MODEL_DIR)/func_slow_flat.txt > $(MODEL_FAULT_DIR)/func_slow_flat.txt
	if VIEW=compare MODE=func CORNER=slow MODEL_DIR=$(MODEL_FAULT_DIR) $(STA) -exit scripts/model_boundary.tcl \
	  > $(MODEL_FAULT_DIR)/slew.log 2>&1; then echo "model_boundary passed a missing slew"; exit 1; fi
	grep '^ERROR model_boundary: u_slice_5/coef_data\[2\] has no SLEW line in the flat view' $(MODEL_FAULT_DIR)/slew.log

# Release 1.0's views are written at an ideal input slew and are optimistic at SS by far more than the bound, so
# the comparison on them must fail with the bound's line for func slow setup. The flat result is the check's own.
MODEL_RELEASE_VIEWS ?= $(MODEL_SLICE)/guillemot_slice_CORNER.lib
MODEL_VIEWS_FAULT_DIR = $(MODEL_FAULT_DIR)/views

check-model-boundary-views-fault: $(MODEL_DIR)/func_slow_flat.txt
	mkdir -p $(MODEL_VIEWS_FAULT_DIR)
	VIEW=model MODE=func CORNER=slow $(MODEL_ENV) MODEL_DIR=$(MODEL_VIEWS_FAULT_DIR) SLICE_VIEWS=$(MODEL_RELEASE_VIEWS) \
	  $(STA) -exit -threads $(CHECK_THREADS) scripts/model_boundary.tcl > $(MODEL_VIEWS_FAULT_DIR)/func_slow_model.log 2>&1
	cp $(MODEL_DIR)/func_slow_flat.txt $(MODEL_VIEWS_FAULT_DIR)/func_slow_flat.txt
	if VIEW=compare MODE=func CORNER=slow MODEL_DIR=$(MODEL_VIEWS_FAULT_DIR) MODEL_BOUND_PS=2.0 $(STA) -exit \
	  scripts/model_boundary.tcl > $(MODEL_VIEWS_FAULT_DIR)/compare.log 2>&1; then \
	  echo "model_boundary passed release 1.0's views"; exit 1; fi
	grep -m 3 '^ERROR model_boundary: u_slice_[0-7]/.* func slow setup optimistic by +[0-9.]* ps, over the 2.0 ps bound' \
	  $(MODEL_VIEWS_FAULT_DIR)/compare.log
	grep '^SUMMARY   func   slow .* FAIL$$' $(MODEL_VIEWS_FAULT_DIR)/compare.log
