# TOOLS
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS      ?= 8
GATESYN      ?= gatesyn
LAYPNR       ?= laypnr -threads $(THREADS) -exit
OPENROAD     ?= openroad -no_splash -exit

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

$(SLICE_DIR)/placed.odb: $(SLICE_DIR)/floorplan.odb flow/slice/place.tcl flow/common/scan_stitch.tcl flow/common/vt.tcl constraints/rae_slice.sdc
	BUILD_DIR=$(SLICE_DIR) $(LAYPNR) -log $(SLICE_DIR)/place.log flow/slice/place.tcl > /dev/null

$(SLICE_DIR)/placed.png: $(SLICE_DIR)/placed.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE_DIR)/placed.def PNG=$@ $(OPENROAD) flow/common/picture.tcl > $(SLICE_DIR)/picture.log 2>&1

# Each corner's view comes from a session of its own, and from the SDC
# without its driving cells, which the timing model would count into every arc.
$(SLICE_DIR)/views/rae_slice.sdc: constraints/rae_slice.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(SLICE_DIR)/views/rae_slice_%.lib: $(SLICE_DIR)/placed.odb $(SLICE_DIR)/views/rae_slice.sdc flow/slice/views.tcl flow/common/libraries.tcl
	BUILD_DIR=$(SLICE_DIR) CORNER=$* $(LAYPNR) -log $(SLICE_DIR)/views_$*.log flow/slice/views.tcl > /dev/null
