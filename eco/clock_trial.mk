# CLOCK ECO TRIAL
# The fourth attempt at the skew inside a slice: a clock-only ECO on release 1.0's routed slice, in two trials. In
# one the window rows' clock gates move to the register tree's first branching net (flow/slice_gate_feed.tcl); in
# the other clock buffers and gates take other drive strengths, judged at SS and FF together (flow/slice_balance.tcl).
# The nets whose pins moved are routed again with every other wire held. Neither met the plan's 30 ps with the port
# registers kept, so the attempt made no release (runs/, Slice clock balance); these targets rebuild both trials.
# rtl/ and tb/ are not touched.
CLOCK_ECO = $(BUILD_DIR)/clock_eco
CLOCK_ECO_SLICE = $(CLOCK_ECO)/slice
CLOCK_ECO_RUN = BUILD_DIR=$(CLOCK_ECO) LEVEL=slice $(OPENROAD_RUN)
CLOCK_ECO_THREADS ?= 4
CLOCK_ECO_BALANCE_THREADS ?= 8
CLOCK_ECO_ROUTE_ITERATIONS ?= 4
# The routes run at the thread counts of trials 20c and 20f.
REGATE_ROUTE_THREADS ?= 8
CLOCK_ECO_ROUTE_THREADS ?= 12
CLOCK_ECO_ROUTE_DEPS = $(SLICE_DEPS) $(call stamps,flow/eco_common.tcl flow/eco_route.tcl flow/eco_held_route.tcl \
	flow/eco_wires.tcl)

.PHONY: clock-eco-regate clock-eco-balance clock-eco-route clock-eco-layout

clock-eco-regate: $(CLOCK_ECO_SLICE)/regate_routed.odb
clock-eco-balance: $(CLOCK_ECO_SLICE)/reports/balance_changes.txt
clock-eco-route: $(CLOCK_ECO_SLICE)/clock_eco_routed.odb
clock-eco-layout: clock-eco-regate clock-eco-route

# The released slice's final database and parasitics are the start.
$(CLOCK_ECO_SLICE)/start.odb: $(SLICE)/final.odb
	mkdir -p $(CLOCK_ECO_SLICE)/reports
	cp $(SLICE)/final.odb $@
	cp $(SLICE)/final.spef $(CLOCK_ECO_SLICE)/start.spef

# The released slice's port register arrivals and slack, which every later pass is held to.
$(CLOCK_ECO_SLICE)/reports/balance_reference.txt: $(CLOCK_ECO_SLICE)/start.odb $(SLICE_DEPS) \
	$(call stamps,flow/slice_balance.tcl)
	rm -f $@
	BUILD_DIR=$(CLOCK_ECO) LEVEL=slice BALANCE_STEPS=0 $(OPENROAD) -exit -no_init -threads $(CLOCK_ECO_THREADS) \
		-log $(CLOCK_ECO_SLICE)/reference.log flow/slice_balance.tcl

# Trial 20c: the window rows' clock gates move to the register tree's first branching net
# (flow/slice_gate_feed.tcl), and the two trunks are routed with every other wire held.
$(CLOCK_ECO_SLICE)/regate.odb: $(CLOCK_ECO_SLICE)/start.odb $(SLICE_DEPS) $(call stamps,flow/slice_gate_feed.tcl)
	$(CLOCK_ECO_RUN) -log $(CLOCK_ECO_SLICE)/regate.log flow/slice_gate_feed.tcl

$(CLOCK_ECO_SLICE)/regate_routed.odb: $(CLOCK_ECO_SLICE)/regate.odb $(SLICE)/final.gds $(CLOCK_ECO_ROUTE_DEPS)
	ECO_STAGE=regate ECO_START_DEF=$(SLICE)/final.def ECO_EARLIER_STAGES= ECO_CELL_REPORTS=regate_cells.txt \
		ECO_ROUTE_ITERATIONS=$(CLOCK_ECO_ROUTE_ITERATIONS) THREADS=$(REGATE_ROUTE_THREADS) BUILD_DIR=$(CLOCK_ECO) \
		LEVEL=slice $(OPENROAD) -exit -no_init -threads $(REGATE_ROUTE_THREADS) -log $(CLOCK_ECO_SLICE)/regate_route.log \
		flow/eco_route.tcl

# Trials 20e and 20f: the balance on the released wires, at SS and FF together, in one session of pinned threads;
# the buffers that it resizes are legalized and their nets routed with every other wire held.
$(CLOCK_ECO_SLICE)/reports/balance_changes.txt: $(CLOCK_ECO_SLICE)/reports/balance_reference.txt $(SLICE_DEPS) \
	$(call stamps,flow/slice_balance.tcl)
	BUILD_DIR=$(CLOCK_ECO) LEVEL=slice $(OPENROAD) -exit -no_init -threads $(CLOCK_ECO_BALANCE_THREADS) \
		-log $(CLOCK_ECO_SLICE)/balance.log flow/slice_balance.tcl

$(CLOCK_ECO_SLICE)/clock_eco.odb: $(CLOCK_ECO_SLICE)/reports/balance_changes.txt $(SLICE_DEPS) \
	$(call stamps,flow/slice_clock_eco.tcl)
	CLOCK_ECO_FROM=start CLOCK_ECO_CHANGES=balance_changes.txt CLOCK_ECO_TO=clock_eco \
		CLOCK_ECO_REPORT=clock_eco_cells.txt $(CLOCK_ECO_RUN) -log $(CLOCK_ECO_SLICE)/clock_eco.log flow/slice_clock_eco.tcl

$(CLOCK_ECO_SLICE)/clock_eco_routed.odb: $(CLOCK_ECO_SLICE)/clock_eco.odb $(SLICE)/final.gds $(CLOCK_ECO_ROUTE_DEPS)
	ECO_STAGE=clock_eco ECO_START_DEF=$(SLICE)/final.def ECO_EARLIER_STAGES= ECO_CELL_REPORTS=clock_eco_cells.txt \
		ECO_ROUTE_ITERATIONS=$(CLOCK_ECO_ROUTE_ITERATIONS) THREADS=$(CLOCK_ECO_ROUTE_THREADS) BUILD_DIR=$(CLOCK_ECO) \
		LEVEL=slice $(OPENROAD) -exit -no_init -threads $(CLOCK_ECO_ROUTE_THREADS) -log $(CLOCK_ECO_SLICE)/clock_eco_route.log \
		flow/eco_route.tcl

# SKEW INSIDE THE SLICE
# The slice alone, one session a mode and corner, read from a written database and its extracted parasitics:
# release 1.0's slice gives the port registers' clock arrivals, and the database named by SKEW_STAGE (the trial's
# routed result by default) must meet 30 ps and keep them within 2 ps.
CLOCK_ECO_SKEW = $(CLOCK_ECO)/checks/slice_skew
SKEW_STAGE ?= clock_eco_routed
SKEW_ODB = $(CLOCK_ECO_SLICE)/$(SKEW_STAGE).odb
SKEW_SPEF = $(CLOCK_ECO_SLICE)/$(SKEW_STAGE).spef
SKEW_RUN = $(CHECK_OPENROAD) scripts/slice_skew.tcl

.PHONY: check-slice-skew-reference check-slice-skew check-slice-skew-fault

check-slice-skew-reference:
	mkdir -p $(CLOCK_ECO_SKEW)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    name=$${mode}_$${corner}; \
	    MODE=$$mode CORNER=$$corner SLICE_ODB=$(SLICE)/final.odb SLICE_SPEF=$(SLICE)/final.spef \
	      PORT_LIST=$(CLOCK_ECO_SKEW)/release_1_0_$$name.ports $(SKEW_RUN) > $(CLOCK_ECO_SKEW)/release_1_0_$$name.log 2>&1; \
	    grep -e '^PASS' -e '^FAIL' $(CLOCK_ECO_SKEW)/release_1_0_$$name.log || status=1; \
	    test -s $(CLOCK_ECO_SKEW)/release_1_0_$$name.ports || status=1; \
	  done; \
	done; \
	exit $$status

check-slice-skew: check-slice-skew-reference
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    name=$${mode}_$${corner}; \
	    MODE=$$mode CORNER=$$corner SLICE_ODB=$(SKEW_ODB) SLICE_SPEF=$(SKEW_SPEF) \
	      PORT_REFERENCE=$(CLOCK_ECO_SKEW)/release_1_0_$$name.ports $(SKEW_RUN) \
	      > $(CLOCK_ECO_SKEW)/$(SKEW_STAGE)_$$name.log 2>&1 || status=1; \
	    grep -e '^PASS' -e '^FAIL' -e '^slice_skew: ' -e '^Error' $(CLOCK_ECO_SKEW)/$(SKEW_STAGE)_$$name.log || status=1; \
	  done; \
	done; \
	exit $$status

# A 1 ps limit, and a reference with one port register moved by 5 ps, must each fail on release 1.0's slice.
check-slice-skew-fault: check-slice-skew-reference
	mkdir -p $(CLOCK_ECO_SKEW)/fault
	if MODE=func CORNER=slow SLICE_ODB=$(SLICE)/final.odb SLICE_SPEF=$(SLICE)/final.spef SLICE_SKEW_LIMIT=1 \
	  $(SKEW_RUN) > $(CLOCK_ECO_SKEW)/fault/limit.log 2>&1; then echo "slice_skew passed a 1 ps limit"; exit 1; fi
	grep '^FAIL func   slow   skew clk_pix' $(CLOCK_ECO_SKEW)/fault/limit.log
	awk 'NR == 1 {$$2 += 5} {print}' $(CLOCK_ECO_SKEW)/release_1_0_func_slow.ports > $(CLOCK_ECO_SKEW)/fault/moved.ports
	if MODE=func CORNER=slow SLICE_ODB=$(SLICE)/final.odb SLICE_SPEF=$(SLICE)/final.spef SLICE_SKEW_LIMIT=40 \
	  PORT_REFERENCE=$(CLOCK_ECO_SKEW)/fault/moved.ports $(SKEW_RUN) > $(CLOCK_ECO_SKEW)/fault/port.log 2>&1; then \
	  echo "slice_skew passed a port register moved by 5 ps"; exit 1; fi
	grep '^FAIL func   slow   port registers' $(CLOCK_ECO_SKEW)/fault/port.log
