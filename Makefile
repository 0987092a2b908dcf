# gdc build

.DEFAULT_GOAL := place

GDC_ROOT := $(abspath .)
GDC_BUILD ?= $(GDC_ROOT)/build/gdc
RESULTS := $(GDC_BUILD)/results
STAMPS := $(GDC_BUILD)/stamps

N_TAPS ?= 4

# The kit flow's final report opens OpenROAD's GUI to save images; without a
# display it needs Qt's offscreen platform, or OpenROAD crashes.
export QT_QPA_PLATFORM = offscreen
NUM_CORES ?= 8
GDC_RTL_FILES ?= $(sort $(wildcard $(GDC_ROOT)/rtl/*.sv))

SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Kit flow
# Results, logs and reports go to one folder each, outside the kit's tree.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(GDC_ROOT)/flow/gdc/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(GDC_BUILD) \
  RESULTS_DIR=$(RESULTS) \
  LOG_DIR=$(GDC_BUILD)/logs \
  REPORTS_DIR=$(GDC_BUILD)/reports \
  OBJECTS_DIR=$(GDC_BUILD)/objects \
  GDC_ROOT=$(GDC_ROOT) \
  GDC_BUILD=$(GDC_BUILD) \
  GDC_RTL_FILES="$(GDC_RTL_FILES)" \
  N_TAPS=$(N_TAPS) \
  NUM_CORES=$(NUM_CORES)

# Stage inputs
# A stage reruns when the hash of its inputs changes, not when a date does.
SYNTH_INPUTS := $(GDC_RTL_FILES) flow/gdc/setup.mk constraints/gdc_flow.sdc \
  scripts/sram_views.py
FLOORPLAN_INPUTS := flow/gdc/setup.mk constraints/gdc_flow.sdc flow/lib/core_area.tcl \
  flow/gdc/floorplan.tcl flow/gdc/pdn.tcl flow/gdc/supplies.tcl flow/lib/scan_replace.tcl flow/lib/macro_check.tcl
PLACE_INPUTS := flow/gdc/setup.mk flow/gdc/config.mk flow/gdc/place.mk constraints/gdc_flow.sdc \
  flow/lib/placement_padding.tcl flow/lib/report_place.tcl \
  flow/gdc/global_place_post.tcl flow/gdc/clock_muxes.tcl flow/lib/scan_stitch.tcl \
  flow/gdc/detail_place_pre.tcl flow/lib/sram_ties.tcl

CTS_INPUTS := flow/gdc/backend.mk flow/gdc/clock.tcl flow/gdc/clock_trunk.tcl flow/gdc/clock_ports.tcl \
  flow/lib/clock_trim.tcl flow/lib/placement_padding.tcl flow/lib/unique_net_names.tcl constraints/skew_plan.csv \
  constraints/gdc_flow.sdc
GRT_INPUTS := flow/gdc/backend.mk flow/gdc/global_route_pre.tcl flow/gdc/global_route_post.tcl
ROUTE_INPUTS := flow/gdc/backend.mk
ECO_INPUTS := flow/gdc/eco.tcl constraints/gdc_flow.sdc flow/lib/clock_trim.tcl flow/lib/extract_corner.tcl
FINAL_INPUTS := flow/gdc/backend.mk

# Write the stamp only when the hash differs, so that its date moves only then
define write_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo "N_TAPS=$(N_TAPS) $(1)"; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Keep a stage database when make is interrupted
.PRECIOUS: $(RESULTS)/%.odb

$(STAMPS)/synth.hash: $(SYNTH_INPUTS) FORCE
	$(call write_stamp)

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash $(FLOORPLAN_INPUTS) FORCE
	$(call write_stamp)

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash $(PLACE_INPUTS) FORCE
	$(call write_stamp)

$(STAMPS)/cts.hash: $(STAMPS)/place.hash $(CTS_INPUTS) FORCE
	$(call write_stamp)

$(STAMPS)/grt.hash: $(STAMPS)/cts.hash $(GRT_INPUTS) FORCE
	$(call write_stamp)

$(STAMPS)/route.hash: $(STAMPS)/grt.hash $(ROUTE_INPUTS) FORCE
	$(call write_stamp)

$(STAMPS)/eco.hash: $(STAMPS)/route.hash $(ECO_INPUTS) FORCE
	$(call write_stamp)

$(STAMPS)/final.hash: $(STAMPS)/eco.hash $(FINAL_INPUTS) FORCE
	$(call write_stamp)

# Synthesis
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash
	python3 scripts/sram_views.py --out $(GDC_BUILD)/views $(SRAM_MACROS)
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	CORE_UTILIZATION_TARGET=0.48 DIE_ASPECT=1.2 CORE_MARGIN_X=10.12 CORE_MARGIN_Y=10.88 \
	SYNTH_ODB=$@ CORE_AREA_MK=$(GDC_BUILD)/core_area.mk \
	  openroad -exit -no_init -no_splash $(GDC_ROOT)/flow/lib/core_area.tcl

# Floorplan, macros, pins, taps, power grid
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash | $(RESULTS)/1_synth.odb
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	# Later stages read the constraints as written, not from memory: the scan
	# flop swap deletes the crossing registers' pins, which leaves their
	# max-delay and hold exceptions in memory with no endpoint at all.
	cp $(GDC_ROOT)/constraints/gdc_flow.sdc $(RESULTS)/2_floorplan.sdc

# Global placement, repair, legalisation
$(RESULTS)/3_place.odb: $(STAMPS)/place.hash | $(RESULTS)/2_floorplan.odb
	$(ORFS) clean_place
	$(ORFS) do-place
	$(MAKE) --no-print-directory place-reports pictures

# Clock trees, root padding, timing repair
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash | $(RESULTS)/3_place.odb
	$(ORFS) clean_cts
	$(ORFS) do-cts
	$(MAKE) --no-print-directory cts-reports cts-pictures skew-schedule

# Global route and antenna repair
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.hash | $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_* $(GDC_BUILD)/logs/5_* $(RESULTS)/6_*
	$(ORFS) do-grt

# Detailed route and filler cells
$(RESULTS)/5_route.odb: $(STAMPS)/route.hash | $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database
# The routed and filled database stays as 5_3_fillcell.odb; the repaired
# one replaces 5_route.odb, which the final stage reads. Two rounds, each
# on parasitics extracted from its input in sessions of their own (see
# flow/gdc/eco.tcl), then a report on the parasitics of the result.
ECO_WORK = $(GDC_BUILD)/eco
ECO_SETTINGS = SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd GDC_ROOT=$(GDC_ROOT) GDC_REPORTS=$(GDC_BUILD)/reports \
  GDC_SDC_FILE=$(GDC_ROOT)/constraints/gdc_flow.sdc HOLD_SLACK_MARGIN=0.15 \
  FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
  DONT_USE_CELLS="$$($(ORFS) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')"

# Extract a database at the slow and fast corners: $(1) database, $(2) tag
define eco_extract
	@echo "eco: extract $(notdir $(1))"
	@env VIEWS_ODB=$(1) VIEWS_CORNER=slow VIEWS_RULES=$(RCX_RULES).max.calibre VIEWS_TECH_LEF=$(KIT_TECH_LEF) \
	  VIEWS_SPEF=$(ECO_WORK)/$(2)_slow.spef openroad -exit -no_init -no_splash -threads 1 \
	  $(GDC_ROOT)/flow/lib/extract_corner.tcl > $(ECO_WORK)/$(2)_slow.log 2>&1 & slow=$$!; \
	env VIEWS_ODB=$(1) VIEWS_CORNER=fast VIEWS_RULES=$(RCX_RULES).min.calibre VIEWS_TECH_LEF=$(KIT_TECH_LEF) \
	  VIEWS_SPEF=$(ECO_WORK)/$(2)_fast.spef openroad -exit -no_init -no_splash -threads 1 \
	  $(GDC_ROOT)/flow/lib/extract_corner.tcl > $(ECO_WORK)/$(2)_fast.log 2>&1 & fast=$$!; \
	wait $$slow; a=$$?; wait $$fast; b=$$?; \
	if [ $$a -ne 0 ] || [ $$b -ne 0 ]; then tail -5 $(ECO_WORK)/$(2)_*.log; echo "eco: extraction of $(2) failed"; exit 1; fi
endef

# One ECO round: $(1) round, $(2) input database, $(3) its extraction tag, $(4) output database
define eco_round
	@echo "eco: round $(1)"
	@env $(ECO_SETTINGS) ECO_ROUND=$(1) ECO_INPUT_ODB=$(2) ECO_SPEF_SLOW=$(ECO_WORK)/$(3)_slow.spef \
	  ECO_SPEF_FAST=$(ECO_WORK)/$(3)_fast.spef ECO_OUTPUT_ODB=$(4) ECO_OUTPUT_SDC=$(basename $(4)).sdc \
	  ECO_LOG=$(ECO_WORK)/$(1).log \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(GDC_ROOT)/flow/gdc/eco.tcl \
	  > $(ECO_WORK)/$(1).log 2>&1 || { tail -20 $(ECO_WORK)/$(1).log; exit 1; }
endef

$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco.hash | $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_*
	$(MAKE) --no-print-directory eco-rounds ECO_INPUT=$(RESULTS)/5_3_fillcell.odb ECO_OUTPUT=$@
	cp $@ $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc

# The rounds from ECO_INPUT to ECO_OUTPUT, with no stage stamps
.PHONY: eco-rounds
eco-rounds:
	@test -n "$(ECO_INPUT)" && test -n "$(ECO_OUTPUT)" || { echo "eco-rounds: set ECO_INPUT and ECO_OUTPUT"; exit 1; }
	rm -rf $(ECO_WORK) $(GDC_BUILD)/reports/eco
	mkdir -p $(ECO_WORK) $(GDC_BUILD)/logs
	$(call eco_extract,$(ECO_INPUT),routed)
	$(call eco_round,trim,$(ECO_INPUT),routed,$(ECO_WORK)/trim.odb)
	$(call eco_extract,$(ECO_WORK)/trim.odb,trim)
	$(call eco_round,repair,$(ECO_WORK)/trim.odb,trim,$(ECO_OUTPUT))
	$(call eco_extract,$(ECO_OUTPUT),repair)
	$(call eco_round,report,$(ECO_OUTPUT),repair,)
	@for mend in mend:repair mend2:mend; do \
	  if grep -Eq '^after .*(violations [1-9]|setup +-|hold +-)' $(GDC_BUILD)/reports/eco/summary.txt; then \
	    $(MAKE) --no-print-directory eco-mend ECO_OUTPUT=$(ECO_OUTPUT) MEND=$${mend%:*} PREVIOUS=$${mend#*:} || exit 1; \
	  fi; \
	done
	$(MAKE) --no-print-directory eco-log

# One more repair round when the report round finds a miss, twice at most
# The report round reads the route that followed the repair, and the repair
# leaves some nets between its slew margin and the limit: a trial of the
# rounds of b2790bc on r15's routed database ended with three pins of one
# net at 0.75 ns of slew at ss, 0.749 ns after the trim round already. Each
# round's route moves the broadcast of u_code's reference bit by up to
# 0.2 ns and can leave one more pin over the slew limit, so a second round
# (mend2) follows when the first leaves a miss.
# MEND names the round, PREVIOUS the round whose output it repairs.
MEND ?= mend
PREVIOUS ?= repair
.PHONY: eco-mend
eco-mend:
	mv $(ECO_OUTPUT) $(ECO_WORK)/$(PREVIOUS).odb
	mv $(basename $(ECO_OUTPUT)).sdc $(ECO_WORK)/$(PREVIOUS).sdc
	mv $(ECO_WORK)/report.log $(ECO_WORK)/report_$(PREVIOUS).log
	sed -i "s/^after         /$$(printf '%-14s' '$(PREVIOUS) after')/" $(GDC_BUILD)/reports/eco/summary.txt
	$(call eco_round,$(MEND),$(ECO_WORK)/$(PREVIOUS).odb,$(PREVIOUS),$(ECO_OUTPUT))
	$(call eco_extract,$(ECO_OUTPUT),$(MEND))
	$(call eco_round,report,$(ECO_OUTPUT),$(MEND),)

# The stage's log, every round in turn, and its summary
.PHONY: eco-log
eco-log:
	cat $(ECO_WORK)/trim.log $(ECO_WORK)/repair.log \
	  $$(ls $(ECO_WORK)/report_repair.log $(ECO_WORK)/mend.log $(ECO_WORK)/report_mend.log $(ECO_WORK)/mend2.log 2>/dev/null) \
	  $(ECO_WORK)/report.log > $(GDC_BUILD)/logs/5_4_eco.log
	cat $(GDC_BUILD)/reports/eco/summary.txt

# Resume the ECO at a mend round (MEND, PREVIOUS as for eco-mend), from
# the stage's database of the round before it, after a stop: the stage
# stamp is brought up to date first, so that make goes on from the final
# stage after it. PREVIOUS=repair starts from build/gdc/eco/repair.odb,
# which eco-mend left there; a later round starts from 5_4_eco.odb.
.PHONY: eco-resume-mend
eco-resume-mend: $(STAMPS)/eco.hash
	if [ "$(PREVIOUS)" = repair ]; then \
	  test -s $(ECO_WORK)/repair.odb && sed -i '/^mend before/d' $(GDC_BUILD)/reports/eco/summary.txt && \
	  $(MAKE) --no-print-directory eco-resume-round; \
	else \
	  $(MAKE) --no-print-directory eco-mend ECO_OUTPUT=$(RESULTS)/5_4_eco.odb; \
	fi
	$(MAKE) --no-print-directory eco-log
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc

.PHONY: eco-resume-round
eco-resume-round:
	$(call eco_round,$(MEND),$(ECO_WORK)/$(PREVIOUS).odb,$(PREVIOUS),$(RESULTS)/5_4_eco.odb)
	$(call eco_extract,$(RESULTS)/5_4_eco.odb,$(MEND))
	$(call eco_round,report,$(RESULTS)/5_4_eco.odb,$(MEND),)

# Final database, netlist, parasitics and GDS
$(RESULTS)/6_final.odb: $(STAMPS)/final.hash | $(RESULTS)/5_4_eco.odb
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(MAKE) --no-print-directory final-reports final-pictures

.PHONY: cts grt route eco final
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
eco: $(RESULTS)/5_4_eco.odb
final: $(RESULTS)/6_final.odb

# Placed timing in each sign-off mode at both corners
SLOW_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach m,$(SRAM_MACROS),$(GDC_BUILD)/views/$(m)_TT_1p8V_25C.lib)
FAST_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(foreach m,$(SRAM_MACROS),$(GDC_BUILD)/views/$(m)_TT_1p8V_25C.lib)

# Timing of one stage's database in each sign-off mode: $(1) stage, $(2) extra settings
define stage_reports
	for mode in func shift; do \
	  PLACE_ODB=$(RESULTS)/$(1).odb STAGE=$(1) MODE=$$mode MODE_SDC=$(GDC_ROOT)/constraints/gdc_$$mode.sdc $(2) \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd GDC_REPORTS=$(GDC_BUILD)/reports \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(GDC_ROOT)/flow/lib/report_stage.tcl \
	    > $(GDC_BUILD)/logs/$(1)_report_$$mode.log 2>&1 || exit 1; \
	done
	cat $(GDC_BUILD)/reports/$(1)_slack_func.txt $(GDC_BUILD)/reports/$(1)_slack_shift.txt
endef

.PHONY: place-reports cts-reports final-reports
place-reports:
	$(call stage_reports,3_place)

cts-reports:
	$(call stage_reports,4_cts)

final-reports:
	$(call stage_reports,6_final,SPEF_FILE=$(RESULTS)/6_final.spef)

# Placement and congestion pictures
KIT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach m,$(SRAM_MACROS),$(GDC_BUILD)/views/$(m).lef)

.PHONY: pictures
pictures:
	PLACE_ODB=$(RESULTS)/3_place.odb PLACE_DEF=$(RESULTS)/3_place.def \
	PLACE_RUDY=$(GDC_BUILD)/reports/3_place_rudy.txt \
	  openroad -exit -no_init -no_splash $(GDC_ROOT)/flow/lib/place_export.tcl
	klayout -zz -r scripts/place_pictures.py -rd def_file=$(RESULTS)/3_place.def \
	  -rd rudy=$(GDC_BUILD)/reports/3_place_rudy.txt -rd out=$(GDC_BUILD)/reports \
	  -rd lefs="$(KIT_LEFS)"

# Supply feed points for sign-off, from the floorplan's grid
.PHONY: power-sources
power-sources:
	POWER_ODB=$(RESULTS)/2_floorplan.odb POWER_SOURCES=$(GDC_ROOT)/signoff/gdc.sources.toml \
	  openroad -exit -no_init -no_splash $(GDC_ROOT)/flow/lib/power_sources.tcl

# Pictures of the clock tree and the routed layout
include flow/pictures.mk

# The project's own checks of what sign-off does not measure
include flow/checks.mk

# Four-state reset check of the netlists
include tests/four_state.mk

# Hand-off views for chip integration
include flow/views.mk

# Scan flush on the final netlist, and on a copy with chain 3 broken
.PHONY: scan-flush scan-flush-fault
scan-flush:
	python3 tests/scan_flush.py --netlist $(RESULTS)/6_final.v --build $(GDC_BUILD)/scan_flush \
	  --lengths $(GDC_BUILD)/reports/scan_chains_measured.txt

scan-flush-fault:
	python3 tests/scan_flush.py --netlist $(RESULTS)/6_final.v --build $(GDC_BUILD)/scan_flush \
	  --break-chain 3 --expect-fail

# The same flush on the placed netlist, for every landing
.PHONY: scan-flush-place
scan-flush-place: place
	@mkdir -p $(GDC_BUILD)/scan_flush_place
	echo 'read_db $(RESULTS)/3_place.odb; write_verilog $(GDC_BUILD)/scan_flush_place/3_place.v' \
	  > $(GDC_BUILD)/scan_flush_place/write_netlist.tcl
	openroad -exit -no_init -no_splash $(GDC_BUILD)/scan_flush_place/write_netlist.tcl
	python3 tests/scan_flush.py --netlist $(GDC_BUILD)/scan_flush_place/3_place.v \
	  --build $(GDC_BUILD)/scan_flush_place --lengths $(GDC_BUILD)/reports/scan_chains_placed.txt

.PHONY: synth floorplan place early
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# Constraints and taps on the placed database
early: place
	signoff run signoff/gdc.toml --early $(RESULTS)/3_place.odb

.PHONY: clean-flow
clean-flow:
	rm -rf $(GDC_BUILD)

# Tests
# The README's test command. The flow runs through global placement while
# sign-off's function checks (lock, design, bench, coverage, mutants) run
# beside it, and the model, vector and own-check tests run at the start.
# The synthesised netlist gets the four-state reset check and its fault
# while the flow goes on to placement. The placed database then gets the
# early constraint check, and a copy with chains stitched by scan_stitch.tcl
# gets the floorplan and scan check, its faults and a scan flush. Each part
# writes its own log in $(TEST_LOGS) and reports its time; every part runs,
# and the test fails at the end if one failed.
TEST_PARTS = test-model test-vectors test-own-checks test-function test-four-state test-early test-scan
TEST_LOGS = $(GDC_BUILD)/test
TEST_STITCHED = $(TEST_LOGS)/3_3_place_gp_stitched
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8

# Cores
# The flow takes half the machine, at most 8, and sign-off the rest. The
# flow uses one core until global placement, which leaves room for the
# short tests. After it, the early check and the scan checks share the
# flow's cores.
TEST_CORES ?= $(shell nproc)
TEST_FLOW_CORES ?= $(shell n=$$(( ($(TEST_CORES) + 1) / 2 )); echo $$(( n > 8 ? 8 : n )))
TEST_SIGNOFF_CORES ?= $(shell n=$$(( $(TEST_CORES) - $(TEST_FLOW_CORES) )); echo $$(( n < 1 ? 1 : n )))
TEST_SCAN_CORES = $(shell echo $$(( $(TEST_FLOW_CORES) > 3 ? 2 : 1 )))
TEST_EARLY_CORES = $(shell n=$$(( $(TEST_FLOW_CORES) - $(TEST_SCAN_CORES) )); echo $$(( n < 1 ? 1 : n )))

# Run one part into its log and report its time: $(1) part, $(2) command
test_run = mkdir -p $(TEST_LOGS); start=$$(date +%s); echo "test: $(1) started"; \
  if $(2) > $(TEST_LOGS)/$(1).log 2>&1; then \
    echo "test: $(1) passed in $$(( $$(date +%s) - start )) s"; \
  else \
    tail -n 40 $(TEST_LOGS)/$(1).log; \
    echo "test: $(1) FAILED after $$(( $$(date +%s) - start )) s, log $(TEST_LOGS)/$(1).log"; false; \
  fi

# The parts run in a sub-make of their own, in parallel and to the end.
.PHONY: test $(TEST_PARTS) test-synth test-flow
test:
	@echo "test: $(TEST_CORES) cores, flow $(TEST_FLOW_CORES), sign-off $(TEST_SIGNOFF_CORES); logs in $(TEST_LOGS)"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -k -j 8 $(TEST_PARTS); then \
	  echo "test: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "test: FAIL after $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

# Each sub-make below runs with -j1, since the kit flow's steps must not
# run in parallel.
test-model:
	@$(call test_run,model-test,$(MAKE) --no-print-directory -j1 model-test)

test-vectors:
	@$(call test_run,vectors-check,$(MAKE) --no-print-directory -j1 vectors-check)

test-own-checks:
	@$(call test_run,checks-fault,$(MAKE) --no-print-directory -j1 checks-fault)

test-function:
	@$(call test_run,signoff-function,$(MAKE) --no-print-directory -j1 signoff-function SIGNOFF_JOBS=$(TEST_SIGNOFF_CORES))

# The flow's two parts run one after the other, into the same folder
test-synth:
	@$(call test_run,synth,$(MAKE) --no-print-directory -j1 synth NUM_CORES=$(TEST_FLOW_CORES))

test-flow: test-synth
	@$(call test_run,flow,$(MAKE) --no-print-directory -j1 place-gp NUM_CORES=$(TEST_FLOW_CORES))

test-four-state: test-synth
	@failed=""; \
	$(call test_run,four-state,$(MAKE) --no-print-directory -j1 four-state FOUR_STATE_STAGES=1_synth) \
	  || failed="$$failed four-state"; \
	$(call test_run,four-state-fault,$(MAKE) --no-print-directory -j1 four-state-fault) \
	  || failed="$$failed four-state-fault"; \
	if [ -n "$$failed" ]; then echo "test: four-state checks FAILED:$$failed"; exit 1; fi

test-early: test-flow
	@$(call test_run,early,signoff run signoff/gdc.toml --early $(RESULTS)/3_3_place_gp.odb \
	  -j $(TEST_EARLY_CORES) --out $(SIGNOFF_OUT)/gdc.early)

test-scan: test-flow
	@failed=""; \
	$(call test_run,scan-stitch,$(MAKE) --no-print-directory -j1 scan-stitch-gp) || failed="$$failed scan-stitch"; \
	$(call test_run,floorplan-check,$(MAKE) --no-print-directory -j1 floorplan-check \
	  FLOORPLAN_CHECK_ODB=$(TEST_STITCHED).odb) || failed="$$failed floorplan-check"; \
	$(call test_run,floorplan-check-fault,$(MAKE) --no-print-directory -j1 floorplan-check-fault \
	  FLOORPLAN_CHECK_ODB=$(TEST_STITCHED).odb) || failed="$$failed floorplan-check-fault"; \
	$(call test_run,scan-flush,python3 tests/scan_flush.py --netlist $(TEST_STITCHED).v \
	  --build $(GDC_BUILD)/scan_flush_gp --lengths $(TEST_LOGS)/scan_chains_flushed.txt \
	  --jobs $(TEST_SCAN_CORES)) || failed="$$failed scan-flush"; \
	if [ -n "$$failed" ]; then echo "test: scan checks FAILED:$$failed"; exit 1; fi

# Global placement alone
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.hash | $(RESULTS)/2_floorplan.odb
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Chains stitched on a copy of the globally placed database, with its netlist
# It reads the placed database as it stands, with no rule to rebuild it,
# because the early check reads the same file at the same time.
.PHONY: place-gp scan-stitch-gp
place-gp: $(RESULTS)/3_3_place_gp.odb

scan-stitch-gp:
	@mkdir -p $(TEST_LOGS)/reports
	echo 'read_db $(RESULTS)/3_3_place_gp.odb; source $(GDC_ROOT)/flow/lib/scan_stitch.tcl; write_db $(TEST_STITCHED).odb; write_verilog $(TEST_STITCHED).v' \
	  > $(TEST_LOGS)/scan_stitch.tcl
	GDC_ROOT=$(GDC_ROOT) GDC_REPORTS=$(TEST_LOGS)/reports \
	  openroad -exit -no_init -no_splash $(TEST_LOGS)/scan_stitch.tcl

.PHONY: model-test vectors-check bench-test signoff-function
model-test:
	python3 -m pytest -q model/test_gdc_model.py

vectors-check:
	python3 tests/gen_vectors.py --check

bench-test:
	sh tests/run_bench.sh

signoff-function:
	signoff run signoff/gdc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

# Every result from a clean checkout
# Sign-off, then the project's own checks; every step runs, and make fails
# at the end if one of them failed. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
.PHONY: signoff
signoff: final
	@failed=""; \
	signoff run signoff/gdc.toml --out build/signoff/gdc -j $(NUM_CORES) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory scan-flush || failed="$$failed scan-flush"; \
	$(MAKE) --no-print-directory scan-flush-fault || failed="$$failed scan-flush-fault"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory checks-fault || failed="$$failed checks-fault"; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	$(MAKE) --no-print-directory views-fault || failed="$$failed views-fault"; \
	$(MAKE) --no-print-directory four-state || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory four-state-fault || failed="$$failed four-state-fault"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi

# Floorplan and scan check
# The fault target flips u_kstate in memory and passes only if the check
# then fails on that macro's orientation.
FLOORPLAN_CHECK_ODB ?= $(RESULTS)/3_place.odb
FLOORPLAN_CHECK = FLOORPLAN_CHECK_ODB=$(FLOORPLAN_CHECK_ODB) SYNTH_ODB=$(RESULTS)/1_synth.odb \
  CORE_AREA_MK=$(GDC_BUILD)/core_area.mk \
  openroad -exit -no_init -no_splash $(GDC_ROOT)/flow/lib/check_floorplan.tcl

.PHONY: floorplan-check floorplan-check-fault
floorplan-check:
	$(FLOORPLAN_CHECK)

floorplan-check-fault:
	@output=$$(FLOORPLAN_CHECK_FAULT=flip $(FLOORPLAN_CHECK) 2>&1); status=$$?; \
	printf '%s\n' "$$output"; \
	if [ $$status -ne 1 ]; then echo "floorplan-check-fault: check exited $$status on a flipped u_kstate, not 1"; exit 1; fi; \
	if ! printf '%s\n' "$$output" | grep -q '^FLOORPLAN CHECK FAIL: u_kstate orientation MX, not R0'; then \
	  echo "floorplan-check-fault: check failed, but not on the flipped u_kstate"; exit 1; fi; \
	echo "floorplan-check-fault: check failed on the flipped u_kstate, as it must"
	@output=$$(FLOORPLAN_CHECK_FAULT=lockup $(FLOORPLAN_CHECK) 2>&1); status=$$?; \
	printf '%s\n' "$$output" | grep 'FAIL\|fault'; \
	if [ $$status -ne 1 ]; then echo "floorplan-check-fault: check exited $$status without the lockup latch, not 1"; exit 1; fi; \
	for rule in 'without a lockup latch' 'passes 0 lockup latches, not 1'; do \
	  if ! printf '%s\n' "$$output" | grep -q "$$rule"; then \
	    echo "floorplan-check-fault: check failed, but not on the missing lockup latch ($$rule)"; exit 1; fi; \
	done; \
	echo "floorplan-check-fault: check failed on the missing lockup latch, as it must"
	@output=$$(FLOORPLAN_CHECK_FAULT=tails $(FLOORPLAN_CHECK) 2>&1); status=$$?; \
	printf '%s\n' "$$output" | grep 'FAIL\|fault'; \
	if [ $$status -ne 1 ]; then echo "floorplan-check-fault: check exited $$status on misplaced tails, not 1"; exit 1; fi; \
	for rule in 'not on the core tree' 'synchroniser stage or reset copy' 'in scheduled group' \
	  'from scan_out\[2\], over 300 um' 'changes clock tree 2 times' 'captures data launched on the register tree' \
	  'flops off the core tree, outside chain 0' 'not on the register tree'; do \
	  if ! printf '%s\n' "$$output" | grep -q "$$rule"; then \
	    echo "floorplan-check-fault: check missed the misplaced tails ($$rule)"; exit 1; fi; \
	done; \
	echo "floorplan-check-fault: check failed on every misplaced tail, as it must"
	@output=$$(FLOORPLAN_CHECK_FAULT=balance $(FLOORPLAN_CHECK) 2>&1); status=$$?; \
	printf '%s\n' "$$output" | grep 'FAIL\|fault'; \
	if [ $$status -ne 1 ]; then echo "floorplan-check-fault: check exited $$status on unbalanced chains, not 1"; exit 1; fi; \
	if ! printf '%s\n' "$$output" | grep -q 'differ by more than 10%'; then \
	  echo "floorplan-check-fault: check failed, but not on the unbalanced chains"; exit 1; fi; \
	echo "floorplan-check-fault: check failed on the unbalanced chains, as it must"
