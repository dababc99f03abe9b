# ECO STAGE
# A metal-only change on the head's routed layout. The change's RTL and bench
# edits stand as patches eco/*.patch, applied here to a copy in build/eco/src,
# and its spare-cell edits in eco/patch.txt; with none, the copy equals the
# tree and eco-patch stops. A file of the copy is rewritten only when its
# content changes, so that synthesis of the copy reruns only then. Release
# 1.2 was made so (doc/release.rst, Release 1.2; make release-1.2 rebuilds it).
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_SOURCES = $(ECO_SRC)/rtl/dvm_pkg.sv $(filter-out $(ECO_SRC)/rtl/dvm_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v

.PHONY: eco-src eco-synth

eco-src:
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new $(ECO_SRC)
	cp -r rtl tb tests model $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	find $(ECO_SRC).new -name '*.orig' -delete
	rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

eco-synth: eco-src
	$(MAKE) --no-print-directory $(ECO_BUILD)/synth/synth.stamp

$(ECO_BUILD)/synth/synth.stamp: $(wildcard $(ECO_SRC)/rtl/*.sv) $(SDC) tools/synth.tcl tools/count_cells.tcl
	$(call synthesize,$(ECO_RTL_SOURCES),$(TOP),$(SDC),$(ECO_BUILD)/synth)
	touch $@

# FUNCTIONAL PATCH
# Compare points of the head's routed netlist against the patched RTL's
# netlist, and the edits of eco/patch.txt on spare cells.
ECO_RESULTS := $(CURDIR)/$(BUILD)/results/ihp-sg13g2/$(TOP)/eco
ECO_REPORTS := $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/$(TOP)/eco
TYP_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_DEF := $(ECO_BUILD)/results/6_final.def
ECO_GDS := $(ECO_BUILD)/results/6_final.gds

.PHONY: eco-patch eco-layout

eco-patch: eco-synth layout
	@test -f eco/patch.txt || { echo "eco: no change pending (eco/patch.txt is absent)"; exit 1; }
	mkdir -p $(ECO_BUILD)/patch
	python3 eco/derive_patch.py --base $(RESULTS)/6_final.v --def $(FINAL_DEF) --new $(ECO_NETLIST) \
	  --patch eco/patch.txt --liberty $(TYP_LIBERTY) --tcl $(ECO_BUILD)/patch/edits.tcl \
	  --report $(ECO_BUILD)/patch/patch.rpt > $(ECO_BUILD)/patch/patch.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/patch/patch.log; exit 1; }
	grep -E "^(compare points|before the patch|after the patch|spares used)" $(ECO_BUILD)/patch/patch.rpt

# ECO LAYOUT
# The head's final database is the start. The stage reruns when the
# edits, its script or the start change, then the flow's final report and
# GDS merge run on it as their own variant.
eco-layout: eco-patch
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/results
	sha256sum $(ECO_BUILD)/patch/edits.tcl eco/eco_layout.tcl eco/spare_pool.tcl $(RESULTS)/6_final.odb > $(ECO_BUILD)/layout.inputs.new
	@if ! cmp -s $(ECO_BUILD)/layout.inputs.new $(ECO_BUILD)/layout.inputs || [ ! -f $(ECO_RESULTS)/6_final.gds ]; then \
	  rm -f $(ECO_RESULTS)/*; \
	  cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb; \
	  cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc; \
	  $(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/eco/eco_layout.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_EDITS=$(CURDIR)/$(ECO_BUILD)/patch/edits.tcl || exit 1; \
	  test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "eco: no database written"; exit 1; }; \
	  cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	  cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_final.sdc; \
	  $(FLOW) FLOW_VARIANT=eco do-6_report do-gds || exit 1; \
	  mv $(ECO_BUILD)/layout.inputs.new $(ECO_BUILD)/layout.inputs; \
	fi
	rm -f $(ECO_BUILD)/layout.inputs.new
	cp $(ECO_RESULTS)/6_final.def $(ECO_DEF)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_GDS)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_DEF) LAYOUT_IMAGE=$(ECO_BUILD)/$(TOP)_eco.png \
	  openroad -no_init -exit flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_DEF) LAYOUT_IMAGE=$(ECO_BUILD)/$(TOP)_eco_detail.png \
	  ECO_NETS="$$(sed -n 's/^lappend eco_nets {\(.*\)}$$/\1/p' $(ECO_BUILD)/patch/edits.tcl)" \
	  ECO_CELLS="$$(awk '/^used:/ {print $$2}' $(ECO_REPORTS)/eco_spares.rpt)" \
	  openroad -gui -no_init -exit eco/eco_image.tcl
