METRICS_DB ?= build/l1d/7_final.odb
METRICS_SPEF ?=
METRICS_LOGS ?= $(BUILD)/logs/metrics
METRICS_OPENROAD := openroad -exit -no_init -threads 2
METRICS := utilization slvt skew scan

.PHONY: check-metrics $(addprefix check-,$(METRICS))

check-metrics: $(addprefix check-,$(METRICS))

# each check on the database, then its bad cases, every one of which must fail it
$(addprefix check-,$(METRICS)): check-%:
	mkdir -p $(METRICS_LOGS)
	test -n "$(wildcard tests/cases/$*_*.tcl)" || { echo "check-$*: no bad cases"; exit 1; }
	IN_DB=$(METRICS_DB) SPEF=$(METRICS_SPEF) $(METRICS_OPENROAD) -log $(METRICS_LOGS)/$*.log scripts/check_$*.tcl
	IN_DB=$(METRICS_DB) SPEF=$(METRICS_SPEF) bash scripts/expect_fail.sh $(METRICS_LOGS) $(wildcard tests/cases/$*_*.tcl)
