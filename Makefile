BUILD ?= $(CURDIR)/build
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD ?= openroad -exit -no_splash -threads $(NUM_CORES)

export PDK_ROOT ?= /opt/pdk

# inputs by content
# The flow's stages follow file dates, so it reads a mirror of the sources
# that rsync rewrites only where the content differs, hook scripts too
# (FLOW_DIR). A checkout that only touches files then rebuilds nothing.
INPUTS = $(BUILD)/inputs
MIRRORED_RTL = $(patsubst rtl/%,$(INPUTS)/rtl/%,$(sort $(wildcard rtl/*.sv)))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) \
	NUM_CORES=$(NUM_CORES) \
	PYTHON_EXE=$(PYTHON_EXE) \
	VERILOG_FILES="$(MIRRORED_RTL)" \
	SDC_FILE=$(INPUTS)/flow/flow.sdc \
	FLOW_DIR=$(INPUTS)/flow
RESULTS = $(BUILD)/results/sky130hd/stendal_hrc/base
SRAM = $(BUILD)/sram/sky130_sram_1kbyte_1rw1r_32x256_8
FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)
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

# CI holds the floorplan to the flow's utilization setting, sign-off to the
# specification's target (UTILIZATION_TARGET=46)
floorplan-check:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/$(PLACED).odb \
	  $(if $(UTILIZATION_TARGET),FLOORPLAN_UTILIZATION=$(UTILIZATION_TARGET)) \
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

# ci: function, the four-state reset check, the tap count check, the flow through global placement, the early sign-off and a scan flush
.PHONY: ci model-test function reset-x taps early scan-shift
SIGNOFF_OUT = $(BUILD)/signoff

ci: model-test function reset-x taps ci-flow early
	$(MAKE) scan-shift PLACED=3_ci_legal

model-test:
	python3 model/test_hrc_model.py

function:
	signoff run signoff/stendal_hrc.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

reset-x:
	tests/reset_x/run.sh

taps:
	tests/taps/run.sh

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

# the same of the finished block, with its signal wires
.PHONY: routed-picture
routed-picture:
	PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE_PNG=$(BUILD)/routed_full.png PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/layout_picture.tcl
	convert $(BUILD)/routed_full.png -resize 600x600 -colors 64 doc/routed.png

# feed points for the drop analysis, from the placed grid
.PHONY: power-sources
power-sources:
	POWER_ODB=$(RESULTS)/$(PLACED).odb POWER_TOML=signoff/power_sources.toml $(OPENROAD) flow/power_sources.tcl

cts: place
	$(ORFS) cts

.PHONY: FORCE
FORCE:

.PHONY: grt route eco finish views write-views signoff signoff-run signoff-reports route-repair
# timing repair on global-route parasitics, before the detailed route
# Each step is a session with one corner and one mode (flow/route_repair.tcl):
# with several corners loaded the fast corner takes the slow corner's
# latency up to each leaf gate's generated clock. The steps are
# corner:SDC:check:margin, and the antenna step's fifth field is the
# setup margin that it repairs to after its diodes. Setup and slew at ss
# first, with a margin for the global router's short parasitics (r12's
# tree arrived 0.36 ns later once extracted), then hold at ff and tt in both modes, since sign-off
# judges hold at tt as well (run r14 missed it there from a scan input),
# and setup at ss once more after the hold buffers. Hold in shift takes
# 0.12 ns at ff and 0.2 ns at tt, because run r15 read +0.051 and +0.154 ns
# there on global-route parasitics and -0.027 ns at both in sign-off, on an
# AXI input whose register is clocked late. Hold in func takes 0.08 ns.
# The steps repair the global route stage's database, after its antenna
# repair: run r15 repaired before it, and 1,276 of its 1,533 slew misses
# at sign-off were pins of the diodes put in afterwards. Each step routes
# the block afresh, so the last step repairs antennas on the final global
# routes, which the detailed router follows. The stage's own
# database is kept aside when the stage has written a new one, and each
# repair starts from it, so a change to the steps repairs afresh; the
# database is put back when a step fails.
FAST_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
REPAIR_STAMP = $(RESULTS)/5_1_grt_repair.done
REPAIR_BASE = $(RESULTS)/5_1_grt.unrepaired.odb
REPAIR_STEPS = ss:flow/flow.sdc:setup:0.4 \
	ff:flow/flow.sdc:hold:0.08 ff:constraints/shift.sdc:hold:0.12 \
	tt:flow/flow.sdc:hold:0.08 tt:constraints/shift.sdc:hold:0.2 \
	ss:flow/flow.sdc:setup:0.3 ss:flow/flow.sdc:antenna:50:0.4
REPAIR_LOG = $(BUILD)/logs/sky130hd/stendal_hrc/base/5_1_route_repair.log
grt: cts
	$(ORFS) grt

route-repair: grt
	$(MAKE) --no-print-directory $(REPAIR_STAMP)

REPAIR_STEP_LIST = $(INPUTS)/repair_steps
$(REPAIR_STEP_LIST): FORCE
	@mkdir -p $(INPUTS)
	@echo "$(strip $(REPAIR_STEPS))" | cmp -s - $@ || echo "$(strip $(REPAIR_STEPS))" > $@

$(REPAIR_STAMP): $(RESULTS)/5_1_grt.odb $(INPUTS)/flow/route_repair.tcl $(REPAIR_STEP_LIST)
	if [ ! -f $(REPAIR_BASE) ] || [ ! -f $@ ] || [ $(RESULTS)/5_1_grt.odb -nt $@ ]; then \
	  cp $(RESULTS)/5_1_grt.odb $(REPAIR_BASE); \
	fi
	cp $(REPAIR_BASE) $(RESULTS)/5_1_grt.odb
	rm -f $(REPAIR_LOG)
	for step in $(REPAIR_STEPS); do \
	  set -- $$(echo $$step | tr : ' '); \
	  REPAIR_ODB=$(RESULTS)/5_1_grt.odb REPAIR_CORNER=$$1 REPAIR_SDC=$$2 REPAIR_CHECK=$$3 REPAIR_MARGIN=$$4 REPAIR_SETUP_MARGIN=$$5 \
	    REPAIR_SRAM_LIB=$(SRAM).lib DONT_USE_CELLS="$(DONT_USE_CELLS)" PROJECT_DIR=$(CURDIR) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/route_repair.tcl >> $(REPAIR_LOG) 2>&1 || \
	    { tail -n 20 $(REPAIR_LOG); cp $(REPAIR_BASE) $(RESULTS)/5_1_grt.odb; exit 1; }; \
	done
	grep "^route repair:" $(REPAIR_LOG)
	touch $@

route: route-repair
	$(ORFS) route

# post-route repair on extracted parasitics
# Each step is a session with one corner and one mode, because several
# loaded together mix their clock latencies, and a session that finds
# nothing to repair leaves the database as it was. Steps are
# corner:SDC:margin, or corner:SDC:margin:balance for the clock leaf
# balance (flow/clock_balance.tcl), whose margin is the half width of its
# window and which routes every net again in its guides. The routed wires
# move the leaves' arrivals again (run r24: sinks from 2.914 to 3.280 ns
# after the first balance as estimated, 2.893 to 3.367 ns once routed), so
# the balance runs twice. A fifth field caps the balance's route at that
# many iterations without antenna rounds: the first balance's route, like
# the route stage's, only gives the second balance its extraction, and
# the wires are in place after a few iterations (run r22's detailed route:
# 69,022 violations in the first iteration, 1,137 after the seventh, 24 of
# its 48 minutes in the iterations after that). A fifth field capN stops
# the route after N iterations without making it a draft. The second
# balance routes to the end: run r27's, capped at 12 iterations, left 290
# violations, and routing their 520 nets alone left about 500. A failed
# step puts the stage's base database
# back. The setup step at ss also repairs slew and
# capacitance; hold is repaired at ff. flow/eco.tcl keeps the wires of every
# net away from the changes and routes only the changed nets and those
# beside them. The stage starts from the routed database as the route
# stage wrote it, so a change to the steps or the script repairs afresh.
# Setup, slew and hold are repaired before the detailed route
# (route-repair). The ECO's detailed route had stopped on pins without
# access points (DRT-1231) on r12's, r21's and r22's routed databases,
# until the nets whose wires end on a pin at a worker boundary were routed
# again too (flow/eco.tcl). Each step's database is kept, and a stage that
# was stopped goes on after the last step whose inputs are unchanged
# (flow/eco_steps.sh). The base is the route stage's own database
# (5_3_fillcell.odb, which the stage copies to 5_route.odb).
ECO_STAMP = $(RESULTS)/5_4_eco.done
ECO_BASE = $(RESULTS)/5_route.pre_eco.odb
ECO_STEPS = ss:flow/flow.sdc:0.18:balance:7 ss:flow/flow.sdc:0.18:balance ss:flow/flow.sdc:0.05 ff:flow/flow.sdc:0.01 ff:constraints/shift.sdc:0.01
ECO_STEP_LIST = $(INPUTS)/eco_steps
ECO_LOG = $(BUILD)/logs/sky130hd/stendal_hrc/base/5_4_eco.log
# the flow's list of cells that repair must not use, the platform's with ours
DONT_USE_CELLS = $(shell $(ORFS) print-DONT_USE_CELLS 2>/dev/null | sed -n 's/^DONT_USE_CELLS: //p')
eco: route
	$(MAKE) --no-print-directory $(ECO_STAMP)

$(ECO_STEP_LIST): FORCE
	@mkdir -p $(INPUTS)
	@echo "$(strip $(ECO_STEPS))" | cmp -s - $@ || echo "$(strip $(ECO_STEPS))" > $@

$(ECO_STAMP): $(RESULTS)/5_route.odb $(INPUTS)/flow/eco.tcl $(INPUTS)/flow/clock_balance.tcl $(INPUTS)/flow/eco_steps.sh $(ECO_STEP_LIST)
	cmp -s $(RESULTS)/5_3_fillcell.odb $(ECO_BASE) || cp $(RESULTS)/5_3_fillcell.odb $(ECO_BASE)
	OPENROAD="$(OPENROAD)" NUM_CORES=$(NUM_CORES) SRAM_LIB=$(SRAM).lib FILL_CELLS="$(FILL_CELLS)" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" FLOW_HOME=$(FLOW_HOME) \
	  flow/eco_steps.sh $(RESULTS) $(ECO_LOG) $(ECO_STEPS)
	touch $@

# Sign-off times the layout again on extracted parasitics, so the final
# report skips its own timing.
finish: eco
	$(ORFS) SKIP_REPORT_METRICS=1 finish

# hand-off views
# Each corner's parasitics and timing model are written in a session of its
# own, because with both corners loaded the fast model takes the slow
# clock-to-output and hides hold misses at the top.
VIEWS = $(BUILD)/views
views: finish
	$(MAKE) --no-print-directory write-views

write-views:
	mkdir -p $(VIEWS)
	for corner in ss ff; do \
	  VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_CORNER=$$corner VIEWS_SDC=constraints/func.sdc VIEWS_DIR=$(VIEWS) \
	    SRAM_LIB=$(SRAM).lib $(OPENROAD) flow/write_views.tcl > $(VIEWS)/write_views_$$corner.log 2>&1 || \
	    { tail -n 20 $(VIEWS)/write_views_$$corner.log; exit 1; }; \
	done
	grep -h "write_views:" $(VIEWS)/write_views_ss.log
	for mode in func shift; do \
	  VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_SDC=constraints/$$mode.sdc VIEWS_DIR=$(VIEWS) SRAM_LIB=$(SRAM).lib \
	    $(OPENROAD) flow/write_sdc.tcl > $(VIEWS)/write_sdc_$$mode.log 2>&1 || \
	    { tail -n 20 $(VIEWS)/write_sdc_$$mode.log; exit 1; }; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/stendal_hrc.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/stendal_hrc.v
	cp constraints/func.sdc constraints/shift.sdc flow/pin_order.cfg $(VIEWS)/

# the views against the database, the pin order and the block's own timing
# at ss and ff
.PHONY: views-check
views-check:
	VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(RESULTS)/6_final.odb SRAM_LIB=$(SRAM).lib \
	  $(OPENROAD) tests/views_check/views_check.tcl

# sign-off from a clean build
# Every step runs even after a failure, and the target fails at the end if
# any step failed, so one run lists every miss. The floorplan check reads
# the placed database, because it stops on the wires of a routed one, and
# judges utilization against the specification's 46%.
SIGNOFF_STEPS = finish write-views views-check signoff-run signoff-reports sram-pin-report floorplan-check reset-x scan-shift
.PHONY: signoff-steps
signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory signoff-steps

# the same steps on what the build holds, each stage redone only where its
# inputs changed
signoff-steps:
	rm -rf $(VIEWS) $(SIGNOFF_OUT)/full $(SIGNOFF_OUT)/reports
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  placed=6_final; \
	  target=""; \
	  [ $$step = floorplan-check ] && placed=3_place && target=46; \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step PLACED=$$placed UTILIZATION_TARGET=$$target || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS"

# Only SIGNOFF PASS counts here. An open item on the pending list still
# fails the target, because the design is then not signed off.
signoff-run:
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/stendal_hrc.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT)/full 2>&1 | tee $(SIGNOFF_OUT)/full.log
	tail -n 1 $(SIGNOFF_OUT)/full.log | grep -q "^SIGNOFF PASS"

# clock and cross-ratio reports at both corners on the sign-off parasitics
SIGNOFF_CORNERS = ss:ss_100C_1v60 ff:ff_n40C_1v95
signoff-reports:
	mkdir -p $(SIGNOFF_OUT)/reports
	@failed=""; \
	for entry in $(SIGNOFF_CORNERS); do \
	  corner=$${entry%%:*}; \
	  for report in clock_report cross_ratio_report; do \
	    ODB=$(RESULTS)/6_final.odb CORNER=$$corner SPEF=$(SIGNOFF_OUT)/full/parasitics/$${entry#*:}.spef \
	      SRAM_LIB=$(SRAM).lib openroad -no_init -exit -no_splash -threads $(NUM_CORES) signoff/scripts/$$report.tcl \
	      > $(SIGNOFF_OUT)/reports/$${report}_$$corner.log 2>&1 || failed="$$failed $${report}_$$corner"; \
	    tail -n 1 $(SIGNOFF_OUT)/reports/$${report}_$$corner.log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-reports: FAIL in$$failed"; exit 1; fi

# SRAM pin nets at every sign-off corner in both modes: diodes, span and
# output load
SRAM_PIN_CORNERS = ss:ss_100C_1v60 tt:tt_025C_1v80 ff:ff_n40C_1v95
.PHONY: sram-pin-report
sram-pin-report:
	mkdir -p $(SIGNOFF_OUT)/reports
	@failed=""; \
	for entry in $(SRAM_PIN_CORNERS); do \
	  corner=$${entry%%:*}; \
	  for mode in func shift; do \
	    ODB=$(RESULTS)/6_final.odb CORNER=$$corner SDC=constraints/$$mode.sdc SPEF=$(SIGNOFF_OUT)/full/parasitics/$${entry#*:}.spef \
	      SRAM_LIB=$(SRAM).lib openroad -no_init -exit -no_splash -threads $(NUM_CORES) signoff/scripts/sram_pin_report.tcl \
	      > $(SIGNOFF_OUT)/reports/sram_pin_report_$${corner}_$$mode.log 2>&1 || failed="$$failed $${corner}_$$mode"; \
	    tail -n 3 $(SIGNOFF_OUT)/reports/sram_pin_report_$${corner}_$$mode.log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "sram-pin-report: FAIL in$$failed"; exit 1; fi
