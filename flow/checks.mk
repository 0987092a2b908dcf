# Project checks on the routed design

CHECKS_DIR = $(GDC_BUILD)/reports/checks
CHECKS_ODB ?= $(RESULTS)/6_final.odb
# Parasitics come from sign-off's extraction of each corner when it exists,
# else from the flow's SPEF beside the database (one corner), else from
# placement. '{corner}' stands for the corner's full name.
SIGNOFF_SPEF_DIR = $(GDC_ROOT)/build/signoff/gdc/parasitics
CHECKS_SPEF ?= $(if $(wildcard $(SIGNOFF_SPEF_DIR)/ss_100C_1v60.spef),$(SIGNOFF_SPEF_DIR)/{corner}.spef,$(or $(wildcard $(basename $(CHECKS_ODB)).spef),none))
SCAN_CHAINS_MEASURED ?= $(GDC_BUILD)/reports/scan_chains_measured.txt
SKEW_SCHEDULE = $(GDC_ROOT)/constraints/skew_schedule.csv
CHECK_NAMES = utilization clock_tree skew_schedule hold_buffers scan_balance
CHECK_CASES = $(GDC_ROOT)/tests/cases/checks
CHECK_SCRIPTS = $(GDC_ROOT)/scripts
CLOCK_INPUTS = --pdk-root $(PDK_ROOT) --views $(GDC_BUILD)/views

# Run one check, keep its report and its exit status
define run_check
	@mkdir -p $(CHECKS_DIR)/work
	@rm -f $(CHECKS_DIR)/$(1).txt
	@{ $(2) 2>&1; echo $$? > $(CHECKS_DIR)/work/$(1).status; } | tee $(CHECKS_DIR)/$(1).txt
	@exit $$(cat $(CHECKS_DIR)/work/$(1).status)
endef

.PHONY: checks checks-fault skew-schedule $(addprefix check-,$(CHECK_NAMES))

# Run every check, each to its own report, and fail at the end if one failed
checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	  echo "checks: $$name"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed (reports in $(CHECKS_DIR))"; exit 1; fi; \
	echo "checks: PASS, reports in $(CHECKS_DIR)"

check-utilization:
	$(call run_check,utilization,python3 $(CHECK_SCRIPTS)/check_utilization.py --run \
	  --synth-odb $(RESULTS)/1_synth.odb --floorplan-odb $(RESULTS)/2_floorplan.odb \
	  --synth-dump $(CHECKS_DIR)/work/synth_instances.txt --floorplan-dump $(CHECKS_DIR)/work/floorplan_instances.txt)

# The clock tree check dumps arrivals in both modes at three corners; the
# schedule check reuses its func dumps while they are newer than the database.
check-clock_tree:
	$(call run_check,clock_tree,python3 $(CHECK_SCRIPTS)/check_clock_tree.py --run --odb $(CHECKS_ODB) \
	  --spef $(CHECKS_SPEF) --arrivals $(CHECKS_DIR)/arrivals --schedule $(SKEW_SCHEDULE) $(CLOCK_INPUTS))

check-skew_schedule:
	$(call run_check,skew_schedule,python3 $(CHECK_SCRIPTS)/check_skew_schedule.py --run --odb $(CHECKS_ODB) \
	  --spef $(CHECKS_SPEF) --arrivals $(CHECKS_DIR)/arrivals --schedule $(SKEW_SCHEDULE) $(CLOCK_INPUTS))

check-hold_buffers:
	$(call run_check,hold_buffers,python3 $(CHECK_SCRIPTS)/check_hold_buffers.py --run --odb $(CHECKS_ODB) \
	  --dump $(CHECKS_DIR)/work/final_instances.txt)

check-scan_balance:
	$(call run_check,scan_balance,python3 $(CHECK_SCRIPTS)/check_scan_balance.py $(SCAN_CHAINS_MEASURED))

# Skew schedule from the placed clock tree
skew-schedule:
	@mkdir -p $(CHECKS_DIR)/schedule
	@{ python3 $(CHECK_SCRIPTS)/write_skew_schedule.py --run --odb $(RESULTS)/4_cts.odb \
	  --arrivals $(CHECKS_DIR)/schedule/arrivals --out $(SKEW_SCHEDULE) $(CLOCK_INPUTS) 2>&1; \
	  echo $$? > $(CHECKS_DIR)/schedule/status; } | tee $(CHECKS_DIR)/schedule/write_skew_schedule.txt
	@exit $$(cat $(CHECKS_DIR)/schedule/status)

# Every check on its bad inputs
# A case passes only when its check exits non-zero with a FAIL line that
# holds the case's expected text, so that a check failing for another
# reason does not count.
checks-fault:
	@mkdir -p $(CHECKS_DIR)/fault
	@cases=0; wrong=""; seen=""; \
	for case in $(sort $(dir $(wildcard $(CHECK_CASES)/*/*/expect))); do \
	  case=$${case%/}; check=$$(basename $$(dirname $$case)); label=$$check/$$(basename $$case); \
	  report=$(CHECKS_DIR)/fault/$$check.$$(basename $$case).txt; \
	  case $$check in \
	    utilization) command="check_utilization.py --synth-dump $$case/synth.txt --floorplan-dump $$case/floorplan.txt";; \
	    clock_tree) command="check_clock_tree.py --arrivals $$case --schedule $$case/schedule.csv";; \
	    skew_schedule) command="check_skew_schedule.py --arrivals $$case --schedule $$case/schedule.csv";; \
	    write_skew_schedule) command="write_skew_schedule.py --arrivals $$case --out $(CHECKS_DIR)/fault/skew_schedule.csv";; \
	    hold_buffers) command="check_hold_buffers.py --dump $$case/instances.txt";; \
	    scan_balance) command="check_scan_balance.py $$case/chains.txt";; \
	    *) echo "checks-fault: $$label: no check named $$check"; wrong="$$wrong $$label"; continue;; \
	  esac; \
	  cases=$$((cases + 1)); seen="$$seen $$check"; \
	  expect=$$(grep -v '^#' $$case/expect); \
	  python3 $(CHECK_SCRIPTS)/$$command > $$report 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep '^FAIL\|^miss:' $$report | grep -qF "$$expect"; then \
	    echo "checks-fault: $$label failed as it must: $$(grep '^FAIL' $$report)"; \
	  else \
	    echo "checks-fault: $$label exited $$status without a FAIL on '$$expect', see $$report"; \
	    wrong="$$wrong $$label"; \
	  fi; \
	done; \
	for check in $(CHECK_NAMES) write_skew_schedule; do \
	  case " $$seen " in *" $$check "*) ;; *) echo "checks-fault: no bad input for $$check"; wrong="$$wrong $$check";; esac; \
	done; \
	if [ -n "$$wrong" ]; then echo "checks-fault: FAIL:$$wrong"; exit 1; fi; \
	echo "checks-fault: PASS, $$cases bad inputs each made its check fail"
