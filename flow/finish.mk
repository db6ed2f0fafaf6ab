# the routed database that fill and the GDS start from; its own name, since
# IN_DB on make's command line would reach every stage and check below.
# The default is the threshold-swap ECO stage, signed off from an empty
# build/ in run 14. The ECO stage with new cells (make patch) is given as
# ROUTED_DB=build/l1d/6_3_patch.odb; no full sign-off of it has passed.
ROUTED_DB ?= $(BUILD)/6_2_eco.odb
FINAL := $(BUILD)/7_final
VIEWS := $(BUILD)/views
PYTHON_EXE ?= python3

.PHONY: finish views handoff macro-libs check-liberty-strip

finish: $(FINAL).odb $(FINAL).gds

# fill and the GDS are redone by content too (see the stage stamps in the Makefile)
STAGE_IN_7_final := $(ROUTED_DB) flow/finish.tcl flow/settings.tcl
STAGE_IN_7_stream := $(FINAL).def flow/stream.py
$(eval $(call stage_stamp,7_final))
$(eval $(call stage_stamp,7_stream))

$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL)_lvs.v &: $(STAMPS)/7_final.sum
	mkdir -p $(LOGS)
	IN_DB=$(ROUTED_DB) OUT_DB=$(FINAL).odb $(OPENROAD) -log $(LOGS)/7_finish.log flow/finish.tcl

# gds
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CELL_GDS := $(foreach flavor,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# the kit ships no layout for the fakerams, so they stay empty cells
$(FINAL).gds: $(STAMPS)/7_stream.sum
	mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/stream.py --def $(FINAL).def --top $(DESIGN) --out $@ \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --allow-empty 'fakeram7_.*' --macro fakeram7_256x256=8 --macro fakeram7_256x32=4 \
	  > $(LOGS)/7_stream.log 2>&1 || { grep '^stream:' $(LOGS)/7_stream.log; exit 1; }
	grep '^stream:' $(LOGS)/7_stream.log

# hand-off views
views: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
  $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc

# activity and IR views, from the tables of the full sign-off run
handoff: $(VIEWS)/$(DESIGN)_activity.md \
  $(foreach rail,VDD VSS,$(VIEWS)/$(DESIGN)_ir_$(rail).png $(VIEWS)/$(DESIGN)_ir_$(rail).txt)

$(VIEWS)/$(DESIGN).gds: $(FINAL).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(FINAL).v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef: $(FINAL).odb flow/view_abstract.tcl
	mkdir -p $(@D) $(LOGS)
	IN_DB=$(FINAL).odb OUT_LEF=$@ $(OPENROAD) -log $(LOGS)/view_abstract.log flow/view_abstract.tcl

# write_timing_model counts a port's driving cell into every arc
$(BUILD)/func_without_driver.sdc: constraints/func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(FINAL).odb $(BUILD)/func_without_driver.sdc \
  flow/view_timing.tcl flow/settings.tcl $(LIBS)
	mkdir -p $(@D) $(LOGS)
	CORNER=$* VIEWS=$(VIEWS) IN_DB=$(FINAL).odb SDC=$(BUILD)/func_without_driver.sdc \
	$(OPENROAD) -log $(LOGS)/view_timing_$*.log flow/view_timing.tcl

$(VIEWS)/$(DESIGN)_%.sdc: constraints/%.sdc $(FINAL).odb $(VIEWS)/$(DESIGN)_SS.spef flow/view_sdc.tcl \
  flow/settings.tcl $(LIBS)
	mkdir -p $(@D) $(LOGS)
	IN_DB=$(FINAL).odb SDC=$< SPEF=$(VIEWS)/$(DESIGN)_SS.spef OUT_SDC=$@ \
	$(OPENROAD) -log $(LOGS)/view_sdc_$*.log flow/view_sdc.tcl

# instances of the final database with their kind, clock and place
$(BUILD)/7_final_instances.tsv: $(FINAL).odb scripts/instance_list.tcl
	mkdir -p $(LOGS)
	IN_DB=$(FINAL).odb OUT_LIST=$@ openroad -exit -no_init -threads 1 -log $(LOGS)/instance_list.log scripts/instance_list.tcl

# power and IR tables of the full sign-off run (make signoff), read as they are
VIEW_SIGNOFF := build/signoff/$(DESIGN)
VIEW_TABLES := $(VIEW_SIGNOFF)/power/instances.tsv $(VIEW_SIGNOFF)/ir/VDD.voltage.csv $(VIEW_SIGNOFF)/ir/VSS.voltage.csv

$(VIEW_TABLES):
	@echo "handoff: no $@, run make signoff first"; exit 1

# activity of the virus run, traced on the RTL bench over its measured phase
ACTIVITY := $(BUILD)/activity
$(ACTIVITY)/virus.saif $(ACTIVITY)/virus.log &: design.json $(RTL) $(wildcard tb/*.sv tb/models/*.sv) \
  scripts/activity_run.sh scripts/activity_dump.sv
	bash scripts/activity_run.sh $(ACTIVITY)

$(VIEWS)/$(DESIGN)_activity.md: $(ACTIVITY)/virus.saif $(ACTIVITY)/virus.log $(BUILD)/7_final_instances.tsv \
  $(VIEW_SIGNOFF)/power/instances.tsv signoff/$(DESIGN).limits.toml signoff/$(DESIGN).toml scripts/activity_view.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/activity_view.py --saif $(ACTIVITY)/virus.saif --bench-log $(ACTIVITY)/virus.log \
	  --instances $(BUILD)/7_final_instances.tsv --power $(VIEW_SIGNOFF)/power/instances.tsv \
	  --limits signoff/$(DESIGN).limits.toml --config signoff/$(DESIGN).toml --out $@

# IR map and hot spots per rail; drops count against the TT supply of 0.7 V
$(VIEWS)/$(DESIGN)_ir_%.png $(VIEWS)/$(DESIGN)_ir_%.txt &: $(VIEW_SIGNOFF)/ir/%.voltage.csv \
  $(BUILD)/7_final_instances.tsv scripts/ir_map.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/ir_map.py $< $(if $(filter VSS,$*),0,0.7) $(VIEWS)/$(DESIGN)_ir_$*.png 1 --supply 0.7 --rail $* \
	  --instances $(BUILD)/7_final_instances.tsv --hot-spots $(VIEWS)/$(DESIGN)_ir_$*.txt

# the generators on a small hand-made layout, then each bad input, which must
# fail; an option given again overrides the small case's own
CASES := $(BUILD)/cases
define expect_view_failure
	! $(1) > $(CASES)/$(2).out 2> $(CASES)/$(2).log
	grep -q '$(3)' $(CASES)/$(2).log
	echo "bad case $(2): failed as intended ($$(cat $(CASES)/$(2).log))"
endef

SMALL_VIEW_ARGS := --instances $(CASES)/views_small_instances.tsv --limits signoff/$(DESIGN).limits.toml \
  --config signoff/$(DESIGN).toml --out $(CASES)/views_small_activity.md
SMALL_ACTIVITY := $(PYTHON_EXE) scripts/activity_view.py --saif tests/cases/views_small_virus.saif \
  --bench-log tests/cases/views_small_virus.log $(SMALL_VIEW_ARGS)
SMALL_IR := $(PYTHON_EXE) scripts/ir_map.py --supply 0.7 --instances $(CASES)/views_small_instances.tsv

.PHONY: check-views
check-views:
	mkdir -p $(CASES)
	OUT_DB=$(CASES)/views_small.odb openroad -exit -no_init -threads 1 -log $(CASES)/views_small_db.log \
	  tests/cases/views_small_db.tcl
	IN_DB=$(CASES)/views_small.odb OUT_LIST=$(CASES)/views_small_instances.tsv openroad -exit -no_init -threads 1 \
	  -log $(CASES)/views_small_instances.log scripts/instance_list.tcl
	$(SMALL_ACTIVITY) --power tests/cases/views_small_power.tsv
	$(SMALL_IR) tests/cases/views_small_VDD.voltage.csv 0.7 $(CASES)/views_small_ir_VDD.png --hot-spots $(CASES)/views_small_ir_VDD.txt
	$(SMALL_IR) tests/cases/views_small_VSS.voltage.csv 0 $(CASES)/views_small_ir_VSS.png --hot-spots $(CASES)/views_small_ir_VSS.txt
	$(call expect_view_failure,$(SMALL_ACTIVITY) --power tests/cases/activity_power_no_total.tsv,activity_power_no_total,no total power column)
	$(call expect_view_failure,$(SMALL_ACTIVITY) --power tests/cases/activity_power_bad_line.tsv,activity_power_bad_line,is not a number)
	$(call expect_view_failure,$(SMALL_IR) tests/cases/ir_no_voltage_column.csv 0.7 $(CASES)/ir_no_voltage_column.png --hot-spots $(CASES)/ir_no_voltage_column.txt,ir_no_voltage_column,no column Voltage)
	$(call expect_view_failure,$(PYTHON_EXE) scripts/activity_view.py --saif tests/cases/activity_saif_bad_line.saif --bench-log tests/cases/views_small_virus.log $(SMALL_VIEW_ARGS) --power tests/cases/views_small_power.tsv,activity_saif_bad_line,cannot read this line)
	$(call expect_view_failure,$(SMALL_ACTIVITY) --power tests/cases/views_small_power.tsv --bench-log tests/cases/activity_log_no_window.log,activity_log_no_window,no FIGURE virus_start_ns)
	$(call expect_view_failure,$(SMALL_ACTIVITY) --power tests/cases/views_small_power.tsv --saif tests/cases/activity_saif_long_window.saif,activity_saif_long_window,not at the end of the measured phase)
	$(call expect_view_failure,$(SMALL_ACTIVITY) --power tests/cases/activity_power_unknown_instance.tsv,activity_power_unknown_instance,do not match)
	$(call expect_view_failure,$(SMALL_ACTIVITY) --power tests/cases/views_small_power.tsv --instances tests/cases/activity_instances_renamed_flops.tsv,activity_instances_renamed_flops,flops matched an RTL register bit)
	$(call expect_view_failure,$(SMALL_ACTIVITY) --power tests/cases/views_small_power.tsv --limits tests/cases/activity_limits_no_data_macro.toml,activity_limits_no_data_macro,no stated power)
	$(call expect_view_failure,$(PYTHON_EXE) scripts/ir_map.py --supply 0.7 --instances tests/cases/ir_instances_no_clock_pin.tsv tests/cases/views_small_VDD.voltage.csv 0.7 $(CASES)/ir_instances_no_clock_pin.png --hot-spots $(CASES)/ir_instances_no_clock_pin.txt,ir_instances_no_clock_pin,no clock_pin row)
	$(call expect_view_failure,$(SMALL_IR) tests/cases/ir_empty_table.csv 0.7 $(CASES)/ir_empty_table.png --hot-spots $(CASES)/ir_empty_table.txt,ir_empty_table,no rows under the header)

# macro views without power, for sign-off's own macro figures
macro-libs: $(LIB_DIR)/fakeram7_256x256_without_power.lib $(LIB_DIR)/fakeram7_256x32_without_power.lib

$(LIB_DIR)/%_without_power.lib: $(KIT_LIB_DIR)/%.lib scripts/strip_liberty_power.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/strip_liberty_power.py $< $@

define expect_strip_failure
	! $(PYTHON_EXE) scripts/strip_liberty_power.py tests/cases/$(1).lib $(BUILD)/cases/$(1).lib 2> $(BUILD)/cases/$(1).log
	test ! -e $(BUILD)/cases/$(1).lib
	grep -q '$(2)' $(BUILD)/cases/$(1).log
	echo "bad case $(1): failed as intended ($$(cat $(BUILD)/cases/$(1).log))"
endef

check-liberty-strip:
	mkdir -p $(BUILD)/cases
	$(call expect_strip_failure,liberty_without_power,no internal_power)
	$(call expect_strip_failure,liberty_unclosed_group,never closed)
