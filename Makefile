include tools/tools.mk

.PHONY: synth-slice floorplan-slice place-slice slice-views synth-top floorplan-top place-top

# SLICE
synth-slice: build/rae_slice/synth/rae_slice.v
floorplan-slice: build/rae_slice/floorplan.odb
place-slice: build/rae_slice/placed.odb build/rae_slice/placed.png
slice-views: build/rae_slice/views/rae_slice_slow.lib build/rae_slice/views/rae_slice_fast.lib

# TOP
synth-top: build/rae_top/synth/rae_top.v
floorplan-top:
	@echo "floorplan-top: no top floorplan script yet" >&2; exit 1
place-top:
	@echo "place-top: no top placement script yet" >&2; exit 1
