BUILD ?= $(CURDIR)/build
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD ?= openroad -exit -no_splash -threads $(NUM_CORES)

export PDK_ROOT ?= /opt/pdk

# inputs by content
# The flow's stages follow file dates, so it reads a mirror of the sources
# that rsync rewrites only where the content differs. A checkout that only
# touches files then rebuilds nothing.
INPUTS = $(BUILD)/inputs
MIRRORED_RTL = $(patsubst rtl/%,$(INPUTS)/rtl/%,$(sort $(wildcard rtl/*.sv)))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) \
	NUM_CORES=$(NUM_CORES) \
	PYTHON_EXE=$(PYTHON_EXE) \
	VERILOG_FILES="$(MIRRORED_RTL)" \
	SDC_FILE=$(INPUTS)/flow/flow.sdc
RESULTS = $(BUILD)/results/sky130hd/stendal_hrc/base
SRAM = $(BUILD)/sram/sky130_sram_1kbyte_1rw1r_32x256_8
SLOW_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: inputs synth floorplan place cts ci-flow ci-check floorplan-check placed-timing clean

inputs:
	mkdir -p $(INPUTS)
	rsync -rc --delete rtl constraints flow $(INPUTS)/

$(SRAM).lef $(SRAM).lib: $(INPUTS)/flow/sram_views.sh
	flow/sram_views.sh $(BUILD)/sram

synth: inputs
	$(MAKE) --no-print-directory $(SRAM).lef
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# ci: through global placement, then against the constraints and the floorplan
ci-flow: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	LEGALIZE_IN=$(RESULTS)/3_3_place_gp.odb LEGALIZE_OUT=$(RESULTS)/3_ci_legal.odb $(OPENROAD) flow/ci_legalize.tcl
	$(MAKE) ci-check floorplan-check PLACED=3_ci_legal

PLACED ?= 3_place
ci-check:
	for mode in func shift; do \
	  CHECK_ODB=$(RESULTS)/$(PLACED).odb CHECK_SDC=constraints/$$mode.sdc \
	  CHECK_LIBS="$(SLOW_LIBERTY) $(SRAM).lib" $(OPENROAD) flow/ci_check.tcl || exit 1; \
	done

floorplan-check:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/$(PLACED).odb \
	  $(OPENROAD) tests/floorplan_check/floorplan_check.tcl

placed-timing:
	for mode in func shift; do \
	  CHECK_ODB=$(RESULTS)/$(PLACED).odb CHECK_SDC=constraints/$$mode.sdc FLOW_HOME=$(FLOW_HOME) \
	  CHECK_LIBS="$(SLOW_LIBERTY) $(SRAM).lib" $(OPENROAD) flow/placed_timing.tcl \
	  > $(BUILD)/reports/sky130hd/stendal_hrc/base/placed_timing_$$mode.rpt || exit 1; \
	done

clean:
	rm -rf $(BUILD)/results/sky130hd/stendal_hrc $(BUILD)/logs/sky130hd/stendal_hrc \
		$(BUILD)/reports/sky130hd/stendal_hrc $(BUILD)/objects/sky130hd/stendal_hrc $(BUILD)/sram

# ci: function, the four-state reset check, the flow through global placement, the early sign-off and a scan flush
.PHONY: ci model-test function reset-x early scan-shift
SIGNOFF_OUT = $(BUILD)/signoff

ci: model-test function reset-x ci-flow early
	$(MAKE) scan-shift PLACED=3_ci_legal

model-test:
	python3 model/test_hrc_model.py

function:
	signoff run signoff/stendal_hrc.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

reset-x:
	tests/reset_x/run.sh

scan-shift:
	BUILD=$(BUILD) SCAN_ODB=$(RESULTS)/$(PLACED).odb tests/scan_shift/run.sh

early:
	signoff run signoff/stendal_hrc.toml --early $(RESULTS)/3_ci_legal.odb --out $(SIGNOFF_OUT)/early

# layout picture for the README, from the legalized CI placement
.PHONY: picture
picture:
	PICTURE_ODB=$(RESULTS)/3_ci_legal.odb PICTURE_PNG=$(BUILD)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/layout_picture.tcl
	convert $(BUILD)/placed_full.png -resize 600x600 -colors 32 doc/placed.png

# feed points for the drop analysis, from the placed grid
.PHONY: power-sources
power-sources:
	POWER_ODB=$(RESULTS)/$(PLACED).odb POWER_TOML=signoff/power_sources.toml $(OPENROAD) flow/power_sources.tcl

cts: place
	$(ORFS) cts
