# EQUIVALENCE
# The reference is written by gatesyn ref from the RTL as it stands rather
# than taken from the synthesis run, so that a netlist older than its RTL
# fails. eqcheck refuses a path through a symbolic link, and build/ is one, so
# each job runs in its real folder with every input copied one folder below.

# Prerequisites name each target's own NETLIST, which needs a second expansion.
.SECONDEXPANSION:
.PHONY: eq-slice eq-top eq-slice-layout eq-top-layout eq-top-rev-layout

EQCHECK  ?= eqcheck
EQ_DIR   ?= build/eq
EQ_RTL    = rtl/rae_pkg.sv rtl/rae_top_pkg.sv $(filter-out rtl/rae_pkg.sv rtl/rae_top_pkg.sv,$(wildcard rtl/*.sv))
EQ_LIBS   = $(foreach group,SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz \
	SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz,\
	--lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)) \
	--lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib --lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# A layout netlist is proved in functional mode. Its scan outputs come off
# the reference and off a copy of the netlist, since the RTL ties them to 0
# while the layout drives them from the chains.
EQ_LAYOUT_REF = --remove-port scan_out
EQ_LAYOUT_JOB = constants: {scan_en: 0, scan_mode: 0}

# $(call EQ_PROVE,level,job,netlist,stages,ref options,job line)
define EQ_PROVE
	rm -rf $(EQ_DIR)/$(2) && mkdir -p $(EQ_DIR)/$(2)/in
	$(GATESYN) ref --top $(1) $(EQ_LIBS) $(if $(filter rae_top,$(1)),--lib $(SLICE_LIB)) $(5) \
		--findings $(EQ_DIR)/$(2)/findings.txt -o $(EQ_DIR)/$(2)/in/$(1).ref.v $(EQ_RTL) > $(EQ_DIR)/$(2)/ref.log 2>&1 \
		|| (tail -5 $(EQ_DIR)/$(2)/ref.log; exit 1)
	$(if $(5),python3 tools/eqcheck/remove_port.py --top $(1) --port scan_out $(3) $(EQ_DIR)/$(2)/in/$(1).v,cp $(3) $(EQ_DIR)/$(2)/in/$(1).v)
	cp -r $(4) $(EQ_DIR)/$(2)/in/stages
	$(if $(filter rae_top,$(1)),cp $(SLICE_LIB) $(EQ_DIR)/$(2)/in/rae_slice.lib)
	sed 's|$$PLATFORM_DIR|$(PLATFORM_DIR)|g' tools/eqcheck/$(1).yaml > $(EQ_DIR)/$(2)/job.yaml
	$(if $(6),echo '$(6)' >> $(EQ_DIR)/$(2)/job.yaml)
	cd $$(realpath $(EQ_DIR)/$(2)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h 'Verdict:' eqcheck.out || tail -5 eqcheck.out; exit $$status
endef

# SYNTHESIZED NETLISTS
eq-slice: NETLIST ?= build/rae_slice/synth/rae_slice.v
eq-slice: STAGES ?= build/rae_slice/synth/stages
eq-slice: $$(NETLIST) tools/eqcheck/rae_slice.yaml
	$(call EQ_PROVE,rae_slice,rae_slice_synth,$(NETLIST),$(STAGES))

eq-top: NETLIST ?= build/rae_top/synth/rae_top.v
eq-top: STAGES ?= build/rae_top/synth/stages
eq-top: $$(NETLIST) $(SLICE_LIB) tools/eqcheck/rae_top.yaml
	$(call EQ_PROVE,rae_top,rae_top_synth,$(NETLIST),$(STAGES))

# LAYOUT NETLISTS
# The synthesis stages still guide these jobs. Until the routed netlists
# exist, NETLIST can name one written from a placed database, such as
# build/rae_slice/placed.v.
eq-slice-layout: NETLIST ?= build/rae_slice/final.v
eq-slice-layout: STAGES ?= build/rae_slice/synth/stages
eq-slice-layout: $$(NETLIST) tools/eqcheck/rae_slice.yaml tools/eqcheck/remove_port.py
	$(call EQ_PROVE,rae_slice,rae_slice_layout,$(NETLIST),$(STAGES),$(EQ_LAYOUT_REF),$(EQ_LAYOUT_JOB))

eq-top-layout: NETLIST ?= build/rae_top/layout/final.v
eq-top-layout: STAGES ?= build/rae_top/synth/stages
eq-top-layout: $$(NETLIST) $(SLICE_LIB) tools/eqcheck/rae_top.yaml tools/eqcheck/remove_port.py
	$(call EQ_PROVE,rae_top,rae_top_layout,$(NETLIST),$(STAGES),$(EQ_LAYOUT_REF),$(EQ_LAYOUT_JOB))

# The revised outline is a layout of its own, with its own repairs and chains.
eq-top-rev-layout: NETLIST ?= build/rae_top_rev/layout/final.v
eq-top-rev-layout: STAGES ?= build/rae_top/synth/stages
eq-top-rev-layout: $$(NETLIST) $(SLICE_LIB) tools/eqcheck/rae_top.yaml tools/eqcheck/remove_port.py
	$(call EQ_PROVE,rae_top,rae_top_rev_layout,$(NETLIST),$(STAGES),$(EQ_LAYOUT_REF),$(EQ_LAYOUT_JOB))
