# CONTINUOUS INTEGRATION
SIGNOFF ?= signoff
CI_DIR = $(BUILD_DIR)/ci

.PHONY: ci ci-function ci-slice-function ci-early ci-checks

ci: ci-function ci-slice-function ci-flow ci-checks ci-early

ci-function:
	$(SIGNOFF) run signoff/guillemot.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/guillemot

ci-slice-function:
	$(SIGNOFF) run signoff/guillemot_slice.toml --only lock,design,bench -j 4 --out $(CI_DIR)/guillemot_slice

ci-checks: ci-flow
	$(MAKE) check-floorplan LEVEL=slice

# The top is not placed in CI, so its constraints are judged on the synthesized netlist without slice views.
ci-early: ci-flow top-synth
	$(SIGNOFF) run signoff/guillemot_slice.toml --early $(BUILD_DIR)/slice/global_place.odb -j 4 --out $(CI_DIR)/guillemot_slice.early
	$(SIGNOFF) run signoff/guillemot.toml --early $(BUILD_DIR)/top/synth.v -D slice_views=$(CI_DIR)/no_views -j 4 --out $(CI_DIR)/guillemot.early

# SIGN-OFF
.PHONY: signoff images

# Every level and every check runs, and the target fails at the end if any of them failed.
signoff: layout
	status=0; \
	$(SIGNOFF) run signoff/guillemot_slice.toml -j 8 || status=1; \
	$(SIGNOFF) run signoff/guillemot.toml -j 8 || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# Layout pictures for runs/, scaled down from the flow's own pictures
images: slice-image top-image
	mkdir -p runs/images
	convert $(BUILD_DIR)/slice/place.png -resize 600x600 -colors 64 runs/images/slice_place.png
	convert $(BUILD_DIR)/slice/final.png -resize 600x600 -colors 64 runs/images/slice_final.png
	convert $(BUILD_DIR)/top/place.png -resize 900x450 -colors 64 runs/images/top_place.png
	convert $(BUILD_DIR)/top/final.png -resize 900x450 -colors 64 runs/images/top_final.png
