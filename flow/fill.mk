# fill of the final GDS by the kit's generator, and the kit's density rules
.PHONY: fill fill-count density

FILL_INPUT ?= $(FINAL_RESULTS)/6_final.gds
FILL_DEF ?= $(FINAL_RESULTS)/6_final.def
FILL_OUTPUT ?= $(FINAL_RESULTS)/6_final_filled.gds
FILL_WORK ?= build/fill
FILL_REPORT ?= build/fill_report.txt
FILL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_MACRO_LEFS := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist, \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# The generator fills inside a seal ring only, and on the whole die its Activ pass grew past 28 GB,
# so it runs on scratch copies, one per tile and pass, each framed by a temporary ring. Tiles
# overlap by 20 um and every fill shape is kept from the tile whose core holds its lower left
# corner. FILL_EDGE is the band along the block's edge that is left to the chip.
FILL_TILES ?= 4 3
FILL_PASSES ?= ActGatP TopMetal
FILL_JOBS ?= 3
FILL_EDGE ?= 5.0
FILL_MEMORY_KB ?= 7000000

fill:
	rm -rf $(FILL_WORK) && mkdir -p $(FILL_WORK) $(dir $(FILL_OUTPUT))
	$(PYTHON_EXE) scripts/fill_gds.py --edge $(FILL_EDGE) prepare --gds $(FILL_INPUT) --def $(FILL_DEF) \
	  --lef $(FILL_MACRO_LEFS) --work $(FILL_WORK) --tiles $(FILL_TILES) --passes $(FILL_PASSES)
	export PDK=ihp-sg13g2 KLAYOUT_PATH=$(FILL_KIT); ulimit -v $(FILL_MEMORY_KB); \
	xargs -P $(FILL_JOBS) -L 1 bash -c 'name=$$0; start=$$(date +%s); \
	  klayout -n sg13g2 -zz -r $(FILL_KIT)/tech/scripts/filler.py "$$@" > $(FILL_WORK)/$$name.log 2>&1; \
	  status=$$?; echo "$$name $$(( $$(date +%s) - start )) s, status $$status"; exit $$status' \
	  < $(FILL_WORK)/jobs.txt
	$(PYTHON_EXE) scripts/fill_gds.py merge --gds $(FILL_INPUT) --work $(FILL_WORK) --out $(FILL_OUTPUT)
	$(MAKE) --no-print-directory fill-count FILL_OUTPUT=$(FILL_OUTPUT) FILL_DEF=$(FILL_DEF)

fill-count:
	$(PYTHON_EXE) scripts/fill_gds.py --edge $(FILL_EDGE) count --gds $(FILL_OUTPUT) --def $(FILL_DEF) \
	  --lef $(FILL_MACRO_LEFS) --report $(FILL_REPORT)

# The runner ends non-zero on any marker, TopMetal2's included, which the block leaves to the chip,
# so its status counts only where it left no report. The report is judged rule by rule.
DENSITY_INPUT ?= $(FILL_OUTPUT)
DENSITY_RUN ?= build/density
DENSITY_REPORT ?= build/density_report.txt
DENSITY_THREADS ?= 4

density:
	rm -rf $(DENSITY_RUN) && mkdir -p $(DENSITY_RUN)
	status=0; \
	$(PYTHON_EXE) $(FILL_KIT)/tech/drc/run_drc.py --path=$(abspath $(DENSITY_INPUT)) --topcell=cpr \
	  --run_dir=$(abspath $(DENSITY_RUN)) --density_only --mp=$(DENSITY_THREADS) \
	  --density_thr=$(DENSITY_THREADS) > $(DENSITY_RUN)/run_drc.log 2>&1 || status=$$?; \
	$(PYTHON_EXE) scripts/density_report.py --run-dir $(DENSITY_RUN) --gds $(DENSITY_INPUT) --status $$status \
	  --report $(DENSITY_REPORT)

# timing with the fill: the extractor leaves a DEF's fill shapes out, so a copy of the DEF carries
# the metal fill as VSS wiring and both DEFs are extracted as sign-off extracts, at the slow and
# fast corners' factors, then timed as the worst-paths report times the routed layout
FILL_TIMING ?= build/fill_timing
FILL_TIMING_DB ?= $(FINAL_RESULTS)/6_final.odb

.PHONY: fill-timing
fill-timing:
	rm -rf $(FILL_TIMING) && mkdir -p $(FILL_TIMING)/base $(FILL_TIMING)/fill
	$(PYTHON_EXE) scripts/fill_def.py --gds $(FILL_OUTPUT) --def $(FILL_DEF) --out $(FILL_TIMING)/fill/6_final.def
	status=0; \
	VIEW_DEF=$(FILL_DEF) VIEW_SPEF=$(FILL_TIMING)/base/nominal.spef \
	  openroad -no_init -threads 1 -exit flow/views_parasitics.tcl > $(FILL_TIMING)/base/parasitics.log 2>&1 & base=$$!; \
	VIEW_DEF=$(FILL_TIMING)/fill/6_final.def VIEW_SPEF=$(FILL_TIMING)/fill/nominal.spef \
	  openroad -no_init -threads 1 -exit flow/views_parasitics.tcl > $(FILL_TIMING)/fill/parasitics.log 2>&1 & fill=$$!; \
	wait $$base || status=1; wait $$fill || status=1; exit $$status
	for kind in base fill; do \
	  grep -q '^\*C_UNIT 1 PF' $(FILL_TIMING)/$$kind/nominal.spef || exit 1; \
	  for entry in $(filter slow:% fast:%,$(VIEWS_CORNERS)); do \
	    IFS=: read corner name scale <<< "$$entry"; \
	    sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT '$$scale' PF/' $(FILL_TIMING)/$$kind/nominal.spef > $(FILL_TIMING)/$$kind/$$name.spef; \
	  done; \
	done
	status=0; \
	for kind in base fill; do \
	  WORST_PATHS_DB=$(FILL_TIMING_DB) WORST_PATHS_SPEF_DIR=$(FILL_TIMING)/$$kind \
	    WORST_PATHS_OUT=$(FILL_TIMING)/$$kind/worst_paths.txt \
	    $(PNR_EXE) -no_init -exit scripts/worst_paths.tcl > $(FILL_TIMING)/$$kind/worst_paths.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	$(PYTHON_EXE) scripts/fill_timing.py --base-spef $(FILL_TIMING)/base/nominal.spef \
	  --fill-spef $(FILL_TIMING)/fill/nominal.spef --base-paths $(FILL_TIMING)/base/worst_paths.txt \
	  --fill-paths $(FILL_TIMING)/fill/worst_paths.txt --report $(FILL_TIMING)/report.txt
