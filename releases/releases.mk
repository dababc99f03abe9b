# EARLIER RELEASES
# Each release is rebuilt from its own commit: git archive extracts it under
# build/releases, its own Makefile rebuilds the layout there at the thread
# count it was made with, and the DEF's SHA-256 is compared with the figure
# committed here. Release 1.1 is the full layout of its commit; release 1.2 is
# the ECO layout on it (make eco-layout of its commit).
RELEASES_BUILD := build/releases
RELEASE_1_1_COMMIT := c6325a7d552f3ded6ca69a2ec44631d9736d6390
RELEASE_1_2_COMMIT := b5b1ea358551747205c1bb4a352d780e8c36a462

.PHONY: release-1.1 release-1.2

# $(call rebuild_release,name,commit,make target)
define rebuild_release
	rm -rf $(RELEASES_BUILD)/$(1) && mkdir -p $(RELEASES_BUILD)/$(1)
	git archive $(2) | tar -x -C $(RELEASES_BUILD)/$(1)
	$(MAKE) -C $(RELEASES_BUILD)/$(1) --no-print-directory $(3) NUM_CORES=4 > $(RELEASES_BUILD)/$(1).log 2>&1 \
	  || { tail -30 $(RELEASES_BUILD)/$(1).log; exit 1; }
	cd $(RELEASES_BUILD)/$(1) && sha256sum -c $(CURDIR)/releases/release_$(subst .,_,$(1)).def.sha256
endef

release-1.1:
	$(call rebuild_release,1.1,$(RELEASE_1_1_COMMIT),layout)

release-1.2:
	$(call rebuild_release,1.2,$(RELEASE_1_2_COMMIT),eco-layout)
