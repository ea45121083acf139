# cpr: build, test and sign-off entry points

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/cpr.toml
SIGNOFF_OUT := build/signoff

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include tools/equiv.mk

.PHONY: help lint unit formal check-bench mutants early slack images check-floorplan check-clocks reset-report \
  check-topmetal2 scan-shift four-state own-checks views signoff ci

help:
	@echo "lint            lint the RTL"
	@echo "unit            unit testbenches of the RTL authors"
	@echo "formal          proof of the bin bank's count conservation"
	@echo "bench           top-level testbench runs outside sign-off"
	@echo "check-bench     sign-off's design and bench checks"
	@echo "mutants         sign-off's mutant check"
	@echo "synth           synthesis"
	@echo "floorplan       floorplan, macros, pins, power grid"
	@echo "place           scan replacement and placement"
	@echo "early           sign-off's early check on the placed layout"
	@echo "slack           setup slack per clock on the placed layout"
	@echo "images          layout picture of the placed block for the documents"
	@echo "check-floorplan floorplan and scan targets on the placed layout"
	@echo "equiv           equivalence of the last netlist with the RTL"
	@echo "check-clocks    insertion, skew and clock slew per clock, corner and mode"
	@echo "reset-report    recovery and removal per reset domain at slow and fast"
	@echo "check-topmetal2 no TopMetal2 in the block's GDS"
	@echo "scan-shift      shift through every scan chain of the final netlist"
	@echo "four-state      no unknown control output after reset, RTL and final netlist"
	@echo "views           hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC"
	@echo "signoff         every sign-off check and the project's own checks"
	@echo "ci              what continuous integration runs"

# rtl
LINT_FILES := $(RTL_FILES) $(CELL_FILES) $(MACRO_FILES)

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM -DFUNCTIONAL \
	  --top-module cpr $(LINT_FILES) 2>&1 | grep -v "^ " | grep "^%" | grep "rtl/" ; true

unit:
	bash tests/unit/run.sh build/unit

formal:
	cd tests/formal && sby -f --prefix ../../build/formal/bin_bank bin_bank.sby prove prove_narrow cover

# sign-off groups, each run in its own folder
check-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

slack: place
	FLOW_RESULTS=$(FLOW_RESULTS) CPR_SDC=constraints/cpr_func.sdc $(PNR_EXE) -no_init -exit scripts/slack_per_clock.tcl

# the picture is drawn at 2.5 um a pixel without the supply nets, then halved
images: place
	mkdir -p build/images
	IMAGE_HIDE="Nets/Power,Nets/Ground" IMAGE_DEF=$(FLOW_RESULTS)/3_place.def \
	  IMAGE_PNG=$(CURDIR)/build/images/cpr_placed.png IMAGE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit scripts/layout_image.tcl > build/images/cpr_placed.log 2>&1
	python3 scripts/shrink_png.py build/images/cpr_placed.png doc/images/cpr_placed.png

check-floorplan: place
	$(PNR_EXE) -no_init -exit scripts/check_floorplan.tcl

# hand-off views; each timing model is written in a session of its own, from
# the functional constraints without the driving cells of the ports
VIEWS := build/views
VIEWS_RUN := build/views/run

views: gds
	rm -rf $(VIEWS) && mkdir -p $(VIEWS_RUN)/constraints
	cp constraints/cpr_func.sdc constraints/cpr_shift.sdc $(VIEWS)/
	cp constraints/cpr_func.sdc $(VIEWS_RUN)/constraints/
	grep -v set_driving_cell constraints/cpr_environment.sdc > $(VIEWS_RUN)/constraints/cpr_environment.sdc
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/cpr.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/cpr.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/cpr.spef
	for corner in slow typ fast; do \
	  (cd $(VIEWS_RUN) && VIEW_CORNER=$$corner VIEW_DB=$(FLOW_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef VIEW_OUT=$(CURDIR)/$(VIEWS) \
	    $(PNR_EXE) -no_init -exit $(CURDIR)/flow/views.tcl > $$corner.log 2>&1) || exit 1; \
	done
	ls -l $(VIEWS)

# own checks on the routed layout
check-clocks: gds
	CLOCK_CHECK_DB=$(FLOW_RESULTS)/6_final.odb $(PNR_EXE) -no_init -exit scripts/check_clocks.tcl

reset-report: gds
	RESET_REPORT_DB=$(FLOW_RESULTS)/6_final.odb RESET_REPORT_OUT=build/reset_report.txt \
	  $(PNR_EXE) -no_init -exit scripts/reset_report.tcl

check-topmetal2: gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FLOW_RESULTS)/6_final.gds

scan-shift: gds
	bash scripts/scan_shift/run.sh $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.txt

four-state: gds
	bash scripts/four_state/run.sh rtl
	bash scripts/four_state/run.sh $(FLOW_RESULTS)/6_final.v

own-checks: check-clocks reset-report check-topmetal2 scan-shift four-state equiv

# the whole sign-off: the command, then the project's own checks; both must pass
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/cpr || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

ci:
	bash .ci/run
