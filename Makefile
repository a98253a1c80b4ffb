include tools/tools.mk
include model/model.mk
include tools/sim.mk
include tools/scan.mk
include tools/eq.mk
include scripts/analysis.mk
include tools/analysis.mk

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice final-slice slice-views early-slice check-slice \
	synth-top floorplan-top place-top cts-top route-top final-top check-top check-route-top early-top bumps top-views handoff

# SLICE
synth-slice: build/rae_slice/synth/rae_slice.v
floorplan-slice: build/rae_slice/floorplan.odb
place-slice: build/rae_slice/placed.odb build/rae_slice/placed.png
cts-slice: build/rae_slice/cts.odb
route-slice: build/rae_slice/routed.odb
final-slice: build/rae_slice/final.odb build/rae_slice/final.gds build/rae_slice/final.png
slice-views: build/rae_slice/views/rae_slice_slow.lib build/rae_slice/views/rae_slice_typical.lib build/rae_slice/views/rae_slice_fast.lib
early-slice: build/rae_slice/placed.odb
	$(EARLY_SLICE)
check-slice: build/rae_slice/placed.odb
	$(CHECK_SLICE_FLOORPLAN)
check-route-slice: build/rae_slice/final.odb
	$(call CHECK_ROUTE,rae_slice,build/rae_slice)

# TOP
synth-top: build/rae_top/synth/rae_top.v
floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/placed.odb $(TOP_DIR)/cut_counts.csv $(TOP_DIR)/placed.png
	$(CHECK_TOP_FLOORPLAN)
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/routed.odb
final-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.png
check-top: $(TOP_DIR)/placed.odb
	$(CHECK_TOP_FLOORPLAN)
check-route-top: $(TOP_DIR)/final.odb
	$(call CHECK_ROUTE,$(TOP_NAME),$(TOP_DIR))
	cmp $(TOP_DIR)/power_sources.toml signoff/$(TOP_NAME).bumps.toml
	sha256sum $(SLICE_INPUTS) > $(TOP_DIR)/slice_inputs.sha256

# The bumps' feed points come from the top's grid, and sign-off reads the
# committed copy.
bumps: $(TOP_DIR)/floorplan.odb
	cp $(TOP_DIR)/power_sources.toml signoff/$(TOP_NAME).bumps.toml

# REVISED OUTLINE
# The same top scripts with the outline as their one parameter, in a folder
# of their own, on the same synthesis netlist and the same slice files. Both
# route checks record the slice files' checksums, which must agree.
TOP_NAME     ?= rae_top
REV_DIR       = build/rae_top_rev/layout
REV_MAKE      = $(MAKE) TOP_DIR=$(REV_DIR) TOP_OUTLINE=revised TOP_NAME=rae_top_rev
SLICE_INPUTS  = build/rae_slice/final.gds $(SLICE_LEF) $(foreach corner,slow typical fast,build/rae_slice/views/rae_slice_$(corner).lib)

.PHONY: place-top-rev final-top-rev check-top-rev check-route-top-rev bumps-rev top-views-rev check-pins

place-top-rev check-top-rev final-top-rev check-route-top-rev top-views-rev:
	$(REV_MAKE) $(subst -rev,,$@)
bumps-rev:
	$(REV_MAKE) bumps
# SOUTH PIN TABLE
# The neighbour's south pins from west to east, from each outline's final DEF.
# Both outlines keep their south pins, so the two tables must be the same.
.PHONY: south-pins
south-pins: final-top final-top-rev
	python3 scripts/south_pins.py --def $(TOP_DIR)/final.def --csv $(TOP_DIR)/south_pins.csv --rst $(TOP_DIR)/south_pins.rst
	python3 scripts/south_pins.py --def $(REV_DIR)/final.def --csv $(REV_DIR)/south_pins.csv --rst $(REV_DIR)/south_pins.rst
	cmp $(TOP_DIR)/south_pins.csv $(REV_DIR)/south_pins.csv

check-pins: check-route-top check-route-top-rev
	cmp $(TOP_DIR)/slice_inputs.sha256 $(REV_DIR)/slice_inputs.sha256
	python3 scripts/check_pins.py --base $(TOP_DIR)/final.def --revised $(REV_DIR)/final.def
early-top: $(TOP_DIR)/placed.odb
	$(EARLY_TOP)

# HAND-OFF VIEWS
# GDS, abstract, Liberty at each corner, netlist, parasitics and constraints
# of both levels, gathered in one folder.
CORNER_NAMES = slow typical fast
top-views: $(foreach corner,$(CORNER_NAMES),$(TOP_DIR)/views/rae_top_$(corner).lib)
$(TOP_DIR)/views/rae_top.lef: $(TOP_DIR)/views/rae_top_slow.lib

handoff: final-slice slice-views final-top top-views final-top-rev top-views-rev south-pins
	mkdir -p build/handoff/rae_slice build/handoff/rae_top build/handoff/rae_top_rev
	cp build/rae_slice/final.gds build/rae_slice/final.odb build/rae_slice/final.v build/rae_slice/final.spef \
		build/rae_slice/views/rae_slice.lef $(foreach corner,$(CORNER_NAMES),build/rae_slice/views/rae_slice_$(corner).lib) \
		constraints/rae_slice.sdc constraints/rae_slice_shift.sdc build/handoff/rae_slice
	for level in rae_top:$(TOP_DIR) rae_top_rev:$(REV_DIR); do \
		name=$${level%%:*}; dir=$${level#*:}; \
		cp $$dir/final.gds $$dir/final.odb $$dir/final.v $$dir/final.spef $$dir/views/rae_top.lef \
			$(foreach corner,$(CORNER_NAMES),$$dir/views/rae_top_$(corner).lib) $$dir/south_pins.csv \
			constraints/rae_top.sdc constraints/rae_top_shift.sdc build/handoff/$$name || exit 1; \
	done

# ROUTE CHECK
# Router violations, wiring faults, negative slack on the flow's own
# extraction and any unconstrained or unclocked point fail unless
# signoff/pending lists them.
CHECK_ROUTE = python3 scripts/check_route.py --level $(1) --counts $(2)/route_check.txt --slacks $(2)/final_wns.rpt \
	--setup $(2)/final_check_setup.rpt --pending signoff/pending $(if $(filter rae_top%,$(1)),--allow signoff/rae_top_common.toml)

# CONTINUOUS INTEGRATION
# Function, mutants and coverage at both levels, the project's own tests,
# then the flow at full size through detailed routing and fill at each level,
# with the early sign-off and the floorplan and scan check on each placed
# design, the route check on each finished one, the equivalence of each
# layout netlist with the RTL and a shift through every chain.
.PHONY: ci ci-tests ci-function ci-slice ci-top ci-top-rev ci-flow ci-dft dft-checks signoff

# The slice and the top's synthesis come first. The function checks and the
# two outlines of the top then run side by side, at the thread counts that
# tools/tools.mk pins, each outline in one make of its own, so that no step
# runs twice at once in one folder.
ci: ci-tests
	$(MAKE) -j 3 ci-function ci-top ci-top-rev
	$(MAKE) dft-checks

ci-tests:
	python3 -m pytest -q tests

ci-function:
	signoff run signoff/rae_top.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci/rae_top
	signoff run signoff/rae_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci/rae_slice

ci-slice: place-slice check-slice early-slice final-slice check-route-slice slice-views synth-top

ci-top: ci-slice
	$(MAKE) place-top check-top early-top final-top check-route-top

ci-top-rev: ci-slice
	$(REV_MAKE) place-top check-top final-top check-route-top

ci-flow: ci-top ci-top-rev

early-top: build/rae_slice/views/rae_slice_fast.lib build/rae_slice/views/rae_slice_typical.lib

ci-dft: ci-flow
	$(MAKE) dft-checks

dft-checks:
	$(MAKE) -j 3 eq-slice-layout eq-top-layout eq-top-rev-layout scan-shift-slice scan-shift-top scan-shift-top-rev check-pins

# SIGN-OFF
# Every level from the committed files to GDS, then the sign-off command at
# each level, slice first, and the project's own checks.
signoff: final-slice slice-views final-top final-top-rev handoff
	signoff run signoff/rae_slice.toml -j 4
	signoff run signoff/rae_top.toml -j 4
	signoff run signoff/rae_top_rev.toml -j 4
	$(MAKE) eq-slice-layout eq-top-layout eq-top-rev-layout scan-shift-slice scan-shift-top scan-shift-top-rev check-pins metrics metrics-rev \
		flat-timing clock-report ir-drop \
		mutant-proofs

# MUTANT PROOFS
# The two survivors of the top's mutant check that change no output, proved
# unit by unit, each proof beside a run on a broken copy that must fail.
.PHONY: mutant-proofs
mutant-proofs:
	python3 tb/formal/mutant_proofs.py --out build/mutant_proofs
