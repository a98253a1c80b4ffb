# SCAN SHIFT
# A run passes when the trace puts every scan flop on exactly one chain of one
# clock and the bench's last line is SCAN SHIFT PASS.

# Prerequisites name each target's own NETLIST, which needs a second expansion.
.SECONDEXPANSION:
.PHONY: scan-shift-slice scan-shift-top scan-shift-top-rev

POPPY       ?= poppy
SIM_THREADS ?= 4
SCAN_DIR    ?= build/scan
SCAN_CELLS   = $(PLATFORM_DIR)/verilog/stdcell
SCAN_MODELS  = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
	$(SCAN_CELLS)/asap7sc7p5t_$(group).v) $(SCAN_CELLS)/empty.v tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v
SCAN_BENCH   = tb/scan/rae_scan_shifter.sv scripts/scan_shift_chains.py

# $(call SCAN_SHIFT,level,clocks,netlists,folder)
define SCAN_SHIFT
	rm -rf $(SCAN_DIR)/$(4) && mkdir -p $(SCAN_DIR)/$(4)
	python3 scripts/scan_shift_chains.py --top $(1) $(foreach clock,$(2),--clock $(clock)) \
		--table $(SCAN_DIR)/$(4)/chains.hex --report $(SCAN_DIR)/$(4)/chains.rpt --sim-netlist $(SCAN_DIR)/$(4)/netlist.v $(3)
	$(POPPY) sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top $(1)_scan_tb $(SCAN_DIR)/$(4)/netlist.v $(SCAN_MODELS) \
		tb/scan/rae_scan_shifter.sv tb/scan/$(1)_scan_tb.sv +chains=$(SCAN_DIR)/$(4)/chains.hex > $(SCAN_DIR)/$(4)/shift.log 2>&1; \
		status=$$?; grep -E '^(ERROR|FIGURE|SCAN SHIFT)' $(SCAN_DIR)/$(4)/shift.log | head -20; \
		test $$status -eq 0 && tail -1 $(SCAN_DIR)/$(4)/shift.log | grep -q '^SCAN SHIFT PASS' && ! grep -q '^ERROR' $(SCAN_DIR)/$(4)/shift.log
endef

scan-shift-slice: NETLIST ?= build/rae_slice/final.v
scan-shift-slice: $$(NETLIST) tb/scan/rae_slice_scan_tb.sv $(SCAN_BENCH)
	$(call SCAN_SHIFT,rae_slice,core_clk,$(NETLIST),rae_slice)

scan-shift-top: NETLIST ?= build/rae_top/layout/final.v
scan-shift-top: SLICE_NETLIST ?= build/rae_slice/final.v
scan-shift-top: $$(NETLIST) $$(SLICE_NETLIST) tb/scan/rae_top_scan_tb.sv $(SCAN_BENCH)
	$(call SCAN_SHIFT,rae_top,core_clk fabric_clk,$(NETLIST) $(SLICE_NETLIST),rae_top)

# The revised outline's chains are stitched again after its own placement.
scan-shift-top-rev: NETLIST ?= build/rae_top_rev/layout/final.v
scan-shift-top-rev: SLICE_NETLIST ?= build/rae_slice/final.v
scan-shift-top-rev: $$(NETLIST) $$(SLICE_NETLIST) tb/scan/rae_top_scan_tb.sv $(SCAN_BENCH)
	$(call SCAN_SHIFT,rae_top,core_clk fabric_clk,$(NETLIST) $(SLICE_NETLIST),rae_top_rev)

# PLACED NETLISTS
# A netlist written from a placed database stands in for the routed one
# until the level routes.
%/placed.v: %/placed.odb scripts/scan_shift_netlist.tcl
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(LAYPNR) scripts/scan_shift_netlist.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)
