# Equivalence of the last layout netlist with the RTL, by the equivalence
# checker. It refuses inputs behind a link or in its working folder, so it
# runs in the real folder of $(1) with its inputs one folder below.
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

comma := ,
space := $(subst ,, )

# $(call prove_equivalence,folder,layout db,stages folder,sources)
define prove_equivalence
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
	LAYOUT_DB=$(2) LAYOUT_NETLIST=$(abspath $(1))/net/layout.v $(LAYOUT_TOOL) -no_init -threads 4 -exit tools/write_netlist.tcl \
	  > $(1)/write_netlist.log 2>&1 || { tail $(1)/write_netlist.log; exit 1; }
	python3 tools/drop_scan_outputs.py $(1)/net/layout.v $(1)/net/netlist.v
	cp -r $(3) $(1)/net/stages
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(4) > $(1)/ref.log 2>&1 || { tail $(1)/ref.log; exit 1; }
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" tools/equiv_job.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -4 eqcheck.out; test $$status -eq 0
endef
