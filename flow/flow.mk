UPA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK ?= $(UPA_ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/upa/$(FLOW_VARIANT)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/upa/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(UPA_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts route final ci-place check-floorplan picture scan-sim

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# through global placement, then the constraints, macros and supplies in each mode
ci-place:
	$(ORFS) 3_3_place_gp
	for mode in flow func shift; do \
	  UPA_CI_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(UPA_ROOT)/flow/ci_place.tcl RUN_LOG_NAME_STEM=ci_place_$$mode || exit 1; \
	  grep -q "^ci-place: pass" $(FLOW_LOGS)/ci_place_$$mode.log || exit 1; \
	done
	$(MAKE) --no-print-directory -f $(UPA_ROOT)/flow/flow.mk check-floorplan PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
FLOW_CONFIG ?= $(UPA_ROOT)/flow/config.mk

check-floorplan:
	openroad -python -no_splash -exit $(UPA_ROOT)/scripts/check_floorplan.py \
	  --config $(FLOW_CONFIG) --odb $(PLACED_ODB)

# layout picture of a stage's database, for the run records
PICTURE_STAGE ?= 3_place
picture:
	mkdir -p $(FLOW_WORK)/pictures
	openroad -python -no_splash -exit $(UPA_ROOT)/flow/picture.py \
	  $(FLOW_RESULTS)/$(PICTURE_STAGE).odb $(FLOW_WORK)/pictures/$(PICTURE_STAGE).png

# scan shift through every chain of a stitched database or netlist
SCAN_NETLIST ?= $(FLOW_RESULTS)/3_place.odb
scan-sim:
	python3 $(UPA_ROOT)/scripts/scan_shift.py $(SCAN_NETLIST) --work $(UPA_ROOT)/build/scan

# hand-off views: one session a corner and mode, since with several corners loaded the fast
# view takes the slow corner's clock-to-output, and the slow functional one also writes the
# abstract; then the abstract's check, the constraints by mode with their check, and the clock
# insertion delay
VIEWS_DIR ?= $(FLOW_WORK)/views
# each model set keeps its logs apart, in a folder named after its own, so that the sets of two
# Liberty revisions made from one variant do not overwrite each other's logs
VIEWS_LOGS = $(FLOW_LOGS)/$(notdir $(VIEWS_DIR))
VIEWS_ORFS = $(ORFS) LOG_DIR=$(VIEWS_LOGS)
VIEWS_CORNERS = slow fast
VIEWS_MODES = func shift
VIEWS_CONDITIONS = slow:slow_1p08V_125C fast:fast_1p32V_m40C
# the standard-cell Liberty is the flow's copy unless UPA_STDCELL_LIB_DIR names another, which
# the flow's own runs then read too
VIEWS_STDCELL = $(or $(UPA_STDCELL_LIB_DIR),$(FLOW_HOME)/platforms/ihp-sg13g2/lib)/sg13g2_stdcell
.PHONY: views
views:
	rm -rf $(VIEWS_DIR) $(VIEWS_LOGS)
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	for corner in $(VIEWS_CORNERS); do for mode in $(VIEWS_MODES); do \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(UPA_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$${corner}_$$mode CORNERS=$$corner \
	    UPA_VIEWS_DIR=$(VIEWS_DIR) UPA_VIEWS_MODE=$$mode || exit 1; \
	done; done
	set -o pipefail; openroad -python -no_splash -exit $(UPA_ROOT)/scripts/check_lef.py \
	  --odb $(FLOW_RESULTS)/6_final.odb --lef $(VIEWS_DIR)/upa.lef | tee $(VIEWS_LOGS)/views_lef.log
	for mode in $(VIEWS_MODES); do \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(UPA_ROOT)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
	    CORNERS="$(VIEWS_CORNERS)" UPA_VIEWS_DIR=$(VIEWS_DIR) UPA_VIEWS_MODE=$$mode || exit 1; \
	  UPA_VIEWS_SDC_CHECK=1 $(VIEWS_ORFS) run RUN_SCRIPT=$(UPA_ROOT)/flow/views_sdc.tcl \
	    RUN_LOG_NAME_STEM=views_sdc_check_$$mode CORNERS="$(VIEWS_CORNERS)" UPA_VIEWS_DIR=$(VIEWS_DIR) \
	    UPA_VIEWS_MODE=$$mode || exit 1; \
	done
	for corner in $(VIEWS_CORNERS); do for drive in sdc ideal; do \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(UPA_ROOT)/scripts/insertion_delay.tcl RUN_LOG_NAME_STEM=views_insertion_$${corner}_$$drive \
	    CORNERS=$$corner UPA_VIEWS_DIR=$(VIEWS_DIR) UPA_INSERTION_DRIVE=$$drive || exit 1; \
	done; done
	cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/insertion_delay_$(corner)_sdc.txt \
	  $(VIEWS_DIR)/insertion_delay_$(corner)_ideal.txt) > $(VIEWS_DIR)/insertion_delay.txt
	rm $(VIEWS_DIR)/insertion_delay_*_*.txt
	$(MAKE) --no-print-directory -f $(UPA_ROOT)/flow/flow.mk views-guard
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/upa.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/upa.v

# each model of write_timing_model against flat timing, with ideal port edges and with the
# constraints' drivers, then the hand-off model with the measured differences and the guards
.PHONY: views-guard
views-guard:
	for corner in $(VIEWS_CORNERS); do for mode in $(VIEWS_MODES); do \
	  conditions=$$(echo $(VIEWS_CONDITIONS) | tr ' ' '\n' | sed -n "s/^$$corner://p"); \
	  name=upa_$$([ $$mode = shift ] && echo shift_)$$conditions; \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(UPA_ROOT)/scripts/compare_views.tcl RUN_LOG_NAME_STEM=views_flat_$${corner}_$$mode \
	    CORNERS=$$corner UPA_COMPARE_CORNER=$$corner UPA_COMPARE_MODE=$$mode UPA_COMPARE_SIDE=flat \
	    UPA_VIEWS_DIR=$(VIEWS_DIR) || exit 1; \
	  UPA_COMPARE_CORNER=$$corner UPA_COMPARE_MODE=$$mode UPA_COMPARE_SIDE=raw UPA_VIEWS_DIR=$(VIEWS_DIR) \
	    UPA_COMPARE_LIB=$(VIEWS_DIR)/compare/$$name.raw.lib UPA_STDCELL_LIB=$(VIEWS_STDCELL)_$$conditions.lib \
	    sta -no_splash -threads 1 -exit $(UPA_ROOT)/scripts/compare_views.tcl \
	    > $(VIEWS_LOGS)/views_raw_$${corner}_$$mode.log 2>&1 || { tail $(VIEWS_LOGS)/views_raw_$${corner}_$$mode.log; exit 1; }; \
	  python3 $(UPA_ROOT)/scripts/views_guard.py $(VIEWS_DIR)/compare/$$name.raw.lib \
	    $(VIEWS_DIR)/$$name.lib $(VIEWS_DIR)/$${name}_early.lib \
	    --flat $(VIEWS_DIR)/compare/flat_$${corner}_$${mode}_ideal.tsv $(VIEWS_DIR)/compare/flat_$${corner}_$${mode}_sdc.tsv \
	    --model $(VIEWS_DIR)/compare/raw_$${corner}_$${mode}_ideal.tsv $(VIEWS_DIR)/compare/raw_$${corner}_$${mode}_sdc.tsv \
	    --sdc $(VIEWS_DIR)/compare/upa_$${mode}_flat_$$corner.sdc \
	    --slews $(VIEWS_DIR)/compare/raw_$${corner}_$${mode}_slews.tsv || exit 1; \
	done; done
	python3 $(UPA_ROOT)/scripts/compare_views.py $(VIEWS_DIR) --model raw --report \
	  > $(VIEWS_DIR)/compare/raw.rst 2> $(VIEWS_DIR)/compare/raw.log

# the hand-off models in a top of their own against the flat timing of make views, arc by arc;
# fails on an arc outside the bounds of compare_views.py or without a counterpart
.PHONY: views-compare
views-compare:
	for corner in $(VIEWS_CORNERS); do for mode in $(VIEWS_MODES); do \
	  conditions=$$(echo $(VIEWS_CONDITIONS) | tr ' ' '\n' | sed -n "s/^$$corner://p"); \
	  name=upa_$$([ $$mode = shift ] && echo shift_)$$conditions; \
	  UPA_COMPARE_CORNER=$$corner UPA_COMPARE_MODE=$$mode UPA_COMPARE_SIDE=model UPA_VIEWS_DIR=$(VIEWS_DIR) \
	    UPA_COMPARE_LIB=$(VIEWS_DIR)/$$name.lib UPA_COMPARE_EARLY_LIB=$(VIEWS_DIR)/$${name}_early.lib \
	    UPA_STDCELL_LIB=$(VIEWS_STDCELL)_$$conditions.lib \
	    sta -no_splash -threads 1 -exit $(UPA_ROOT)/scripts/compare_views.tcl \
	    > $(VIEWS_LOGS)/views_compare_$${corner}_$$mode.log 2>&1 || { tail $(VIEWS_LOGS)/views_compare_$${corner}_$$mode.log; exit 1; }; \
	done; done
	set -o pipefail; python3 $(UPA_ROOT)/scripts/compare_views.py $(VIEWS_DIR) | tee $(VIEWS_DIR)/compare.rst

# clock tree and transform stage balance at the slow corner, on a database from the tree on: the
# routed one by default, with its extracted parasitics if there are any, and the standard cells
# of UPA_STDCELL_LIB_DIR if it is given
.PHONY: check-clock check-balance
CHECK_STAGE ?= 6_final
CHECK_ODB ?= $(FLOW_RESULTS)/$(CHECK_STAGE).odb
CHECK_SPEF ?= $(wildcard $(FLOW_RESULTS)/$(CHECK_STAGE).spef)

check-clock:
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_LIB_DIR=$(UPA_STDCELL_LIB_DIR) \
	  openroad -no_splash -exit $(UPA_ROOT)/scripts/check_clock_tree.tcl

check-balance:
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_LIB_DIR=$(UPA_STDCELL_LIB_DIR) \
	  openroad -no_splash -exit $(UPA_ROOT)/scripts/check_stage_balance.tcl

# ECO on the routed database: rounds of extraction, repair on the extracted delays and
# rerouting of the touched nets, then the result streamed again as a variant of its own
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/upa/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/upa/$(ECO_VARIANT)
# The second round repairs on the extraction of the first round's own reroute, since the
# first round's new nets are timed on placement estimates.
ECO_ROUNDS ?= 2
ECO_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
ECO_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
eco:
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/*.odb $(FLOW_RESULTS)/*.sdc $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	rm -f $(ECO_RESULTS)/6_final.odb
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  UPA_ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb UPA_ECO_SPEF=$(ECO_RESULTS)/6_eco_round$$round \
	    UPA_TECH_LEF=$(ECO_TECH_LEF) UPA_RCX_RULES=$(ECO_RCX_RULES) \
	    openroad -no_splash -exit $(UPA_ROOT)/flow/eco_extract.tcl > $(ECO_LOGS)/6_eco_extract_$$round.log 2>&1 \
	    || { tail -n 20 $(ECO_LOGS)/6_eco_extract_$$round.log; exit 1; }; \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(UPA_ROOT)/flow/eco.tcl \
	    RUN_LOG_NAME_STEM=6_eco_$$round UPA_ECO_ROUND=$$round \
	    UPA_ECO_SPEF=$(ECO_RESULTS)/6_eco_round$$round || exit 1; \
	  rm -f $(ECO_RESULTS)/6_eco_round$${round}_*.spef; \
	done
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds

# ECO for the kit's own standard-cell Liberty on the released database, in a variant of its
# own: rounds of extraction and repair timed with the kit's revision, then the result streamed
# again. The start variant's database stays as it is.
KITLIB_START ?= base_eco
KITLIB_VARIANT ?= kitlib
# timing rounds, then one round for the electrical limits alone
KITLIB_ROUNDS ?= 3
KITLIB_TIMING_ROUNDS ?= 2
KITLIB_REVISION = 0.1.4
KITLIB_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
KITLIB_START_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/upa/$(KITLIB_START)
KITLIB_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/upa/$(KITLIB_VARIANT)
KITLIB_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/upa/$(KITLIB_VARIANT)
KITLIB_ORFS = $(ORFS) FLOW_VARIANT=$(KITLIB_VARIANT) UPA_STDCELL_LIB_DIR=$(KITLIB_LIB_DIR)
# setup and hold margins on the sign-off's extraction, and the stage balance spread that the
# repair aims at (Clocking, Stage balance)
KITLIB_SETUP_MARGIN ?= 0.1
KITLIB_HOLD_MARGIN ?= 0.05
KITLIB_SPREAD ?= 0.85
# No rebuffering: on a routed database the resizer builds the rebuffered net's tree from the
# global routes that the guides give back, and for some nets cannot (RSZ-0074 on a three-pin
# net of u_stage3 in the clean run of 578c0f6; a segmentation fault in
# GlobalRouter::getPinGridPositions when the incremental route was not started). Sizing up and
# load splitting do not rebuild the net's tree.
KITLIB_SEQUENCE ?= sizeup,split
.PHONY: eco-kitlib
eco-kitlib:
	rm -rf $(KITLIB_RESULTS) $(KITLIB_LOGS)
	mkdir -p $(KITLIB_RESULTS) $(KITLIB_LOGS)
	cp $(KITLIB_START_RESULTS)/*.odb $(KITLIB_START_RESULTS)/*.sdc $(KITLIB_START_RESULTS)/1_2_yosys.v $(KITLIB_RESULTS)/
	cp $(KITLIB_START_RESULTS)/6_final.odb $(KITLIB_RESULTS)/6_1_fill.odb
	cp $(KITLIB_START_RESULTS)/6_final.sdc $(KITLIB_RESULTS)/6_1_fill.sdc
	rm -f $(KITLIB_RESULTS)/6_final.odb
	for round in $$(seq 1 $(KITLIB_ROUNDS)); do \
	  UPA_ECO_ODB=$(KITLIB_RESULTS)/6_1_fill.odb UPA_ECO_SPEF=$(KITLIB_RESULTS)/6_eco_round$$round \
	    UPA_TECH_LEF=$(ECO_TECH_LEF) UPA_RCX_RULES=$(ECO_RCX_RULES) \
	    openroad -no_splash -exit $(UPA_ROOT)/flow/eco_extract.tcl > $(KITLIB_LOGS)/6_eco_kitlib_extract_$$round.log 2>&1 \
	    || { tail -n 20 $(KITLIB_LOGS)/6_eco_kitlib_extract_$$round.log; exit 1; }; \
	  $(KITLIB_ORFS) run RUN_SCRIPT=$(UPA_ROOT)/flow/eco_kitlib.tcl \
	    RUN_LOG_NAME_STEM=6_eco_kitlib_$$round UPA_ECO_ROUND=$$round \
	    UPA_ECO_SPEF=$(KITLIB_RESULTS)/6_eco_round$$round UPA_KITLIB_REVISION=$(KITLIB_REVISION) \
	    UPA_KITLIB_SETUP_MARGIN=$(KITLIB_SETUP_MARGIN) UPA_KITLIB_HOLD_MARGIN=$(KITLIB_HOLD_MARGIN) \
	    UPA_KITLIB_SPREAD=$(KITLIB_SPREAD) UPA_KITLIB_SEQUENCE=$(KITLIB_SEQUENCE) \
	    UPA_KITLIB_TIMING_ROUNDS=$(KITLIB_TIMING_ROUNDS) || exit 1; \
	  rm -f $(KITLIB_RESULTS)/6_eco_round$${round}_*.spef; \
	done
	$(KITLIB_ORFS) do-6_final.sdc do-6_report do-gds
