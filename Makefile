# cpr: build, test and sign-off entry points

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/cpr.toml
SIGNOFF_OUT := build/signoff

include tools/tools.mk
include flow/flow.mk
include flow/fill.mk
include tb/bench.mk
include tools/equiv.mk

.PHONY: help lint unit formal filled-gds check-bench mutants early slack images check-floorplan check-clocks reset-report \
  check-topmetal2 scan-shift four-state own-checks views check-views revision-rehearsal clock-tree-report \
  power-report gating-report power-point crosstalk-bound signoff ci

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
	@echo "eco             timing and limit repair on the routed layout, run by gds"
	@echo "gds             the final DEF, netlist and GDS"
	@echo "early           sign-off's early check on the placed layout"
	@echo "slack           setup slack per clock on the placed layout"
	@echo "images          layout picture of the placed block for the documents"
	@echo "check-floorplan floorplan and scan targets on the placed layout"
	@echo "equiv           equivalence of the last netlist with the RTL"
	@echo "check-clocks    insertion, skew and clock slew per clock, corner and mode"
	@echo "clock-tree-report buffers, gates, levels, wire per rule and power of each clock tree, spacing beside ruled nets"
	@echo "reset-report    recovery and removal per reset domain at slow and fast"
	@echo "worst-paths     three worst setup and hold paths per clock group, after sign-off"
	@echo "crosstalk-bound setup and hold with coupling doubled or removed, glitch bound of clock, reset, scan_en nets"
	@echo "check-topmetal2 no TopMetal2 in the block's GDS"
	@echo "fill            the kit's fill of the final GDS, with its shapes counted per layer"
	@echo "fill-count      fill shapes per layer of a filled GDS, none in the macros or on TopMetal2"
	@echo "density         the kit's density rules on the filled GDS, judged rule by rule"
	@echo "fill-timing     worst paths with the metal fill taken as grounded wiring, against none"
	@echo "scan-shift      shift through every scan chain of the final netlist"
	@echo "four-state      no unknown control output after reset, RTL and final netlist"
	@echo "revision-rehearsal metal revision of a scratch copy of the routed layout, timed and simulated"
	@echo "power-report    sign-off's power by unit, kind and clock domain"
	@echo "gating-report   clock gates, their flip-flops and open share in sign-off's activity"
	@echo "power-point     power at the operating point from an activity run of the final netlist"
	@echo "views           hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC"
	@echo "check-views     hand-off views read back and compared with flat timing"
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

# a final DEF older than the placed one belongs to an earlier layout and is left out
check-floorplan: place
	final=$(FINAL_RESULTS)/6_final.def; \
	if [ -z "$$CHECK_FINAL_DEF" ] && [ $$final -nt $(FLOW_RESULTS)/3_place.def ]; then export CHECK_FINAL_DEF=$$final; fi; \
	CHECK_REVISION=$(REVISION) $(PNR_EXE) -no_init -exit scripts/check_floorplan.tcl

# power of the last sign-off run, and of the final layout at the operating point; the latter's
# power step reads the DEF in OpenROAD, which sets the activity of each pin (tools/README.rst)
power-report:
	mkdir -p build
	python3 scripts/power_report.py $(SIGNOFF_OUT)/cpr $(SIGNOFF_OUT)/cpr/layout/final.v --csv build/power_report.csv

gating-report:
	python3 scripts/gating_report.py $(SIGNOFF_OUT)/cpr/layout/final.v $(SIGNOFF_OUT)/cpr/activity/activity.tcl

power-point: gds
	POWER_TOOL=openroad bash tests/power/run.sh $(FINAL_RESULTS)/6_final.v $(FINAL_RESULTS)/6_final.def \
	  $(SIGNOFF_SPEF_DIR)/typ_1p20V_25C.spef build/power_point

# hand-off views of the routed block. The database is the flow's final one, or that of the folder
# in VIEWS_DB_DIR (6_final.odb, .def, .v, .gds), in which case the layout flow is not run.
VIEWS ?= build/views
VIEWS_RUN ?= build/views_run
VIEWS_DB_DIR ?= $(FINAL_RESULTS)
VIEWS_PARASITICS ?= $(SIGNOFF_OUT)/cpr/parasitics
VIEWS_LAYOUT := $(if $(filter $(abspath $(FINAL_RESULTS)),$(abspath $(VIEWS_DB_DIR))),filled-gds)

# extraction corners of sign-off and the factor on its nominal capacitance
VIEWS_CORNERS := slow:slow_1p08V_125C:1.12 typ:typ_1p20V_25C:1 fast:fast_1p32V_m40C:0.88

# Parasitics are extracted from the DEF as sign-off extracts them, and sign-off's own file stands in
# for a corner's wherever the two agree but for the date. Each SDC and timing model is written in a
# session with one corner loaded, and the models from the func SDC without its driving cells. The
# model writer leaves the clock tree path tables nominal, so each model's tables are then scaled by
# the derates of the SDC that it was written from. The reset report is timed with the parasitics of
# the views.
views: $(VIEWS_LAYOUT)
	rm -rf $(VIEWS) $(VIEWS_RUN) && mkdir -p $(VIEWS) $(VIEWS_RUN)
	cp $(VIEWS_DB_DIR)/6_final_filled.gds $(VIEWS)/cpr.gds
	cp $(VIEWS_DB_DIR)/6_final.v $(VIEWS)/cpr.v
	VIEW_DEF=$(VIEWS_DB_DIR)/6_final.def VIEW_SPEF=$(VIEWS_RUN)/nominal.spef \
	  openroad -no_init -threads 1 -exit flow/views_parasitics.tcl > $(VIEWS_RUN)/parasitics.log 2>&1
	grep -q '^\*C_UNIT 1 PF' $(VIEWS_RUN)/nominal.spef
	for entry in $(VIEWS_CORNERS); do \
	  IFS=: read corner name scale <<< "$$entry"; \
	  sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT '$$scale' PF/' $(VIEWS_RUN)/nominal.spef > $(VIEWS)/cpr_$$corner.spef; \
	  if cmp -s <(grep -v '^\*DATE' $(VIEWS)/cpr_$$corner.spef) <(grep -sv '^\*DATE' $(VIEWS_PARASITICS)/$$name.spef); then \
	    cp $(VIEWS_PARASITICS)/$$name.spef $(VIEWS)/cpr_$$corner.spef; \
	    echo "$$corner parasitics: sign-off's $(VIEWS_PARASITICS)/$$name.spef"; \
	  else \
	    echo "$$corner parasitics: extracted here, since $(VIEWS_PARASITICS)/$$name.spef is missing or of another layout"; \
	  fi; \
	done
	for mode in func shift; do \
	  for entry in $(VIEWS_CORNERS); do \
	    corner=$${entry%%:*}; \
	    VIEW_MODE=$$mode VIEW_SDC=constraints/cpr_$$mode.sdc VIEW_CORNER=$$corner VIEW_NETLIST=$(VIEWS)/cpr.v \
	      VIEW_SPEF=$(VIEWS)/cpr_$$corner.spef VIEW_OUT=$(VIEWS)/cpr_$${mode}_$$corner.sdc \
	      openroad -no_init -threads 1 -exit flow/views_sdc.tcl > $(VIEWS_RUN)/sdc_$${mode}_$$corner.log 2>&1 \
	      && test -s $(VIEWS)/cpr_$${mode}_$$corner.sdc || { tail $(VIEWS_RUN)/sdc_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	for entry in $(VIEWS_CORNERS); do \
	  corner=$${entry%%:*}; \
	  lef=$$([ $$corner = slow ] && echo VIEW_LEF=$(VIEWS)/cpr.lef); \
	  grep -v set_driving_cell $(VIEWS)/cpr_func_$$corner.sdc > $(VIEWS_RUN)/model_$$corner.sdc; \
	  env VIEW_CORNER=$$corner VIEW_DB=$(VIEWS_DB_DIR)/6_final.odb VIEW_SDC=$(VIEWS_RUN)/model_$$corner.sdc \
	    VIEW_SPEF=$(VIEWS)/cpr_$$corner.spef VIEW_LIB=$(VIEWS_RUN)/model_$$corner.lib $$lef \
	    $(PNR_EXE) -no_init -threads 3 -exit flow/views.tcl > $(VIEWS_RUN)/model_$$corner.log 2>&1 \
	    && test -s $(VIEWS_RUN)/model_$$corner.lib || { tail $(VIEWS_RUN)/model_$$corner.log; exit 1; }; \
	  python3 flow/views_insertion.py $(VIEWS_RUN)/model_$$corner.sdc $(VIEWS_RUN)/model_$$corner.lib \
	    $(VIEWS)/cpr_$$corner.lib > $(VIEWS_RUN)/insertion_$$corner.log 2>&1 \
	    && tail -1 $(VIEWS_RUN)/insertion_$$corner.log || { cat $(VIEWS_RUN)/insertion_$$corner.log; exit 1; }; \
	done
	test -s $(VIEWS)/cpr.lef
	mkdir -p $(VIEWS_RUN)/parasitics
	for entry in $(VIEWS_CORNERS); do \
	  IFS=: read corner name scale <<< "$$entry"; \
	  ln -s $(abspath $(VIEWS))/cpr_$$corner.spef $(VIEWS_RUN)/parasitics/$$name.spef; \
	done
	$(MAKE) -o gds reset-report FINAL_RESULTS=$(abspath $(VIEWS_DB_DIR)) SIGNOFF_SPEF_DIR=$(abspath $(VIEWS_RUN)/parasitics)
	cp build/reset_report.txt $(VIEWS)/reset_report.txt
	ls -l $(VIEWS)

# the views read back: the abstract and models linked under a top, and the models' port timing
# against flat timing of the routed netlist with sign-off's parasitics
check-views:
	CHECK_VIEWS_DIR=$(VIEWS) CHECK_VIEWS_PARASITICS=$(VIEWS_PARASITICS) CHECK_VIEWS_WORK=$(VIEWS_RUN)/check \
	  openroad -no_init -threads 1 -exit scripts/check_views.tcl

# own checks on the routed layout, with sign-off's parasitics of each corner where that run read
# this very DEF, else the flow's own
SIGNOFF_SPEF_DIR = $(shell python3 scripts/signoff_parasitics.py $(SIGNOFF_OUT)/cpr $(FINAL_RESULTS)/6_final.def)

check-clocks: gds
	CLOCK_CHECK_DB=$(FINAL_RESULTS)/6_final.odb CLOCK_CHECK_SPEF_DIR=$(SIGNOFF_SPEF_DIR) \
	  $(PNR_EXE) -no_init -exit scripts/check_clocks.tcl

# The clock tree per domain, with the power of its buffers and gates from sign-off's last run and
# its wire per routing rule, then the spacing drawn beside every net with a non-default rule.
# CLOCK_TREE_DB, CLOCK_TREE_DEF and CLOCK_TREE_POWER may name another layout, such as a release's.
CLOCK_TREE_DB ?= $(FINAL_RESULTS)/6_final.odb
CLOCK_TREE_DEF ?= $(FINAL_RESULTS)/6_final.def
CLOCK_TREE_POWER ?= $(SIGNOFF_OUT)/cpr/power/instances.tsv
CLOCK_SPACING_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(SYNTH_LEFS)

clock-tree-report: gds
	mkdir -p build
	CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_POWER=$(CLOCK_TREE_POWER) \
	  $(PNR_EXE) -no_init -threads 1 -exit scripts/clock_tree_report.tcl > build/clock_tree.txt; \
	  tree=$$?; \
	  $(PYTHON_EXE) scripts/clock_spacing.py $(CLOCK_TREE_DEF) build/clock_spacing.tsv $(CLOCK_SPACING_LEFS) \
	    > build/clock_spacing.txt 2>&1; \
	  spacing=$$?; cat build/clock_tree.txt build/clock_spacing.txt; \
	  ! grep -q '^FAIL' build/clock_tree.txt build/clock_spacing.txt && [ $$tree = 0 ] && [ $$spacing = 0 ]

reset-report: gds
	RESET_REPORT_DB=$(FINAL_RESULTS)/6_final.odb RESET_REPORT_OUT=build/reset_report.txt \
	  RESET_REPORT_SPEF_DIR=$(SIGNOFF_SPEF_DIR) $(PNR_EXE) -no_init -exit scripts/reset_report.tcl

worst-paths: gds
	WORST_PATHS_DB=$(FINAL_RESULTS)/6_final.odb WORST_PATHS_SPEF_DIR=$(SIGNOFF_OUT)/cpr/parasitics \
	  WORST_PATHS_OUT=build/worst_paths.txt $(PNR_EXE) -no_init -exit scripts/worst_paths.tcl

# Sign-off's parasitics are read twice, with coupling doubled for the late side and removed for the
# early one. They must be those of a sign-off run of this very DEF. The database and parasitics can
# be those of another layout, and then the flow is not run.
CROSSTALK_DB ?= $(FINAL_RESULTS)/6_final.odb
CROSSTALK_SPEF_DIR ?= $(SIGNOFF_SPEF_DIR)
CROSSTALK_LAYOUT := $(if $(filter $(abspath $(FINAL_RESULTS)/6_final.odb),$(abspath $(CROSSTALK_DB))),gds)

crosstalk-bound: $(CROSSTALK_LAYOUT)
	@test -n "$(CROSSTALK_SPEF_DIR)" || { echo "FAIL crosstalk bound: no sign-off parasitics of this layout"; exit 1; }
	CROSSTALK_DB=$(CROSSTALK_DB) CROSSTALK_SPEF_DIR=$(CROSSTALK_SPEF_DIR) CROSSTALK_OUT=build/crosstalk_bound.txt \
	  $(PNR_EXE) -no_init -threads 1 -exit scripts/crosstalk_bound.tcl

# the final GDS with the kit's Activ, GatPoly and TopMetal1 fill, remade when the final GDS is newer
filled-gds: gds
	@if [ -s $(FILL_OUTPUT) ] && [ $(FILL_OUTPUT) -nt $(FINAL_RESULTS)/6_final.gds ]; then \
	  echo "filled GDS is up to date"; \
	else \
	  $(MAKE) fill; \
	fi

check-topmetal2: filled-gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FILL_OUTPUT)

scan-shift: gds
	bash scripts/scan_shift/run.sh $(FINAL_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.txt

four-state: gds
	bash scripts/four_state/run.sh rtl
	bash scripts/four_state/run.sh $(FINAL_RESULTS)/6_final.v

own-checks: check-floorplan check-clocks clock-tree-report reset-report check-topmetal2 fill-count density \
  scan-shift four-state crosstalk-bound equiv

# the whole sign-off: the command, then the project's own checks; both must pass
# SIGNOFF_FLAGS takes --release for a release run, or --record in a run of its own, since the
# command compares a release with the recorded figures
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8

signoff: filled-gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/cpr -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks worst-paths || status=1; \
	exit $$status

ci:
	bash .ci/run
