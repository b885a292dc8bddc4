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
# database, the ECO for the kit's standard-cell Liberty on the result, the sign-off command under
# both Liberty revisions, the project's own checks, then the hand-off views of each revision
# built from the database that was judged; every check runs even when one fails. Both sign-off
# configurations name the kit-library ECO's variant.
RELEASE_VARIANT = base_eco
SIGNOFF_VARIANT ?= kitlib
KITLIB_CONFIG := signoff/upa_kitlib.toml
KIT_STDCELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run; the command refuses --release with
# it, so a release is judged in a run of its own once the record is committed
SIGNOFF_ARGS ?=
SIGNOFF_RESULTS = build/flow/results/ihp-sg13g2/upa/$(SIGNOFF_VARIANT)

own-checks:
	status=0; \
	$(PYTHON) scripts/check_latency.py || status=1; \
	bash scripts/four_state.sh || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(SIGNOFF_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory check-clock FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-balance FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-clock FLOW_VARIANT=$(SIGNOFF_VARIANT) UPA_STDCELL_LIB_DIR=$(KIT_STDCELL_DIR) || status=1; \
	$(MAKE) --no-print-directory check-balance FLOW_VARIANT=$(SIGNOFF_VARIANT) UPA_STDCELL_LIB_DIR=$(KIT_STDCELL_DIR) || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(SIGNOFF_RESULTS)/3_place.odb || status=1; \
	exit $$status

# The two configurations run side by side in the background, each into its own folder under
# build/signoff, while the own checks and the views are made from the same database. With
# --record each run writes its own rows of runs/signoff.csv when it ends.
signoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco FLOW_VARIANT=base ECO_VARIANT=$(RELEASE_VARIANT)
	$(MAKE) --no-print-directory eco-kitlib KITLIB_START=$(RELEASE_VARIANT) KITLIB_VARIANT=$(SIGNOFF_VARIANT)
	mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) > build/signoff/upa.log 2>&1 & flow_run=$$!; \
	$(SIGNOFF) run $(KITLIB_CONFIG) $(SIGNOFF_ARGS) > build/signoff/upa_kitlib.log 2>&1 & kit_run=$$!; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views views-compare FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) --no-print-directory views views-compare FLOW_VARIANT=$(SIGNOFF_VARIANT) \
	  UPA_STDCELL_LIB_DIR=$(KIT_STDCELL_DIR) VIEWS_DIR=$(abspath build/flow/views_kitlib) || status=1; \
	$(MAKE) --no-print-directory stage-digests || status=1; \
	wait $$flow_run || status=1; \
	wait $$kit_run || status=1; \
	tail -n 1 build/signoff/upa.log build/signoff/upa_kitlib.log; \
	exit $$status

# the kit's extra DRC rules, which the sign-off leaves out of a release of over 10,000 cells,
# on their own from a copy of the configuration with them switched on
EXTRA_DRC_RESULTS ?= $(SIGNOFF_RESULTS)
.PHONY: extra-drc
extra-drc:
	mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/upa_design.toml > build/signoff/upa_design_extra_rules.toml
	grep -qx 'extra_rules = true' build/signoff/upa_design_extra_rules.toml
	sed 's#"signoff/upa_design.toml"#"build/signoff/upa_design_extra_rules.toml"#' $(CONFIG) > build/signoff/upa_extra_rules.toml
	grep -q '"build/signoff/upa_design_extra_rules.toml"' build/signoff/upa_extra_rules.toml
	$(SIGNOFF) run build/signoff/upa_extra_rules.toml --only drc -D results=$(EXTRA_DRC_RESULTS) \
	  --out build/signoff/extra_drc

# md5 of each stage's database written as DEF, and of both ECOs' final DEFs, to hold a rebuild
# against the release stage by stage
DIGEST_STAGES = 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_cts 5_1_grt 5_2_route
DIGESTS = build/digests
.PHONY: stage-digests
stage-digests:
	rm -rf $(DIGESTS)
	mkdir -p $(DIGESTS)
	for stage in $(DIGEST_STAGES); do \
	  printf 'read_db %s\nwrite_def %s\n' build/flow/results/ihp-sg13g2/upa/base/$$stage.odb \
	    $(DIGESTS)/$$stage.def > $(DIGESTS)/$$stage.tcl; \
	  openroad -no_splash -exit $(DIGESTS)/$$stage.tcl > $(DIGESTS)/$$stage.log 2>&1 || { tail -3 $(DIGESTS)/$$stage.log; exit 1; }; \
	  test -s $(DIGESTS)/$$stage.def || { echo "stage-digests: no DEF of $$stage"; exit 1; }; \
	done
	cd $(DIGESTS) && md5sum $(addsuffix .def,$(DIGEST_STAGES)) > md5.txt
	md5sum build/flow/results/ihp-sg13g2/upa/$(RELEASE_VARIANT)/6_final.def $(SIGNOFF_RESULTS)/6_final.def >> $(DIGESTS)/md5.txt
	rm $(DIGESTS)/*.def
	cat $(DIGESTS)/md5.txt

include flow/flow.mk

clean:
	rm -rf build/flow build/signoff

# the released database timed with each standard-cell Liberty, the flow's copy and the kit's
# libs.ref revision, one session for each mode and corner since the clock latencies of several
# corners mix in one; then the two revisions' cell data and slacks side by side, and where the
# hundred worst paths of each side lose slack
LIBREV_DIR ?= build/library_revision
LIBREV_SIGNOFF ?= build/signoff/upa
LIBREV_LIBRARIES = flow=$(FLOW_HOME)/platforms/ihp-sg13g2/lib kit=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
.PHONY: library-revision
library-revision:
	rm -rf $(LIBREV_DIR)
	mkdir -p $(LIBREV_DIR)
	for library in $(LIBREV_LIBRARIES); do for mode in func shift; do for corner in slow fast; do \
	  $(ORFS) run FLOW_VARIANT=$(SIGNOFF_VARIANT) RUN_SCRIPT=$(UPA_ROOT)/scripts/library_revision.tcl \
	    RUN_LOG_NAME_STEM=library_revision_$${library%%=*}_$${mode}_$$corner \
	    LIBREV_LIBRARY_DIR=$${library#*=} LIBREV_MODE=$$mode LIBREV_CORNER=$$corner \
	    LIBREV_PARASITICS=$(abspath $(LIBREV_SIGNOFF))/parasitics \
	    LIBREV_OUT=$(abspath $(LIBREV_DIR))/$${library%%=*}/$$mode/$$corner || exit 1; \
	done; done; done
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  $(PYTHON) scripts/library_revision.py cells \
	    --old $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$corner.lib \
	    --new $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$$corner.lib \
	    --netlist $(SIGNOFF_RESULTS)/6_final.v --table $(LIBREV_DIR)/cells_$$corner.tsv \
	    > $(LIBREV_DIR)/cells_$$corner.txt || exit 1; \
	done
	set -o pipefail; $(PYTHON) scripts/library_revision.py slack --build $(LIBREV_DIR) \
	  --cells $(LIBREV_DIR)/cells_slow_1p08V_125C.tsv $(LIBREV_DIR)/cells_fast_1p32V_m40C.tsv \
	  --signoff $(LIBREV_SIGNOFF)/report.json | tee $(LIBREV_DIR)/slack.txt
	set -o pipefail; $(PYTHON) scripts/library_revision.py paths --build $(LIBREV_DIR) | tee $(LIBREV_DIR)/paths.txt

# static drop with only the chip's TopMetal2 crossings as the feed (run record Supply feed from
# the chip's straps), on the database and power of make signoff
.PHONY: supply-feed
supply-feed:
	$(PYTHON) scripts/supply_feed.py --odb $(SIGNOFF_RESULTS)/6_final.odb \
	  --power build/signoff/upa/power/instances.tsv \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  --out build/supply_feed --jobs 3
