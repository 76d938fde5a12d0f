# Own checks of the final netlist and database, beside the sign-off

PYTHON ?= python3
CHECK_NETLIST ?= build/flow/6_final.v
CHECK_ODB ?= build/flow/6_final.odb
CHECK_CONFIG ?= flow/config.mk
CHECK_BUILD ?= build/checks
CHECK_LOCATE ?=
# utilization band in percent
CHECK_UTILIZATION ?= 45 55
CHECK_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECK_MAKE = $(MAKE) --no-print-directory -f $(CHECK_SCRIPTS)/checks.mk CHECK_NETLIST=$(CHECK_NETLIST) \
  CHECK_ODB=$(CHECK_ODB) CHECK_CONFIG=$(CHECK_CONFIG) CHECK_BUILD=$(CHECK_BUILD) \
  CHECK_LOCATE="$(CHECK_LOCATE)" CHECK_UTILIZATION="$(CHECK_UTILIZATION)"

.PHONY: scan-shift four-state targets own-checks

scan-shift:
	$(PYTHON) $(CHECK_SCRIPTS)/scan_shift.py --netlist $(CHECK_NETLIST) --odb $(CHECK_ODB) \
	  --work $(CHECK_BUILD)/scan_shift $(foreach name,$(CHECK_LOCATE),--locate '$(name)')

four-state:
	$(CHECK_SCRIPTS)/four_state.sh $(CHECK_NETLIST) $(CHECK_BUILD)/four_state

targets:
	openroad -no_init -no_splash -threads 4 -exit -python $(CHECK_SCRIPTS)/targets.py --odb $(CHECK_ODB) \
	  --config $(CHECK_CONFIG) --work $(CHECK_BUILD)/targets --utilization $(CHECK_UTILIZATION)

# Every check runs even after one has failed, and the count is the last line.
own-checks:
	@passed=0; failed=0; \
	for check in scan-shift four-state targets; do \
	  if $(CHECK_MAKE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
