# ANALYSIS TOOLS
ANALYSIS_DIR      ?= build/ana_work
ANALYSIS_THREADS  ?= 4
ANALYSIS_PLATFORM ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
ANALYSIS_OPENROAD ?= openroad -no_splash -threads $(ANALYSIS_THREADS) -exit
ANALYSIS_LEFS      = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
	asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeregfile_128x64,--lef $(ANALYSIS_PLATFORM)/lef/$(lef).lef)

# FINAL LAYOUTS
# The kit has one set of extraction rules, so a level that writes one SPEF
# serves both corners with it.
SLICE_FINAL_DEF   ?= build/rae_slice/final.def
SLICE_FINAL_V     ?= build/rae_slice/final.v
SLICE_SPEF_slow   ?= $(firstword $(wildcard build/rae_slice/final_slow.spef) build/rae_slice/final.spef)
SLICE_SPEF_fast   ?= $(firstword $(wildcard build/rae_slice/final_fast.spef) build/rae_slice/final.spef)
SLICE_VIEW_LEF    ?= build/rae_slice/views/rae_slice.lef
SLICE_VIEW_LIB    ?= build/rae_slice/views/rae_slice_typical.lib
TOP_LAYOUT        ?= $(or $(TOP_DIR),build/rae_top/layout)
TOP_FINAL_DEF     ?= $(TOP_LAYOUT)/final.def
TOP_FINAL_V       ?= $(TOP_LAYOUT)/final.v
TOP_SPEF_slow     ?= $(firstword $(wildcard $(TOP_LAYOUT)/final_slow.spef) $(TOP_LAYOUT)/final.spef)
TOP_SPEF_fast     ?= $(firstword $(wildcard $(TOP_LAYOUT)/final_fast.spef) $(TOP_LAYOUT)/final.spef)
TOP_POWER_SOURCES ?= $(TOP_LAYOUT)/power_sources.toml
SDC_func          ?= constraints/rae_top.sdc
SDC_shift         ?= constraints/rae_top_shift.sdc

.PHONY: flat-timing clock-report ir-drop metrics metrics-rev estimated-views
CHANNEL_LIMIT ?= 14

# FLAT TIMING
# The sessions of each mode and corner are made by the rule in
# tools/analysis.mk. Functional sessions also measure the clocks.
FLAT_DIR      = $(ANALYSIS_DIR)/flat
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt)
	python3 scripts/timing_summary.py --dir $(FLAT_DIR) --summary $(FLAT_DIR)/summary.txt

clock-report: $(FLAT_DIR)/func_slow/summary.txt $(FLAT_DIR)/func_fast/summary.txt
	cat $(FLAT_DIR)/func_slow/clocks.rpt $(FLAT_DIR)/func_fast/clocks.rpt
	python3 scripts/timing_summary.py --clocks --dir $(FLAT_DIR) --summary $(FLAT_DIR)/clocks.txt

# A net or pin of the parasitics that the design lacks is only a warning to
# the timer, and leaves that net without its wires, so it fails the step.
SPEF_MATCHES = if grep -m 5 -E "STA-(16[45][0-9]|9785)" $(1); then echo "$(1): the parasitics do not match the design"; rm -f $@; exit 1; fi

# STATIC IR DROP
# The slice is analysed first, and its total power is drawn by each of the
# six slice instances at the top, which is fed at the bumps' feed points.
IR_DIR = $(ANALYSIS_DIR)/ir

$(IR_DIR)/slice/summary.txt: $(SLICE_FINAL_DEF) $(SLICE_SPEF_slow) scripts/ir_drop.tcl constraints/rae_slice.sdc
	rm -f $@
	mkdir -p $(@D)
	PLATFORM_DIR=$(ANALYSIS_PLATFORM) LEVEL=slice DEF=$(SLICE_FINAL_DEF) SPEF=$(SLICE_SPEF_slow) SDC=constraints/rae_slice.sdc \
		OUT_DIR=$(@D) $(ANALYSIS_OPENROAD) -metrics $(@D)/metrics.json scripts/ir_drop.tcl > $(IR_DIR)/slice.log 2>&1 \
		|| (tail -5 $(IR_DIR)/slice.log; rm -f $@; exit 1)
	$(call SPEF_MATCHES,$(IR_DIR)/slice.log)

$(IR_DIR)/top/feed_points.txt: $(TOP_POWER_SOURCES) scripts/ir_sum.py
	mkdir -p $(@D)
	python3 scripts/ir_sum.py points --sources $(TOP_POWER_SOURCES) --out $@

$(IR_DIR)/top/summary.txt: $(TOP_FINAL_DEF) $(TOP_SPEF_slow) $(IR_DIR)/slice/summary.txt $(IR_DIR)/top/feed_points.txt \
		scripts/ir_drop.tcl constraints/rae_top.sdc
	rm -f $@
	PLATFORM_DIR=$(ANALYSIS_PLATFORM) LEVEL=top DEF=$(TOP_FINAL_DEF) SPEF=$(TOP_SPEF_slow) SDC=constraints/rae_top.sdc \
		OUT_DIR=$(@D) SLICE_LEF=$(SLICE_VIEW_LEF) SLICE_LIB=$(SLICE_VIEW_LIB) SLICE_SUMMARY=$(IR_DIR)/slice/summary.txt \
		POINTS=$(IR_DIR)/top/feed_points.txt \
		$(ANALYSIS_OPENROAD) -metrics $(@D)/metrics.json scripts/ir_drop.tcl > $(IR_DIR)/top.log 2>&1 \
		|| (tail -5 $(IR_DIR)/top.log; rm -f $@; exit 1)
	$(call SPEF_MATCHES,$(IR_DIR)/top.log)

ir-drop: $(IR_DIR)/slice/summary.txt $(IR_DIR)/top/summary.txt scripts/ir_sum.py
	python3 scripts/ir_sum.py sum --slice $(IR_DIR)/slice --top $(IR_DIR)/top --summary $(IR_DIR)/summary.txt

# METRICS
metrics: $(SLICE_FINAL_DEF) $(TOP_FINAL_DEF) scripts/metrics.py
	python3 scripts/metrics.py --slice-def $(SLICE_FINAL_DEF) --top-def $(TOP_FINAL_DEF) \
		$(ANALYSIS_LEFS) --lef $(SLICE_VIEW_LEF) --channel-limit $(CHANNEL_LIMIT) --summary $(ANALYSIS_DIR)/metrics.txt

# The revised outline keeps its channels to 10 um, the base to 14 um.
metrics-rev:
	$(MAKE) TOP_DIR=build/rae_top_rev/layout ANALYSIS_DIR=build/ana_rev CHANNEL_LIMIT=10 metrics

# ESTIMATED VIEWS
# A level that is not routed yet can stand in for its final files through a
# netlist and parasitics estimated from its DEF after the clock tree. For the
# top, the estimate's netlist and SPEF are given as TOP_FINAL_V,
# TOP_SPEF_slow and TOP_SPEF_fast. Every slack of such a run is an estimate.
ESTIMATE_DIR       = $(ANALYSIS_DIR)/estimate
SLICE_ESTIMATE_DEF ?= build/rae_slice/cts.def
TOP_ESTIMATE_DEF   ?= $(TOP_LAYOUT)/cts.def

estimated-views: $(ESTIMATE_DIR)/slice.spef $(ESTIMATE_DIR)/top.spef

$(ESTIMATE_DIR)/slice.spef: $(SLICE_ESTIMATE_DEF) scripts/placed_views.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(ANALYSIS_PLATFORM) DEF=$< NETLIST=$(@D)/slice.v SPEF=$@ \
		$(ANALYSIS_OPENROAD) scripts/placed_views.tcl > $(@D)/slice.log 2>&1

$(ESTIMATE_DIR)/top.spef: $(TOP_ESTIMATE_DEF) scripts/placed_views.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(ANALYSIS_PLATFORM) DEF=$< NETLIST=$(@D)/top.v SPEF=$@ \
		EXTRA_LEFS=$(SLICE_VIEW_LEF) EXTRA_LIBS=$(SLICE_VIEW_LIB) \
		$(ANALYSIS_OPENROAD) scripts/placed_views.tcl > $(@D)/top.log 2>&1
