# CONTINUOUS INTEGRATION
SIGNOFF ?= signoff
CI_DIR = $(BUILD_DIR)/ci

.PHONY: ci ci-function ci-slice-function ci-eco-function ci-early ci-checks

ci: ci-function ci-slice-function ci-eco-function ci-flow ci-checks ci-early

ci-function:
	$(SIGNOFF) run signoff/guillemot.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/guillemot

ci-slice-function:
	$(SIGNOFF) run signoff/guillemot_slice.toml --only lock,design,bench -j 4 --out $(CI_DIR)/guillemot_slice

# Release 1.1 is judged on the patched copy of the sources.
ci-eco-function: eco-source
	$(SIGNOFF) run signoff/guillemot_eco.toml --only lock,design,bench -j 4 --out $(CI_DIR)/guillemot_eco

ci-checks: ci-flow
	$(MAKE) check-floorplan LEVEL=slice

# The top is not placed in CI, so its constraints are judged on the synthesized netlist without slice views.
ci-early: ci-flow top-synth
	$(SIGNOFF) run signoff/guillemot_slice.toml --early $(BUILD_DIR)/slice/global_place.odb -j 4 --out $(CI_DIR)/guillemot_slice.early
	$(SIGNOFF) run signoff/guillemot.toml --early $(BUILD_DIR)/top/synth.v -D slice_views=$(CI_DIR)/no_views -j 4 --out $(CI_DIR)/guillemot.early

# SIGN-OFF
.PHONY: signoff images

# Every level of the three releases and every check runs, in three streams side by side (scripts/signoff.sh),
# and the target fails at the end if any step failed. Release 1.1's ECO starts from release 1.0's routed top, and
# release 1.2 characterizes the released slice behind the nets of release 1.1's top, and that top through the
# slice's views. The steps' logs and times are in $(BUILD_DIR)/signoff_run.
signoff:
	MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" BUILD_DIR=$(BUILD_DIR) ECO=$(ECO) ECO_RTL=$(ECO_SOURCE)/rtl scripts/signoff.sh

# Layout pictures for runs/: placement scaled down from the flow's own pictures, final layouts drawn from the GDS
images: slice-image top-image slice-picture top-picture
	mkdir -p runs/images
	convert $(BUILD_DIR)/slice/place.png -resize 600x600 -colors 64 runs/images/slice_place.png
	cp $(BUILD_DIR)/slice/picture.png runs/images/slice_final.png
	convert $(BUILD_DIR)/top/place.png -resize 900x450 -colors 64 runs/images/top_place.png
	cp $(BUILD_DIR)/top/picture.png runs/images/top_final.png
