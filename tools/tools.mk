# TOOLS
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS      ?= 8
GATESYN      ?= gatesyn
LAYPNR       ?= laypnr -threads $(THREADS) -exit
OPENROAD     ?= openroad -no_splash -exit
SIGNOFF      ?= signoff

export PLATFORM_DIR

# RTL
# Packages and the level's top are read first, and every other module comes
# from its own file in rtl/ as the design needs it.
RTL_DEPS       = $(wildcard rtl/*.sv)
SLICE_RTL     ?= rtl/rae_pkg.sv rtl/rae_slice.sv
TOP_RTL       ?= rtl/rae_pkg.sv $(wildcard rtl/rae_top_pkg.sv) rtl/rae_top.sv
SLICE_LIB     ?= build/rae_slice/views/rae_slice_slow.lib

# SYNTHESIS
SYNTHESIZE = mkdir -p $(@D) && SLICE_LIB=$(SLICE_LIB) $(GATESYN) tools/synth.tcl $(1) $(@D) $(2) > $(@D)/synth.log 2>&1 \
	|| (tail -20 $(@D)/synth.log; exit 1); grep -h "FLOW-040" $(@D)/synth.log

build/rae_slice/synth/rae_slice.v: tools/synth.tcl constraints/rae_slice.sdc $(RTL_DEPS)
	$(call SYNTHESIZE,rae_slice,$(SLICE_RTL))

build/rae_top/synth/rae_top.v: tools/synth.tcl constraints/rae_top.sdc $(RTL_DEPS)
	$(call SYNTHESIZE,rae_top,$(TOP_RTL))

# SLICE LAYOUT
SLICE_DIR := build/rae_slice

$(SLICE_DIR)/floorplan.odb: build/rae_slice/synth/rae_slice.v flow/slice/floorplan.tcl flow/slice/pdn.tcl flow/common/scan_swap.tcl flow/common/libraries.tcl constraints/rae_slice.sdc
	BUILD_DIR=$(SLICE_DIR) NETLIST=$< $(LAYPNR) -log $(SLICE_DIR)/floorplan.log flow/slice/floorplan.tcl > /dev/null

$(SLICE_DIR)/placed.odb: $(SLICE_DIR)/floorplan.odb flow/slice/place.tcl flow/common/scan_stitch.tcl flow/common/vt.tcl \
		flow/common/libraries.tcl constraints/rae_slice.sdc
	BUILD_DIR=$(SLICE_DIR) $(LAYPNR) -log $(SLICE_DIR)/place.log flow/slice/place.tcl > /dev/null

$(SLICE_DIR)/placed.png: $(SLICE_DIR)/placed.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE_DIR)/placed.def PNG=$@ $(OPENROAD) flow/common/picture.tcl > $(SLICE_DIR)/picture.log 2>&1

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/placed.odb flow/slice/cts.tcl flow/common/corners.tcl flow/common/vt.tcl \
		constraints/rae_slice.sdc
	BUILD_DIR=$(SLICE_DIR) $(LAYPNR) -log $(SLICE_DIR)/cts.log flow/slice/cts.tcl > /dev/null

$(SLICE_DIR)/routed.odb: $(SLICE_DIR)/cts.odb flow/slice/route.tcl flow/common/corners.tcl constraints/rae_slice.sdc
	BUILD_DIR=$(SLICE_DIR) $(LAYPNR) -log $(SLICE_DIR)/route.log flow/slice/route.tcl > /dev/null

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/routed.odb flow/slice/finish.tcl flow/common/corners.tcl flow/common/vt.tcl
	BUILD_DIR=$(SLICE_DIR) $(LAYPNR) -log $(SLICE_DIR)/finish.log flow/slice/finish.tcl > /dev/null

$(SLICE_DIR)/final.def $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef $(SLICE_DIR)/route_check.txt: $(SLICE_DIR)/final.odb

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.odb flow/common/gds.tcl
	LAYOUT_DB=$< GDS_FILE=$@ $(LAYPNR) -log $(SLICE_DIR)/gds.log flow/common/gds.tcl > /dev/null

$(SLICE_DIR)/final.png: $(SLICE_DIR)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ $(OPENROAD) flow/common/picture.tcl > $(SLICE_DIR)/picture_final.log 2>&1

# Each corner's view comes from a session of its own, and from the SDC
# without its driving cells and the clock's edge and source latency, which the
# timing model would count into every arc. The top times the clock pin with
# the edge and latency that its own tree gives.
$(SLICE_DIR)/views/rae_slice.sdc: constraints/rae_slice.sdc
	mkdir -p $(@D)
	grep -v 'set_driving_cell\|set_input_transition\|set_clock_latency' $< > $@

$(SLICE_DIR)/views/rae_slice_%.lib: $(SLICE_DIR)/final.odb $(SLICE_DIR)/views/rae_slice.sdc flow/slice/views.tcl flow/common/libraries.tcl
	BUILD_DIR=$(SLICE_DIR) CORNER=$* $(LAYPNR) -log $(SLICE_DIR)/views_$*.log flow/slice/views.tcl > /dev/null

# SLICE CHECKS
# The early sign-off judges the placed DEF's constraints and taps, and the
# floorplan check holds it to the floorplan and scan targets.
EARLY_SLICE = $(SIGNOFF) run signoff/rae_slice.toml --early $(SLICE_DIR)/placed.def --out build/signoff_early_slice

CHECK_SLICE_FLOORPLAN = python3 scripts/check_floorplan.py --level slice --def $(SLICE_DIR)/placed.def \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
	--lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	--flow flow/slice/place.tcl

# TOP LAYOUT
TOP_DIR   := build/rae_top/layout
TOP_OUTLINE ?= base

# THREADS
# Each level's layout steps run at the thread count of its runs of record,
# so that a rebuild repeats them exactly.
SLICE_THREADS ?= 6
TOP_THREADS   ?= 4
$(SLICE_DIR)/%: THREADS = $(SLICE_THREADS)
$(TOP_DIR)/%: THREADS = $(TOP_THREADS)
SLICE_LEF ?= build/rae_slice/views/rae_slice.lef
SLICE_FAST_LIB ?= build/rae_slice/views/rae_slice_fast.lib
TOP_ENV    = TOP_BUILD=$(TOP_DIR) TOP_OUTLINE=$(TOP_OUTLINE) TOP_NETLIST=build/rae_top/synth/rae_top.v TOP_SDC=constraints/rae_top.sdc \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB)
CELL_LEFS  = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(TOP_DIR)/floorplan.odb: build/rae_top/synth/rae_top.v $(SLICE_LEF) constraints/rae_top.sdc \
		flow/top/read_design.tcl flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl
	mkdir -p $(@D)
	$(TOP_ENV) $(LAYPNR) -log $(TOP_DIR)/floorplan.log flow/top/floorplan.tcl > /dev/null

$(TOP_DIR)/placed.odb: $(TOP_DIR)/floorplan.odb flow/top/place.tcl flow/top/pin_drivers.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl \
		flow/common/vt.tcl constraints/rae_top.sdc
	$(TOP_ENV) $(LAYPNR) -log $(TOP_DIR)/place.log flow/top/place.tcl > /dev/null

$(TOP_DIR)/groute.odb: $(TOP_DIR)/placed.odb flow/top/groute.tcl
	$(TOP_ENV) $(LAYPNR) -log $(TOP_DIR)/groute.log flow/top/groute.tcl > /dev/null

$(TOP_DIR)/cts.odb: $(TOP_DIR)/placed.odb $(SLICE_FAST_LIB) flow/top/cts.tcl flow/top/gate_skew.tcl flow/top/budgets.tcl flow/common/corners.tcl constraints/rae_top.sdc
	$(TOP_ENV) $(LAYPNR) -log $(TOP_DIR)/cts.log flow/top/cts.tcl > /dev/null

$(TOP_DIR)/routed.odb: $(TOP_DIR)/cts.odb flow/top/route.tcl flow/top/back_row_runs.tcl flow/top/budgets.tcl flow/common/corners.tcl constraints/rae_top.sdc
	$(TOP_ENV) $(LAYPNR) -log $(TOP_DIR)/route.log flow/top/route.tcl > /dev/null

$(TOP_DIR)/eco.odb: $(TOP_DIR)/routed.odb flow/top/eco.tcl flow/top/budgets.tcl flow/common/corners.tcl constraints/rae_top.sdc
	$(TOP_ENV) $(LAYPNR) -log $(TOP_DIR)/eco.log flow/top/eco.tcl > /dev/null

$(TOP_DIR)/final.odb: $(TOP_DIR)/eco.odb flow/top/finish.tcl flow/top/budgets.tcl flow/common/corners.tcl flow/common/vt.tcl
	$(TOP_ENV) $(LAYPNR) -log $(TOP_DIR)/finish.log flow/top/finish.tcl > /dev/null

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/route_check.txt: $(TOP_DIR)/final.odb

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(SLICE_DIR)/final.gds flow/common/gds.tcl
	LAYOUT_DB=$< GDS_FILE=$@ BLOCK_GDS=$(SLICE_DIR)/final.gds BLOCK_NAMES=rae_slice \
		$(LAYPNR) -log $(TOP_DIR)/gds.log flow/common/gds.tcl > /dev/null

$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) IMAGE_DEF=$< IMAGE_FILE=$@ \
		$(OPENROAD) flow/top/picture.tcl > $(TOP_DIR)/picture_final.log 2>&1

# Top views, one corner a session, as for the slice.
$(TOP_DIR)/views/rae_top.sdc: constraints/rae_top.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TOP_DIR)/views/rae_top_%.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/views/rae_top.sdc flow/top/views.tcl $(SLICE_DIR)/views/rae_slice_%.lib
	TOP_BUILD=$(TOP_DIR) CORNER=$* SLICE_VIEWS=$(SLICE_DIR)/views $(LAYPNR) -log $(TOP_DIR)/views_$*.log flow/top/views.tcl > /dev/null

$(TOP_DIR)/cut_counts.csv: $(TOP_DIR)/groute.odb scripts/cut_counts.py
	python3 scripts/cut_counts.py --def $(TOP_DIR)/groute.def --guide $(TOP_DIR)/groute.guide \
		--slice-lef $(SLICE_LEF) --csv $@ --map $(TOP_DIR)/congestion.png

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) IMAGE_DEF=$(TOP_DIR)/placed.def IMAGE_FILE=$@ \
		$(OPENROAD) flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# The revised outline is judged against the base outline's height (536.490
# um, as flow/top/floorplan.tcl derives it): its side pins keep their base
# positions and must stay out of the revised northern tenth, and it has no
# 1.4:1 aspect of its own. make check-pins compares the two layouts pin by pin.
BASE_DIE_HEIGHT = 536.490
CHECK_TOP_FLOORPLAN = python3 scripts/check_floorplan.py --level top --def $(TOP_DIR)/placed.def \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) --lef $(SLICE_LEF) \
	--flow flow/top/floorplan.tcl --flow flow/top/groute.tcl \
	--outline $(TOP_OUTLINE) $(if $(filter revised,$(TOP_OUTLINE)),--base-height $(BASE_DIE_HEIGHT))

# TOP CHECKS
# The early sign-off judges the placed DEF's constraints and taps, with the
# slice's placed views that signoff/rae_top.toml names.
EARLY_TOP = $(SIGNOFF) run signoff/rae_top.toml --early $(TOP_DIR)/placed.def --out build/signoff_early_top

# LEVEL ORDER
# The top is synthesized and floorplanned against the slice's placed views.
build/rae_top/synth/rae_top.v: $(SLICE_LIB)
$(SLICE_LEF): $(SLICE_DIR)/views/rae_slice_slow.lib
