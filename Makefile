SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/upa.toml

.PHONY: all tables cases generated model-test bench function early ci signoff own-checks clean

all: ci

# generated RTL tables and bench cases
tables:
	$(PYTHON) scripts/gen_tables.py

cases:
	$(PYTHON) tests/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# generated files must match their generators
generated: tables cases
	git diff --exit-code -- rtl/upa_twiddle_table.sv rtl/upa_window_table.sv tests/cases

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: ci-place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

ci: generated model-test function early

# the whole sign-off from a clean checkout: layout to GDS, the ECO rounds on the routed
# database, the sign-off command, the project's own checks, then the hand-off views built from
# the database that was judged; every check runs even when one fails. The sign-off
# configuration names the ECO'd variant.
SIGNOFF_VARIANT ?= base_eco
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=
SIGNOFF_RESULTS = build/flow/results/ihp-sg13g2/upa/$(SIGNOFF_VARIANT)

own-checks:
	status=0; \
	$(PYTHON) scripts/check_latency.py || status=1; \
	bash scripts/four_state.sh || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(SIGNOFF_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory check-clock FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-balance FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(SIGNOFF_RESULTS)/3_place.odb || status=1; \
	exit $$status

signoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco FLOW_VARIANT=base ECO_VARIANT=$(SIGNOFF_VARIANT)
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views views-compare FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	exit $$status

include flow/flow.mk

clean:
	rm -rf build/flow build/signoff
