# Hand-off views
# Included by the Makefile, which sets GDC_ROOT, GDC_BUILD, RESULTS,
# PDK_ROOT and SRAM_MACROS.

HANDOFF = $(GDC_BUILD)/handoff
VIEWS_WORK = $(GDC_BUILD)/handoff_work
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_SCHEDULE ?= constraints/skew_schedule.csv
VIEWS_PLAN = constraints/skew_plan.csv
VIEWS_THREADS ?= 2
# Parasitics: extract, or placement to try the views on a placed database
# The placement estimate writes no SPEF; each timing session estimates its
# own parasitics.
VIEWS_PARASITICS ?= extract
ifeq ($(VIEWS_PARASITICS),extract)
VIEWS_SPEF = $(HANDOFF)/gdc_$(1).spef
else ifeq ($(VIEWS_PARASITICS),placement)
VIEWS_SPEF = placement
else
$(error VIEWS_PARASITICS is $(VIEWS_PARASITICS), not extract or placement)
endif
VIEWS_RUN ?= $(lastword $(sort $(basename $(notdir $(wildcard $(GDC_ROOT)/runs/r[0-9]*.rst)))))
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)

# Corners and their extraction rules
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_SHIFT_CORNERS = ss_100C_1v60 ff_n40C_1v95
RULES_ss_100C_1v60 = max
RULES_tt_025C_1v80 = nom
RULES_ff_n40C_1v95 = min
SHORT_ss_100C_1v60 = ss
SHORT_tt_025C_1v80 = tt
SHORT_ff_n40C_1v95 = ff
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
KIT_TECH_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
VIEWS_SRAM_LIBS = $(foreach m,$(SRAM_MACROS),$(GDC_BUILD)/views/$(m)_TT_1p8V_25C.lib)
# The GDS check and its bad view need KLayout's Python module, which the
# kit's tools install with the interpreter that PYTHON_EXE names; python3 on
# PATH may be another (a virtual environment with numpy and pytest alone).
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_VIEW = $(VIEWS_PYTHON) $(GDC_ROOT)/scripts/check_handoff_views.py

VIEWS_SPEF_FILES = $(filter %.spef,$(foreach c,$(VIEWS_CORNERS),$(call VIEWS_SPEF,$(c))))
VIEWS_FILES = $(HANDOFF)/gdc.gds $(HANDOFF)/gdc.lef $(HANDOFF)/gdc.v $(VIEWS_SPEF_FILES) \
  $(foreach c,$(VIEWS_CORNERS),$(HANDOFF)/gdc_func_$(c).lib) \
  $(foreach c,$(VIEWS_SHIFT_CORNERS),$(HANDOFF)/gdc_shift_$(c).lib) \
  $(HANDOFF)/gdc_func.sdc $(HANDOFF)/gdc_shift.sdc $(HANDOFF)/skew_schedule_routed.csv

# Run one openroad session to its own log and time it: $(1) label, $(2) settings, $(3) script
define views_session
	@mkdir -p $(VIEWS_WORK)/logs
	@echo "views: $(1)"
	@start=$$(date +%s); \
	if ! env $(2) $(VIEWS_OPENROAD) $(3) > $(VIEWS_WORK)/logs/$(1).log 2>&1; then \
	  tail -5 $(VIEWS_WORK)/logs/$(1).log; echo "views: $(1) failed, see $(VIEWS_WORK)/logs/$(1).log"; exit 1; \
	fi; \
	echo "$$(date +%H:%M) $(1) $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_WORK)/times.txt
endef

# Run one view's check; a failed check removes the view: $(1) view file, $(2) check arguments
define views_check
	@$(CHECK_VIEW) $(2) || { rm -f $(1); exit 1; }
endef
SPEF_CHECK = spef --spef $(VIEWS_SPEF_FILES)

.PHONY: views views-fault
views: $(HANDOFF)/README.txt
	@cat $(VIEWS_WORK)/times.txt
	@echo "views: PASS, $(words $(VIEWS_FILES)) views in $(HANDOFF)"

# Layout stamp
# The database and GDS have rules of their own in the Makefile, so the views
# follow their content through this stamp and never start the flow.
$(VIEWS_WORK)/layout.hash: FORCE
	@mkdir -p $(VIEWS_WORK)
	@for file in $(VIEWS_ODB) $(VIEWS_GDS); do \
	  if [ ! -s $$file ]; then echo "views: missing or empty input $$file"; exit 1; fi; \
	done
	@{ sha256sum $(VIEWS_ODB) $(VIEWS_GDS); echo $(VIEWS_PARASITICS); } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(VIEWS_WORK)/times.txt; \
	  echo "views: new layout $(VIEWS_ODB)"; fi

# GDS, merged with the SRAM layouts by the flow
$(HANDOFF)/gdc.gds: $(VIEWS_WORK)/layout.hash scripts/check_handoff_views.py
	@mkdir -p $(HANDOFF)
	@start=$$(date +%s); cp $(VIEWS_GDS) $@ && \
	  echo "$$(date +%H:%M) gds $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_WORK)/times.txt
	$(call views_check,$@,gds --gds $@)

# Abstract and power-aware netlist
$(VIEWS_WORK)/abstract.lef $(HANDOFF)/gdc.v &: $(VIEWS_WORK)/layout.hash flow/lib/write_abstract.tcl
	@mkdir -p $(HANDOFF)
	$(call views_session,abstract,VIEWS_ODB=$(VIEWS_ODB) VIEWS_ABSTRACT=$(VIEWS_WORK)/abstract.lef \
	  VIEWS_NETLIST=$(HANDOFF)/gdc.v,$(GDC_ROOT)/flow/lib/write_abstract.tcl)
	$(call views_check,$(HANDOFF)/gdc.v,netlist --netlist $(HANDOFF)/gdc.v)

$(HANDOFF)/gdc.lef: $(VIEWS_WORK)/abstract.lef $(HANDOFF)/gdc.v scripts/handoff_lef.py scripts/check_handoff_views.py
	python3 scripts/handoff_lef.py $(VIEWS_WORK)/abstract.lef $@ --source $(notdir $(VIEWS_ODB))
	$(call views_check,$@,lef --lef $@ --netlist $(HANDOFF)/gdc.v)

# Parasitics of each corner, with the kit's extraction rules
$(HANDOFF)/gdc_%.spef: $(VIEWS_WORK)/layout.hash flow/lib/extract_corner.tcl
	@mkdir -p $(HANDOFF)
	$(call views_session,extract_$*,VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* \
	  VIEWS_RULES=$(RCX_RULES).$(RULES_$*).calibre VIEWS_TECH_LEF=$(KIT_TECH_LEF) VIEWS_SPEF=$@, \
	  $(GDC_ROOT)/flow/lib/extract_corner.tcl)
	@test -s $@ || { echo "views: $@ is empty"; rm -f $@; exit 1; }

$(VIEWS_WORK)/spef.checked: $(VIEWS_WORK)/layout.hash $(VIEWS_SPEF_FILES) scripts/check_handoff_views.py
	$(if $(VIEWS_SPEF_FILES),$(CHECK_VIEW) $(SPEF_CHECK),@echo "views: no SPEF, timing sessions take the placement estimate")
	@touch $@

# Mean clock arrival and timing model of one mode at one corner: $(1) mode, $(2) corner
TIMING_VIEW_SETTINGS = VIEWS_ODB=$(VIEWS_ODB) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
  VIEWS_LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(2).lib $(VIEWS_SRAM_LIBS)" \
  VIEWS_SPEF=$(call VIEWS_SPEF,$(2)) VIEWS_SDC=$(GDC_ROOT)/constraints/gdc_$(1).sdc \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd

$(VIEWS_WORK)/latency_func_%.txt: $(VIEWS_WORK)/spef.checked constraints/gdc_func.sdc flow/lib/write_timing_view.tcl
	$(call views_session,latency_func_$*,$(call TIMING_VIEW_SETTINGS,func,$*) VIEWS_LATENCY=$@, \
	  $(GDC_ROOT)/flow/lib/write_timing_view.tcl)

$(VIEWS_WORK)/latency_shift_%.txt: $(VIEWS_WORK)/spef.checked constraints/gdc_shift.sdc flow/lib/write_timing_view.tcl
	$(call views_session,latency_shift_$*,$(call TIMING_VIEW_SETTINGS,shift,$*) VIEWS_LATENCY=$@, \
	  $(GDC_ROOT)/flow/lib/write_timing_view.tcl)

$(HANDOFF)/gdc_func_%.lib: $(VIEWS_WORK)/spef.checked constraints/gdc_func.sdc flow/lib/write_timing_view.tcl \
  $(HANDOFF)/gdc.v
	$(call views_session,liberty_func_$*,$(call TIMING_VIEW_SETTINGS,func,$*) VIEWS_LIBERTY=$@ \
	  VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_func_$*.sdc, \
	  $(GDC_ROOT)/flow/lib/write_timing_view.tcl)
	$(call views_check,$@,liberty --liberty $@ --netlist $(HANDOFF)/gdc.v --mode func)

$(HANDOFF)/gdc_shift_%.lib: $(VIEWS_WORK)/spef.checked constraints/gdc_shift.sdc flow/lib/write_timing_view.tcl \
  $(HANDOFF)/gdc.v
	$(call views_session,liberty_shift_$*,$(call TIMING_VIEW_SETTINGS,shift,$*) VIEWS_LIBERTY=$@ \
	  VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_shift_$*.sdc, \
	  $(GDC_ROOT)/flow/lib/write_timing_view.tcl)
	$(call views_check,$@,liberty --liberty $@ --netlist $(HANDOFF)/gdc.v --mode shift)

# Integration constraints of each mode
# Each is read in a fresh sta session against the mode's model at every
# corner that has one.
define integration_sdc
	python3 scripts/write_integration_sdc.py --sdc constraints/gdc_$(1).sdc --mode $(1) \
	  --latency $(foreach c,$(2),$(VIEWS_WORK)/latency_$(1)_$(c).txt) \
	  --liberty $(HANDOFF)/gdc_$(1)_$(firstword $(2)).lib --database $(VIEWS_ODB) --out $@
	@for corner in $(2); do \
	  $(CHECK_VIEW) sdc --sdc $@ --mode $(1) --corner $$corner --liberty $(HANDOFF)/gdc_$(1)_$$corner.lib \
	    --kit-liberty $(KIT_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib --work $(VIEWS_WORK)/sdc_check \
	    || { rm -f $@; exit 1; }; \
	done
endef

$(HANDOFF)/gdc_func.sdc: constraints/gdc_func.sdc scripts/write_integration_sdc.py scripts/check_handoff_views.py \
  $(foreach c,$(VIEWS_CORNERS),$(VIEWS_WORK)/latency_func_$(c).txt $(HANDOFF)/gdc_func_$(c).lib)
	$(call integration_sdc,func,$(VIEWS_CORNERS))

$(HANDOFF)/gdc_shift.sdc: constraints/gdc_shift.sdc scripts/write_integration_sdc.py scripts/check_handoff_views.py \
  $(foreach c,$(VIEWS_SHIFT_CORNERS),$(VIEWS_WORK)/latency_shift_$(c).txt $(HANDOFF)/gdc_shift_$(c).lib)
	$(call integration_sdc,shift,$(VIEWS_SHIFT_CORNERS))

# Skew schedule with the routed arrivals of each corner
$(VIEWS_WORK)/arrivals/arrivals_func_%.txt: $(VIEWS_WORK)/spef.checked scripts/clock_arrivals.tcl constraints/gdc_func.sdc
	@mkdir -p $(VIEWS_WORK)/arrivals
	$(call views_session,arrivals_func_$*,ARRIVALS_ODB=$(VIEWS_ODB) ARRIVALS_SPEF=$(filter %.spef,$(call VIEWS_SPEF,$*)) \
	  ARRIVALS_SDC=$(GDC_ROOT)/constraints/gdc_func.sdc ARRIVALS_MODE=func ARRIVALS_CORNER=$(SHORT_$*) \
	  ARRIVALS_LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(VIEWS_SRAM_LIBS)" \
	  ARRIVALS_OUT=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd, \
	  $(GDC_ROOT)/scripts/clock_arrivals.tcl)

$(HANDOFF)/skew_schedule_routed.csv: $(VIEWS_SCHEDULE) $(VIEWS_PLAN) scripts/write_handoff_schedule.py \
  scripts/check_handoff_views.py $(foreach c,$(VIEWS_CORNERS),$(VIEWS_WORK)/arrivals/arrivals_func_$(c).txt)
	@mkdir -p $(VIEWS_WORK)/arrivals/short
	@$(foreach c,$(VIEWS_CORNERS),ln -sf ../arrivals_func_$(c).txt $(VIEWS_WORK)/arrivals/short/arrivals_func_$(SHORT_$(c)).txt;)
	python3 scripts/write_handoff_schedule.py --schedule $(VIEWS_SCHEDULE) --plan $(VIEWS_PLAN) \
	  --arrivals $(VIEWS_WORK)/arrivals/short --out $@
	$(call views_check,$@,schedule --csv $@ --schedule $(VIEWS_SCHEDULE))

# File list
$(HANDOFF)/README.txt: $(VIEWS_FILES) $(VIEWS_WORK)/spef.checked scripts/write_handoff_readme.py
	python3 scripts/write_handoff_readme.py --handoff $(HANDOFF) --run $(VIEWS_RUN) --database $(VIEWS_ODB) \
	  --parasitics $(VIEWS_PARASITICS) --out $@ $(notdir $(VIEWS_FILES))

# Every check on a bad view
# Each planted view must make its check exit 1 with its own FAIL line, so
# that a check failing for another reason does not count.
FAULT = $(VIEWS_WORK)/fault
comma := ,

# Run one check on a planted view: $(1) label, $(2) check arguments, $(3) expected text
define views_fault
	@output=$$($(CHECK_VIEW) $(2) 2>&1); status=$$?; \
	printf '%s\n' "$$output" | grep '^FAIL' || true; \
	if [ $$status -ne 1 ]; then echo "views-fault: $(1): check exited $$status, not 1"; exit 1; fi; \
	if ! printf '%s\n' "$$output" | grep '^FAIL' | grep -qF -- '$(3)'; then \
	  echo "views-fault: $(1): check failed, but not on '$(3)'"; exit 1; fi; \
	echo "views-fault: $(1): check failed, as it must"
endef

views-fault: $(VIEWS_FILES) $(VIEWS_WORK)/spef.checked
	@rm -rf $(FAULT); mkdir -p $(FAULT)
	@echo "views-fault: planting bad views in $(FAULT)"
	@$(VIEWS_PYTHON) -c 'import klayout.db as db, sys; layout = db.Layout(); top = layout.create_cell("gdc"); \
	  cells = {name: layout.create_cell(name) for name in set(sys.argv[2:])}; \
	  [top.insert(db.CellInstArray(cells[name].cell_index(), db.Trans())) for name in sys.argv[2:]]; \
	  layout.write(sys.argv[1])' $(FAULT)/gdc_unmerged.gds $(SRAM_MACROS) \
	  $(foreach copy,1 2 3 4,$(firstword $(SRAM_MACROS)))
	@awk '/^  PIN VDD$$/ { skip = 1 } !skip { print } /^  END VDD$$/ { skip = 0 }' $(HANDOFF)/gdc.lef \
	  > $(FAULT)/gdc_without_vdd.lef
	@awk '/^  OBS$$/ { obs = 1 } obs && /LAYER met3/ { skip = 1 } obs && /LAYER met4/ { skip = 0 } !skip { print }' \
	  $(HANDOFF)/gdc.lef > $(FAULT)/gdc_without_met3_obs.lef
	@awk '!done && sub(/\.vccd1\(VDD\)/, ".vccd1()") { done = 1 } { print }' $(HANDOFF)/gdc.v > $(FAULT)/gdc_sram_unpowered.v
	@sed 's/clock : true;/clock : false;/' $(HANDOFF)/gdc_func_ss_100C_1v60.lib > $(FAULT)/gdc_func_no_clock.lib
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF)/gdc_func.sdc; } > $(FAULT)/gdc_func_sourcing.sdc
	@grep -v 'set_clock_latency -source .*hclk_registers' $(HANDOFF)/gdc_func.sdc > $(FAULT)/gdc_func_no_hclk_latency.sdc
	@grep -v '^hist2_clk1,' $(HANDOFF)/skew_schedule_routed.csv > $(FAULT)/skew_schedule_without_hist2_clk1.csv
	$(call views_fault,GDS without the SRAM layouts,gds --gds $(FAULT)/gdc_unmerged.gds,is an empty cell$(comma) not merged)
	$(call views_fault,LEF without VDD,lef --lef $(FAULT)/gdc_without_vdd.lef --netlist $(HANDOFF)/gdc.v,no PIN VDD)
	$(call views_fault,LEF without met3 obstructions,lef --lef $(FAULT)/gdc_without_met3_obs.lef \
	  --netlist $(HANDOFF)/gdc.v,OBS on met3 covers 0%)
	$(call views_fault,netlist with an SRAM off VDD,netlist --netlist $(FAULT)/gdc_sram_unpowered.v,SRAM supplies)
ifeq ($(VIEWS_PARASITICS),extract)
	@head -c $$(( $$(stat -c %s $(HANDOFF)/gdc_ss_100C_1v60.spef) / 2 )) $(HANDOFF)/gdc_ss_100C_1v60.spef \
	  > $(FAULT)/gdc_ss_100C_1v60_cut.spef
	$(call views_fault,cut SPEF,$(subst $(HANDOFF)/gdc_ss_100C_1v60.spef,$(FAULT)/gdc_ss_100C_1v60_cut.spef,$(SPEF_CHECK)),\
	  the corners annotate different net counts)
endif
	$(call views_fault,model without its clock pins,liberty --liberty $(FAULT)/gdc_func_no_clock.lib \
	  --netlist $(HANDOFF)/gdc.v --mode func,clk_core is not a clock pin)
	$(call views_fault,SDC that sources the sign-off helper,sdc --sdc $(FAULT)/gdc_func_sourcing.sdc --mode func \
	  --corner ss_100C_1v60 --liberty $(HANDOFF)/gdc_func_ss_100C_1v60.lib \
	  --kit-liberty $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib --work $(FAULT)/sdc,in the file)
	$(call views_fault,SDC without hclk latency,sdc --sdc $(FAULT)/gdc_func_no_hclk_latency.sdc --mode func \
	  --corner ss_100C_1v60 --liberty $(HANDOFF)/gdc_func_ss_100C_1v60.lib \
	  --kit-liberty $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib --work $(FAULT)/sdc,no latency stated for hclk)
	$(call views_fault,schedule without hist2_clk1,schedule --csv $(FAULT)/skew_schedule_without_hist2_clk1.csv \
	  --schedule $(VIEWS_SCHEDULE),hist2_clk1 has no row)
ifeq ($(VIEWS_PARASITICS),extract)
	@echo "views-fault: PASS, every check failed on its bad view"
else
	@echo "views-fault: FAIL, the SPEF check was not tried, because the placement estimate writes no SPEF"; exit 1
endif
