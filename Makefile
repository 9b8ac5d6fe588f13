# Vidin-IFW: entry points for checks and the physical flow

LEVELS := flt_lane sta_stats ifw_top
SIGNOFF_JOBS ?= 8
PYTHON ?= python3
.DEFAULT_GOAL := check

-include flow/flow.mk
-include eco/eco.mk

.PHONY: check lock model-test cases cases-check bench fourstate fourstate-netlist

# Everything that runs on each landing
check:
	scripts/check.sh

lock:
	signoff lock

model-test:
	$(PYTHON) tests/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must be what the generator writes now
cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	diff -r tests/cases build/cases-check

bench: bench-ifw_top bench-flt_lane bench-sta_stats

bench-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(BENCH_CHECKS) --out build/signoff/$*.bench

BENCH_CHECKS ?= lock,design,bench

# No control output unknown after reset, on the RTL and on the netlists
fourstate:
	$(PYTHON) scripts/fourstate.py --level all --work build/fourstate

FOURSTATE_NETLIST ?= 1_synth.v
fourstate-netlist:
	$(PYTHON) scripts/fourstate.py --level flt_lane --netlist build/flt_lane/$(FOURSTATE_NETLIST) --work build/fourstate
	$(PYTHON) scripts/fourstate.py --level sta_stats --netlist build/sta_stats/$(FOURSTATE_NETLIST) --work build/fourstate
	$(PYTHON) scripts/fourstate.py --level ifw_top --netlist build/ifw_top/$(FOURSTATE_NETLIST) \
	  build/flt_lane/$(FOURSTATE_NETLIST) build/sta_stats/$(FOURSTATE_NETLIST) --work build/fourstate

.PHONY: flat-timing ir-budget signoff
# Flat timing of the top with the partitions' final netlists and parasitics
# from the levels' signoff runs, every mode at SS and FF
FLAT_OPTIONS ?=
flat-timing:
	$(PYTHON) flow/flat_timing.py --out build/flat $(FLAT_OPTIONS)

# Static IR drop of each level against its share, and of a partition and the top together
ir-budget:
	$(PYTHON) scripts/ir_budget.py

# Every level from a clean checkout to GDS, the signoff command and the project's own checks
signoff:
	scripts/signoff.sh
