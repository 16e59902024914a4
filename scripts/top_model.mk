# TOP LEVEL VIEW AT THE BOUNDARY
# The top's Liberty view against the top timed flat with the slices, at every port, mode and corner, over the
# view's table indices. Each mode and corner has a model session and a flat session, which make can run side by
# side, and a comparison that fails where the view is optimistic by more than TOP_MODEL_BOUND_PS.
TOP_MODEL_DIR ?= $(CHECKS_DIR)/top_model
TOP_MODEL_TOP ?= $(BUILD_DIR)/top
TOP_MODEL_SLICE ?= $(BUILD_DIR)/slice
TOP_MODEL_VIEW ?= $(BUILD_DIR)/top/guillemot_CORNER.lib
TOP_MODEL_BOUND_PS ?= 2.0
TOP_MODEL_MODES = func shift
TOP_MODEL_CORNERS = slow typical fast

TOP_MODEL_ENV = TOP_MODEL_DIR=$(TOP_MODEL_DIR) TOP_VIEW=$(TOP_MODEL_VIEW) BUILD_DIR=$(BUILD_DIR) \
	TOP_NETLIST=$(TOP_MODEL_TOP)/final.v TOP_SPEF=$(TOP_MODEL_TOP)/final.spef \
	SLICE_NETLIST=$(TOP_MODEL_SLICE)/final.v SLICE_SPEF=$(TOP_MODEL_SLICE)/final.spef
TOP_MODEL_RUN = $(STA) -exit -threads $(CHECK_THREADS) scripts/top_model_boundary.tcl
top_model_view = $(subst MODE,$(1),$(subst CORNER,$(2),$(TOP_MODEL_VIEW)))

.PHONY: check-top-model-boundary check-top-model-boundary-fault

# One rule for each session result, arguments mode, corner and session.
define top_model_session
$(TOP_MODEL_DIR)/$(1)_$(2)_$(3).txt: scripts/top_model_boundary.tcl flow/kit.tcl constraints/guillemot.$(1).sdc \
		$(call top_model_view,$(1),$(2)) $(if $(filter flat,$(3)),constraints/guillemot_slice.$(1).sdc \
		$(TOP_MODEL_TOP)/final.v $(TOP_MODEL_TOP)/final.spef $(TOP_MODEL_SLICE)/final.v $(TOP_MODEL_SLICE)/final.spef)
	mkdir -p $(TOP_MODEL_DIR)
	@echo "top-model-boundary: $(3) $(1) $(2), report in $(TOP_MODEL_DIR)/$(1)_$(2)_$(3).log"
	VIEW=$(3) MODE=$(1) CORNER=$(2) $(TOP_MODEL_ENV) $(TOP_MODEL_RUN) > $(TOP_MODEL_DIR)/$(1)_$(2)_$(3).log 2>&1 || \
	  { grep -e '^ERROR' -e '^Error' $(TOP_MODEL_DIR)/$(1)_$(2)_$(3).log; exit 1; }
	grep -e '^NOTE' -e '^top_model_boundary: .* results in' $(TOP_MODEL_DIR)/$(1)_$(2)_$(3).log
endef
$(foreach mode,$(TOP_MODEL_MODES),$(foreach corner,$(TOP_MODEL_CORNERS),$(foreach session,model flat,\
	$(eval $(call top_model_session,$(mode),$(corner),$(session))))))

TOP_MODEL_RESULTS = $(foreach mode,$(TOP_MODEL_MODES),$(foreach corner,$(TOP_MODEL_CORNERS),\
	$(TOP_MODEL_DIR)/$(mode)_$(corner)_model.txt $(TOP_MODEL_DIR)/$(mode)_$(corner)_flat.txt))

# Every comparison runs, and the target fails if any of them does. A failing comparison can name thousands of
# slacks, so only its first ERROR lines are shown here and the rest stay in its log.
check-top-model-boundary: $(TOP_MODEL_RESULTS)
	status=0; \
	for mode in $(TOP_MODEL_MODES); do \
	  for corner in $(TOP_MODEL_CORNERS); do \
	    log=$(TOP_MODEL_DIR)/$${mode}_$${corner}_compare.log; \
	    echo "check-top-model-boundary: compare $$mode $$corner, report in $$log"; \
	    VIEW=compare MODE=$$mode CORNER=$$corner TOP_MODEL_DIR=$(TOP_MODEL_DIR) TOP_MODEL_BOUND_PS=$(TOP_MODEL_BOUND_PS) \
	      $(STA) -exit scripts/top_model_boundary.tcl > $$log 2>&1 || status=1; \
	    grep -e '^ERROR' -e '^Error' $$log | head -5; \
	    grep -e '^GROUP' -e '^ONE SIDE' $$log; \
	    grep -e '^top_model_boundary: compare .* \(PASS\|FAIL\),' $$log || status=1; \
	  done; \
	done; \
	exit $$status

# The slow view of func mode gets a setup table of src_data[5] 20 ps short, which the comparison with the flat
# result must name. A view that is already optimistic there names the pin anyway, so the fault must also be named
# at more conditions than the same comparison on the view as written.
TOP_MODEL_FAULT_DIR = $(TOP_MODEL_DIR)/fault
TOP_MODEL_FAULT_LINE = '^ERROR top_model_boundary: compare func slow: src_data\[5\] setup rise at condition'

check-top-model-boundary-fault: $(TOP_MODEL_DIR)/func_slow_model.txt $(TOP_MODEL_DIR)/func_slow_flat.txt
	mkdir -p $(TOP_MODEL_FAULT_DIR)
	tclsh tests/cases/top_view_shift.tcl $(call top_model_view,func,slow) $(TOP_MODEL_FAULT_DIR)/guillemot_func_slow.lib \
	  'src_data[5]' setup_rising rise_constraint -20
	cp $(TOP_MODEL_DIR)/func_slow_flat.txt $(TOP_MODEL_FAULT_DIR)/func_slow_flat.txt
	VIEW=model MODE=func CORNER=slow $(TOP_MODEL_ENV) TOP_MODEL_DIR=$(TOP_MODEL_FAULT_DIR) \
	  TOP_VIEW=$(TOP_MODEL_FAULT_DIR)/guillemot_func_slow.lib $(TOP_MODEL_RUN) > $(TOP_MODEL_FAULT_DIR)/func_slow_model.log 2>&1
	if VIEW=compare MODE=func CORNER=slow TOP_MODEL_DIR=$(TOP_MODEL_FAULT_DIR) TOP_MODEL_BOUND_PS=$(TOP_MODEL_BOUND_PS) \
	  $(STA) -exit scripts/top_model_boundary.tcl > $(TOP_MODEL_FAULT_DIR)/func_slow_compare.log 2>&1; then \
	  echo "top_model_boundary passed a view 20 ps optimistic at src_data[5]"; exit 1; fi
	VIEW=compare MODE=func CORNER=slow TOP_MODEL_DIR=$(TOP_MODEL_DIR) TOP_MODEL_BOUND_PS=$(TOP_MODEL_BOUND_PS) \
	  $(STA) -exit scripts/top_model_boundary.tcl > $(TOP_MODEL_FAULT_DIR)/func_slow_written.log 2>&1 || true
	grep '^top_model_boundary: compare func slow \(PASS\|FAIL\),' $(TOP_MODEL_FAULT_DIR)/func_slow_written.log
	grep -m 3 $(TOP_MODEL_FAULT_LINE) $(TOP_MODEL_FAULT_DIR)/func_slow_compare.log
	shifted=$$(grep -c $(TOP_MODEL_FAULT_LINE) $(TOP_MODEL_FAULT_DIR)/func_slow_compare.log); \
	written=$$(grep -c $(TOP_MODEL_FAULT_LINE) $(TOP_MODEL_FAULT_DIR)/func_slow_written.log); \
	echo "check-top-model-boundary-fault: src_data[5] setup rise named at $$shifted conditions shifted," \
	  "$$written as written"; \
	test $$shifted -gt $$written
