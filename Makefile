include tools/tools.mk
include model/model.mk

.PHONY: synth-slice floorplan-slice place-slice slice-views synth-top floorplan-top place-top

# SLICE
synth-slice: build/rae_slice/synth/rae_slice.v
floorplan-slice: build/rae_slice/floorplan.odb
place-slice: build/rae_slice/placed.odb build/rae_slice/placed.png
slice-views: build/rae_slice/views/rae_slice_slow.lib build/rae_slice/views/rae_slice_fast.lib

# TOP
synth-top: build/rae_top/synth/rae_top.v
floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/placed.odb $(TOP_DIR)/cut_counts.csv $(TOP_DIR)/placed.png
	$(CHECK_TOP_FLOORPLAN)
