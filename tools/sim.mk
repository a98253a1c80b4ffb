# BENCH
# Every run of the top bench, in the simulator (four states) and in Verilator (two states, as sign-off
# builds it). A run passes when its last line is BENCH PASS. Poppy closes a run with a count of the
# warnings that it left unprinted, and Verilator with report lines that start with a dash, so those
# lines are left out.
POPPY       ?= poppy
VERILATOR   ?= verilator
SIM_THREADS ?= 4
BENCH_RUNS  ?= workload short_batches ordering one_slice two_pages core_reset fabric_reset backpressure malformed csr case
BENCH_DIR   := build/tb
BENCH_RTL    = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_MODELS = tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v $(wildcard tb/cells/*.v)
BENCH_FILES  = $(shell cat tb/rae_tb.f)
PERIOD_NS   ?= 0.952

.PHONY: bench bench-verilator xcheck model-test case

bench:
	@mkdir -p $(BENCH_DIR)/poppy
	@fail=0; for run in $(BENCH_RUNS); do \
	  $(POPPY) sim --threads 1 --top rae_tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) \
	    +test=$$run +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/poppy/$$run.log 2>&1; \
	  if grep -v '^poppy: warning: .* more like' $(BENCH_DIR)/poppy/$$run.log | tail -1 | grep -q '^BENCH PASS' && \
	     ! grep -q '^ERROR' $(BENCH_DIR)/poppy/$$run.log; then echo "pass $$run"; \
	  else echo "FAIL $$run: $$(grep -m1 -E 'BENCH FAIL|^ERROR' $(BENCH_DIR)/poppy/$$run.log)"; fail=1; fi; \
	done; exit $$fail

$(BENCH_DIR)/verilator/Vrae_tb: $(BENCH_FILES) $(BENCH_MODELS) design.json $(wildcard rtl/*.sv)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module rae_tb \
	  -Mdir $(@D) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

bench-verilator: $(BENCH_DIR)/verilator/Vrae_tb
	@fail=0; for run in $(BENCH_RUNS); do \
	  $< +test=$$run +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/verilator/$$run.log 2>&1; \
	  if grep -v '^- ' $(BENCH_DIR)/verilator/$$run.log | tail -1 | grep -q '^BENCH PASS'; then echo "pass $$run"; \
	  else echo "FAIL $$run: $$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/verilator/$$run.log)"; fail=1; fi; \
	done; exit $$fail

# FOUR-STATE RESET CHECK
# XCHECK_DESIGN may name a netlist of rae_top and its cell models instead of the RTL.
XCHECK_DESIGN ?= $(BENCH_RTL) $(BENCH_MODELS)
XCHECK_BENCH  ?= tb/rae_xcheck_tb.sv

xcheck:
	@mkdir -p $(BENCH_DIR)
	@$(POPPY) sim --threads 1 --top rae_xcheck_tb $(XCHECK_DESIGN) $(XCHECK_BENCH) \
	  +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/xcheck.log 2>&1; status=$$?; \
	grep -E '^(unknown|XCHECK)' $(BENCH_DIR)/xcheck.log; \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(BENCH_DIR)/xcheck.log; then \
	  echo "xcheck failed, see $(BENCH_DIR)/xcheck.log"; exit 1; fi

# REFERENCE MODEL
model-test:
	python3 -m pytest -q tests/test_rae_ref.py

# The directed case is generated, and its file is committed beside the generator.
case:
	python3 model/gen_case.py --out tests/cases/directed.hex
