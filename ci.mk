# CONTINUOUS INTEGRATION
SIGNOFF ?= signoff
CI_DIR = $(BUILD_DIR)/ci

.PHONY: ci ci-function ci-slice-function ci-eco-function ci-r14-function ci-spare-configs ci-early ci-checks

ci: ci-function ci-slice-function ci-eco-function ci-r14-function ci-spare-configs ci-flow ci-checks ci-early

ci-function:
	$(SIGNOFF) run signoff/guillemot.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/guillemot

ci-slice-function:
	$(SIGNOFF) run signoff/guillemot_slice.toml --only lock,design,bench -j 4 --out $(CI_DIR)/guillemot_slice

# Release 1.1 is judged on the patched copy of the sources.
ci-eco-function: eco-source
	$(SIGNOFF) run signoff/guillemot_eco.toml --only lock,design,bench -j 4 --out $(CI_DIR)/guillemot_eco

# Release 1.4 is judged on its own copy, which holds release 1.1's patch and then its own.
ci-r14-function: r14-source
	$(SIGNOFF) run signoff/guillemot_release_1_4.toml --only lock,design,bench -j 4 --out $(CI_DIR)/guillemot_release_1_4

# The configurations of releases 1.3 and 1.4's slice, read against the locked limits and the sources they name
ci-spare-configs: eco-source
	$(SIGNOFF) run signoff/guillemot_slice_release_1_3.toml --only lock,design -j 4 --out $(CI_DIR)/guillemot_slice_release_1_3
	$(SIGNOFF) run signoff/guillemot_release_1_3.toml --only lock,design -j 4 --out $(CI_DIR)/guillemot_release_1_3
	$(SIGNOFF) run signoff/guillemot_slice_release_1_4.toml --only lock,design -j 4 --out $(CI_DIR)/guillemot_slice_release_1_4

ci-checks: ci-flow
	$(MAKE) check-floorplan LEVEL=slice

# The top is not placed in CI, so its constraints are judged on the synthesized netlist without slice views.
ci-early: ci-flow top-synth
	$(SIGNOFF) run signoff/guillemot_slice.toml --early $(BUILD_DIR)/slice/global_place.odb -j 4 --out $(CI_DIR)/guillemot_slice.early
	$(SIGNOFF) run signoff/guillemot.toml --early $(BUILD_DIR)/top/synth.v -D slice_views=$(CI_DIR)/no_views -j 4 --out $(CI_DIR)/guillemot.early

# SIGN-OFF
.PHONY: signoff images

# Release 1.4, the newest, is built with what it rests on and signed off at both levels, with its own checks and
# both boundary checks, in streams side by side (scripts/signoff_1_4.sh); RELEASE=1.3 does the same for release
# 1.3 (scripts/signoff_1_3.sh). RELEASE=1.0, 1.1 or 1.2 runs every
# level of those three releases and every check of theirs (scripts/signoff.sh): release 1.1's ECO starts from
# release 1.0's routed top, and release 1.2 characterizes the released slice behind the nets of release 1.1's
# top, and that top through the slice's views. Either fails at the end if any step failed; the steps' logs and
# times are in $(BUILD_DIR)/signoff_run.
SIGNOFF_SCRIPT = $(if $(filter 1.0 1.1 1.2,$(RELEASE)),scripts/signoff.sh,$(if $(filter 1.3,$(RELEASE)),scripts/signoff_1_3.sh,scripts/signoff_1_4.sh))
signoff:
	MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" BUILD_DIR=$(BUILD_DIR) ECO=$(ECO) ECO_RTL=$(ECO_SOURCE)/rtl $(SIGNOFF_SCRIPT)

# Layout pictures for runs/: placement scaled down from the flow's own pictures, final layouts drawn from the GDS
images: slice-image top-image slice-picture top-picture
	mkdir -p runs/images
	convert $(BUILD_DIR)/slice/place.png -resize 600x600 -colors 64 runs/images/slice_place.png
	cp $(BUILD_DIR)/slice/picture.png runs/images/slice_final.png
	convert $(BUILD_DIR)/top/place.png -resize 900x450 -colors 64 runs/images/top_place.png
	cp $(BUILD_DIR)/top/picture.png runs/images/top_final.png
