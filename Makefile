include flow/settings.mk

# OpenROAD orders some objects by their addresses, which depend on address
# randomization, on the process environment and on the length of the paths
# that a run holds, the checkout's among them. Every OpenROAD run of the flow
# goes through flow/fixed_env.sh: randomization off, a fixed environment, and
# the checkout and build/ seen at one fixed path (README, section
# Repeatability).
OPENROAD := flow/fixed_env.sh $(OPENROAD)

SDC := constraints/func.sdc
RTL := $(wildcard rtl/*.sv)
SETTINGS := flow/settings.mk flow/settings.tcl flow/fixed_env.sh
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

.PHONY: all libs synth floorplan pdn gplace place cts grt route eco patch ci-flow check-floorplan early ci model bench clean signoff
.DELETE_ON_ERROR:
.NOTPARALLEL:

all: place

libs: $(LIBS)
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
gplace: $(BUILD)/4_1_gplace.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_1_grt.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_2_eco.odb
patch: $(BUILD)/6_3_patch.odb
ci-flow: gplace

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	mkdir -p $(@D)
	cp $< $@

# Stage reuse by content. Each stage depends on a stamp that holds the hashes
# of its inputs (scripts, netlist, SDC, settings, libraries, the upstream
# database) and the tool versions. The stamp is rewritten only when that
# content changes, so a fresh checkout, whose files all have new dates, redoes
# nothing, and a kept build/ is redone from the first stage whose inputs changed.
STAMPS := $(BUILD)/stamps
TOOL_VERSIONS := $(shell openroad -version 2>&1 | head -1; $(YOSYS) -V 2>&1 | head -1)
LATE := flow/late.tcl flow/place_reports.tcl $(SETTINGS) $(LIBS) $(SDC)

STAGE_IN_1_synth := flow/synth.tcl design.json $(RTL) $(SETTINGS) $(LIBS)
STAGE_IN_2_floorplan := $(BUILD)/1_synth.v flow/floorplan.tcl $(SETTINGS)
STAGE_IN_3_pdn := $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/bumps.tcl $(SETTINGS)
STAGE_IN_4_1_gplace := $(BUILD)/3_pdn.odb $(SDC) flow/gplace.tcl flow/scan.tcl flow/place_reports.tcl $(SETTINGS) $(LIBS)
STAGE_IN_4_place := $(BUILD)/4_1_gplace.odb $(SDC) flow/place.tcl flow/place_reports.tcl $(SETTINGS) $(LIBS)
STAGE_IN_5_cts := $(BUILD)/4_place.odb flow/cts.tcl flow/scan.tcl $(LATE)
STAGE_IN_6_1_grt := $(BUILD)/5_cts.odb flow/grt.tcl $(LATE)
STAGE_IN_6_route := $(BUILD)/6_1_grt.odb flow/route.tcl $(LATE)
STAGE_IN_6_2_eco := $(BUILD)/6_route.odb flow/eco.tcl $(LATE)
STAGE_IN_6_3_patch := $(BUILD)/6_2_eco.odb flow/patch.tcl flow/patch_route.py flow/patch_check.py $(LATE)
STAGES := 1_synth 2_floorplan 3_pdn 4_1_gplace 4_place 5_cts 6_1_grt 6_route 6_2_eco 6_3_patch

.PHONY: FORCE
FORCE:

# the stamp's prerequisites are built first; its recipe runs every time
define stage_stamp
$(STAMPS)/$(1).sum: $$(STAGE_IN_$(1)) FORCE
endef
$(foreach stage,$(STAGES),$(eval $(call stage_stamp,$(stage))))

$(STAMPS)/%.sum:
	@mkdir -p $(@D)
	@{ sha256sum $(STAGE_IN_$*) && echo "tools: $(TOOL_VERSIONS)"; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stage $*: inputs changed, stage is redone"; fi

$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sum
	mkdir -p $(LOGS)
	DESIGN_JSON=design.json TOP_PARAMETERS="$(TOP_PARAMETERS)" NETLIST=$@ \
	$(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sum
	mkdir -p $(LOGS) $(REPORTS)
	NETLIST=$(BUILD)/1_synth.v OUT_DB=$@ REPORTS=$(REPORTS) \
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_pdn.odb: $(STAMPS)/3_pdn.sum
	mkdir -p $(LOGS) $(REPORTS)
	IN_DB=$(BUILD)/2_floorplan.odb OUT_DB=$@ REPORTS=$(REPORTS) \
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/pdn.tcl

$(BUILD)/4_1_gplace.odb: $(STAMPS)/4_1_gplace.sum
	mkdir -p $(LOGS) $(REPORTS)
	IN_DB=$(BUILD)/3_pdn.odb SDC=$(SDC) GPLACE_DB=$@ REPORTS=$(REPORTS) \
	$(OPENROAD) -log $(LOGS)/4_1_gplace.log flow/gplace.tcl

$(BUILD)/4_place.odb: $(STAMPS)/4_place.sum
	mkdir -p $(LOGS) $(REPORTS)
	IN_DB=$(BUILD)/4_1_gplace.odb SDC=$(SDC) OUT_DB=$@ REPORTS=$(REPORTS) \
	$(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl

$(BUILD)/5_cts.odb: $(STAMPS)/5_cts.sum
	mkdir -p $(LOGS) $(REPORTS)
	IN_DB=$(BUILD)/4_place.odb SDC=$(SDC) OUT_DB=$@ REPORTS=$(REPORTS) \
	$(OPENROAD) -log $(LOGS)/5_cts.log flow/cts.tcl

$(BUILD)/6_1_grt.odb: $(STAMPS)/6_1_grt.sum
	IN_DB=$(BUILD)/5_cts.odb SDC=$(SDC) OUT_DB=$@ REPORTS=$(REPORTS) \
	$(OPENROAD) -log $(LOGS)/6_1_grt.log flow/grt.tcl

$(BUILD)/6_route.odb: $(STAMPS)/6_route.sum
	IN_DB=$(BUILD)/6_1_grt.odb SDC=$(SDC) OUT_DB=$@ REPORTS=$(REPORTS) \
	$(OPENROAD) -log $(LOGS)/6_route.log flow/route.tcl

$(BUILD)/6_2_eco.odb: $(STAMPS)/6_2_eco.sum
	IN_DB=$(BUILD)/6_route.odb SDC=$(SDC) OUT_DB=$@ REPORTS=$(REPORTS) \
	$(OPENROAD) -log $(LOGS)/6_2_eco.log flow/eco.tcl

# The patch stage is four OpenROAD runs (see flow/patch.tcl). Each writes
# its own file, so that a failed report does not cost the route again.
$(BUILD)/6_3_patch_before.spef: $(STAMPS)/6_3_patch.sum
	PATCH_STEP=extract IN_DB=$(BUILD)/6_2_eco.odb PATCH_SPEF=$@ REPORTS=$(REPORTS) \
	$(OPENROAD) -log $(LOGS)/6_3_patch_extract.log flow/patch.tcl

$(BUILD)/6_3_patch_grt.odb: $(BUILD)/6_3_patch_before.spef
	PATCH_STEP=repair IN_DB=$(BUILD)/6_2_eco.odb PATCH_SPEF=$< SDC=$(SDC) OUT_DB=$@ REPORTS=$(REPORTS) \
	$(OPENROAD) -log $(LOGS)/6_3_patch.log flow/patch.tcl

# The route runs in rounds, each an OpenROAD run of its own (see
# flow/patch_route.py), and the router's checker then reads each round's
# output around the rerouted nets (flow/patch_check.py). Exit status 3 asks
# for another round with more nets released, 4 for the last round, which
# runs the router to its own end.
$(BUILD)/6_3_patch_routed.odb: $(BUILD)/6_3_patch_grt.odb
	rm -f $@ $(BUILD)/6_3_patch_release.txt
	round=1; while true; do \
	  PATCH_ROUND=$$round PATCH_RELEASE=$(BUILD)/6_3_patch_release.txt IN_DB=$< OUT_DB=$@ REPORTS=$(REPORTS) \
	  PATCH_NETS=$(BUILD)/6_3_patch_nets.tcl \
	  flow/fixed_env.sh openroad -exit -no_init -python flow/patch_route.py > $(LOGS)/6_3_patch_route_$$round.log 2>&1; \
	  status=$$?; \
	  grep -E '^(patch route|WARNING: detailed|ERROR)' $(LOGS)/6_3_patch_route_$$round.log; \
	  if [ $$status -eq 0 ]; then \
	    PATCH_ROUND=$$round PATCH_RELEASE=$(BUILD)/6_3_patch_release.txt IN_DB=$@ REPORTS=$(REPORTS) \
	    PATCH_NETS=$(BUILD)/6_3_patch_nets.tcl \
	    flow/fixed_env.sh openroad -exit -no_init -python flow/patch_check.py > $(LOGS)/6_3_patch_check_$$round.log 2>&1; \
	    status=$$?; \
	    grep -E '^(patch check|ERROR)' $(LOGS)/6_3_patch_check_$$round.log; \
	    [ $$status -eq 0 ] || rm -f $@; \
	  fi; \
	  case $$status in \
	    0) break ;; \
	    3) round=$$((round + 1)) ;; \
	    4) round=4 ;; \
	    *) exit $$status ;; \
	  esac; \
	done; test -f $@

# leaf buffers behind rerouted tree nets to SLVT, then the reports
$(BUILD)/6_3_patch_swaps.tcl: $(BUILD)/6_3_patch_routed.odb
	PATCH_STEP=skew IN_DB=$< PATCH_SWAPS=$@ SDC=$(SDC) REPORTS=$(REPORTS) \
	$(OPENROAD) -log $(LOGS)/6_3_patch_skew.log flow/patch.tcl

$(BUILD)/6_3_patch.odb: $(BUILD)/6_3_patch_swaps.tcl
	PATCH_STEP=apply IN_DB=$(BUILD)/6_3_patch_routed.odb PATCH_SWAPS=$< OUT_DB=$(BUILD)/6_3_patch_swapped.odb \
	REPORTS=$(REPORTS) $(OPENROAD) -log $(LOGS)/6_3_patch_apply.log flow/patch.tcl
	PATCH_STEP=report IN_DB=$(BUILD)/6_3_patch_swapped.odb SDC=$(SDC) OUT_DB=$@ REPORTS=$(REPORTS) \
	$(OPENROAD) -log $(LOGS)/6_3_patch_report.log flow/patch.tcl
	cp $(BUILD)/6_3_patch_swapped.odb $@

check-floorplan: $(BUILD)/4_1_gplace.odb
	IN_DB=$(BUILD)/4_1_gplace.odb $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl
	bash scripts/expect_fail.sh $(LOGS) tests/cases/floorplan_turned_macro.tcl tests/cases/floorplan_wire_over_keepout.tcl

early: $(BUILD)/4_1_gplace.odb macro-libs
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/4_1_gplace.odb --out build/signoff/early

ci:
	bash scripts/ci.sh

# every stage to the GDS and the hand-off views, release 1.2's ECO on
# release 1.0's routed database, then the full sign-off of both;
# SIGNOFF_ARGS=--record renews runs/signoff.csv
# the activity and IR views follow from its power and IR tables, also when
# the run fails
signoff: finish views macro-libs eco-views
	bash scripts/signoff.sh $(SIGNOFF_ARGS); status=$$?; $(MAKE) handoff || status=1; $(MAKE) eco-handoff || status=1; exit $$status

model:
	$(MAKE) -C model

bench:
	test -f tb/run.sh || { echo "bench: tb/run.sh is missing"; exit 1; }
	bash tb/run.sh

clean:
	rm -rf $(BUILD)
include flow/finish.mk
include eco/eco.mk
include scripts/sim_checks.mk
include scripts/metric_checks.mk
