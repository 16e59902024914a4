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
