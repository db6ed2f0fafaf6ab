# the routed database that fill and the GDS start from; its own name, since
# IN_DB on make's command line would reach every stage and check below
ROUTED_DB ?= $(BUILD)/6_2_eco.odb
FINAL := $(BUILD)/7_final
VIEWS := $(BUILD)/views
PYTHON_EXE ?= python3

.PHONY: finish views macro-libs check-liberty-strip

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
