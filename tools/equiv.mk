# Equivalence of the last layout netlist with the RTL, by the equivalence
# checker. It refuses inputs behind a link or in its working folder, so it
# runs in the real folder of $(1) with its inputs one folder below.
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_BAD_PORT := hrdata[1]

comma := ,
space := $(subst ,, )

# $(call prove_equivalence,folder,layout db,stages folder,sources)
define prove_equivalence
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net $(1)/bad/net
	LAYOUT_DB=$(2) LAYOUT_NETLIST=$(abspath $(1))/net/layout.v $(LAYOUT_TOOL) -no_init -threads 4 -exit tools/write_netlist.tcl \
	  > $(1)/write_netlist.log 2>&1 || { tail $(1)/write_netlist.log; exit 1; }
	python3 tools/drop_scan_outputs.py $(1)/net/layout.v $(1)/net/netlist.v
	cp -r $(3) $(1)/net/stages
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(4) > $(1)/ref.log 2>&1 || { tail $(1)/ref.log; exit 1; }

	# The job takes an x of the RTL as a don't-care, as synthesis did. The
	# reads past the end of holding and slots need it. A new x in the RTL
	# fails here until it is listed in tools/equiv_x_sites.txt.
	{ grep -E '^(x|z|undriven|full_case|parallel_case) ' $(1)/ref/findings.txt; \
	  sed -nE 's|^warning [^ ]*/([^/ ]+):[0-9]+: (.*can pass the end of \[[^]]*\]).*|warning \1: \2|p' $(1)/ref/findings.txt; \
	  echo "x bits in the reference: $$(grep -oE "'[bh][0-9a-fA-FxXzZ_]+" $(1)/ref/ref.v | tr -cd xXzZ | wc -c)"; } \
	  | LC_ALL=C sort > $(1)/x_sites.txt
	diff tools/equiv_x_sites.txt $(1)/x_sites.txt || { echo "equivalence: x sites differ from tools/equiv_x_sites.txt"; exit 1; }

	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" tools/equiv_job.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -4 eqcheck.out; test $$status -eq 0

	# The same job on a copy with one gate changed before a port must end in
	# a difference (exit 1), with its trace in difference.vcd.
	python3 tools/change_one_gate.py $(1)/net/netlist.v $(1)/bad/net/netlist.v '$(EQUIV_BAD_PORT)'
	cp -r $(1)/ref $(1)/job.yaml $(1)/bad/ && cp -r $(1)/net/stages $(1)/bad/net/
	cd $$(realpath $(1)/bad) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E "Found difference|suspect|Verdict" eqcheck.out; test $$status -eq 1 || { echo "equivalence: the changed gate was not refuted"; exit 1; }
endef
