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

# the whole sign-off from a clean checkout: layout to GDS, views, the sign-off
# command, then the project's own checks; every check runs even when one fails
own-checks:
	status=0; \
	$(PYTHON) scripts/check_latency.py || status=1; \
	bash scripts/four_state.sh || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory check-clock || status=1; \
	$(MAKE) --no-print-directory check-balance || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	exit $$status

signoff: final views
	status=0; \
	$(SIGNOFF) run $(CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

include flow/flow.mk

clean:
	rm -rf build/flow build/signoff
