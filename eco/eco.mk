# Release 1.2, way disable and lock order: a functional ECO on release 1.0's
# routed database (6_2_eco.odb). The RTL and bench changes are
# eco/way_disable.patch and then eco/lock_order.patch, applied to a copy; the
# netlist patch is eco/way_disable.tcl with eco/lock_order.tcl. Release 1.1
# was way disable alone, built by these files at commit 26f1ebc.

ECO := build/l1d-1.2
ECO_SRC := $(ECO)/src
ECO_REPORTS := $(ECO)/reports
ECO_LOGS := $(ECO)/logs

# The finish and views of release 1.2 run as a recursive make with
# BUILD=$(ECO), which reads this file too. There, $(BUILD)/6_2_eco.odb would
# name a release 1.0 stage in $(ECO) and rebuild the flow from synthesis in
# that folder, so the rules below exist only in the top-level make. A make in
# $(ECO) without ROUTED_DB would build release 1.0's stages there, the
# synthesis of release 1.0's RTL over the patched netlist first, so it stops.
ifeq ($(BUILD),$(ECO))
ifneq ($(origin ROUTED_DB),command line)
$(error a make with BUILD=$(ECO) needs ROUTED_DB=$(ECO)/6_4_patch.odb)
endif
endif
ifeq ($(BUILD),build/$(DESIGN))

.PHONY: eco-src eco-synth eco-layout eco-finish eco-views eco-bench eco-copies eco-handoff eco-paths

eco-src: $(ECO)/design.json
eco-synth: $(ECO)/1_synth.v
eco-layout: $(ECO)/6_4_patch.odb
eco-finish: eco-layout
	$(MAKE) BUILD=$(ECO) ROUTED_DB=$(ECO)/6_4_patch.odb finish
eco-views: eco-finish
	$(MAKE) BUILD=$(ECO) ROUTED_DB=$(ECO)/6_4_patch.odb views

# the patched copy, and its design file with paths from the project's root
$(ECO)/design.json: eco/way_disable.patch eco/lock_order.patch design.json $(RTL) $(wildcard tb/*.sv tb/models/*.sv) tb/run.sh
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/way_disable.patch
	patch -s -p1 -d $(ECO_SRC) < eco/lock_order.patch
	sed -E 's#"(rtl|tb)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $@

# every bench run of the patched copy
eco-bench: $(ECO)/design.json
	cd $(ECO_SRC) && L1D_TB_BUILD=$(CURDIR)/$(ECO)/tb sh tb/run.sh

# Synthesis of the patched copy, for equivalence. The flow's synthesis script
# keeps its reports under build/l1d, so it runs in a folder of its own whose
# build/ links back to the libraries and the copy.
$(ECO)/1_synth.v: $(ECO)/design.json flow/synth.tcl $(SETTINGS) $(LIBS)
	rm -rf $(ECO)/synth
	mkdir -p $(ECO)/synth/build/l1d $(ECO)/synth/$(ECO) $(ECO_LOGS)
	ln -s $(CURDIR)/flow $(ECO)/synth/flow
	ln -s $(CURDIR)/$(LIB_DIR) $(ECO)/synth/build/l1d/lib
	ln -s $(CURDIR)/$(ECO_SRC) $(ECO)/synth/$(ECO_SRC)
	ln -s $(CURDIR)/$(ECO)/design.json $(ECO)/synth/$(ECO)/design.json
	cd $(ECO)/synth && DESIGN_JSON=$(ECO)/design.json NETLIST=$(CURDIR)/$@ \
	  $(YOSYS) -q -l $(CURDIR)/$(ECO_LOGS)/1_synth.log -c flow/synth.tcl

# release 1.0's routed database, extracted with the via resistances
$(ECO)/start.spef: $(BUILD)/6_2_eco.odb flow/patch.tcl flow/late.tcl
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	PATCH_STEP=extract IN_DB=$< PATCH_SPEF=$@ REPORTS=$(ECO_REPORTS) \
	$(OPENROAD) -log $(ECO_LOGS)/start_extract.log flow/patch.tcl

# the netlist patch, its repair, legalisation and global route
$(ECO)/6_4_patch_grt.odb: $(BUILD)/6_2_eco.odb $(ECO)/start.spef $(ECO)/1_synth.v eco/way_disable.tcl \
  eco/lock_order.tcl $(LATE) flow/scan.tcl
	ECO_MORE=eco/lock_order.tcl IN_DB=$(BUILD)/6_2_eco.odb SDC=$(SDC) ECO_SPEF=$(ECO)/start.spef OUT_DB=$@ ECO_NETS=$(ECO)/6_4_patch_nets.tcl \
	REPORTS=$(ECO_REPORTS) $(OPENROAD) -log $(ECO_LOGS)/6_4_patch.log eco/way_disable.tcl

# detailed route of the changed nets with every other net held, in rounds
# (see the patch stage in the Makefile)
$(ECO)/6_4_patch_routed.odb: $(ECO)/6_4_patch_grt.odb flow/patch_route.py flow/patch_check.py
	rm -f $@ $(ECO)/6_4_patch_release.txt
	round=1; while true; do \
	  PATCH_ROUND=$$round PATCH_RELEASE=$(ECO)/6_4_patch_release.txt IN_DB=$< OUT_DB=$@ REPORTS=$(ECO_REPORTS) \
	  PATCH_NETS=$(ECO)/6_4_patch_nets.tcl \
	  flow/fixed_env.sh openroad -exit -no_init -python flow/patch_route.py \
	    > $(ECO_LOGS)/6_4_patch_route_$$round.log 2>&1; \
	  status=$$?; \
	  grep -E '^(patch route|WARNING: detailed|ERROR)' $(ECO_LOGS)/6_4_patch_route_$$round.log; \
	  if [ $$status -eq 0 ]; then \
	    PATCH_ROUND=$$round PATCH_RELEASE=$(ECO)/6_4_patch_release.txt IN_DB=$@ REPORTS=$(ECO_REPORTS) \
	    PATCH_NETS=$(ECO)/6_4_patch_nets.tcl \
	    flow/fixed_env.sh openroad -exit -no_init -python flow/patch_check.py \
	      > $(ECO_LOGS)/6_4_patch_check_$$round.log 2>&1; \
	    status=$$?; \
	    grep -E '^(patch check|ERROR)' $(ECO_LOGS)/6_4_patch_check_$$round.log; \
	    [ $$status -eq 0 ] || rm -f $@; \
	  fi; \
	  case $$status in \
	    0) break ;; \
	    3) round=$$((round + 1)) ;; \
	    4) round=4 ;; \
	    *) exit $$status ;; \
	  esac; \
	done; test -f $@

# the patch stage's skew step and its swaps
$(ECO)/6_4_patch_swaps.tcl: $(ECO)/6_4_patch_routed.odb flow/patch.tcl
	PATCH_STEP=skew IN_DB=$< PATCH_SWAPS=$@ SDC=$(SDC) REPORTS=$(ECO_REPORTS) \
	$(OPENROAD) -log $(ECO_LOGS)/6_4_patch_skew.log flow/patch.tcl

# the slew step: the driver of a pin over its slew limit to its SLVT twin in
# place; its file holds the skew step's swaps and its own
$(ECO)/6_4_patch_slew.tcl: $(ECO)/6_4_patch_swaps.tcl eco/slew_step.tcl
	IN_DB=$(ECO)/6_4_patch_routed.odb PATCH_SWAPS=$< SLEW_SWAPS=$@ SDC=$(SDC) REPORTS=$(ECO_REPORTS) \
	$(OPENROAD) -log $(ECO_LOGS)/6_4_patch_slew.log eco/slew_step.tcl

$(ECO)/6_4_patch.odb: $(ECO)/6_4_patch_slew.tcl
	PATCH_STEP=apply IN_DB=$(ECO)/6_4_patch_routed.odb PATCH_SWAPS=$< OUT_DB=$(ECO)/6_4_patch_swapped.odb \
	REPORTS=$(ECO_REPORTS) $(OPENROAD) -log $(ECO_LOGS)/6_4_patch_apply.log flow/patch.tcl
	PATCH_STEP=report IN_DB=$(ECO)/6_4_patch_swapped.odb SDC=$(SDC) OUT_DB=$@ REPORTS=$(ECO_REPORTS) \
	$(OPENROAD) -log $(ECO_LOGS)/6_4_patch_report.log flow/patch.tcl
	cp $(ECO)/6_4_patch_swapped.odb $@

# the gates that carry the signals that the patch changes (see eco/copies.py)
eco-copies: $(BUILD)/1_synth.v macro-libs
	mkdir -p $(ECO)
	$(YOSYS) -q -l $(ECO_LOGS)/copies.log eco/copies.ys
	python3 eco/copies.py $(ECO)/copies.json _47603_.Y _47624_.Y _51108_.Y _47645_.Y _50258_.Y _51088_.Y _50690_.Y

# IR maps and the activity view from release 1.2's sign-off run. The activity
# is traced on release 1.0's RTL bench: with every way on, the patched RTL
# behaves the same cycle for cycle on the virus run.
eco-handoff: $(BUILD)/7_final_instances.tsv
	$(MAKE) BUILD=$(ECO) ROUTED_DB=$(ECO)/6_4_patch.odb VIEW_SIGNOFF=build/signoff/l1d-1.2 handoff
	python3 eco/mark_cells.py $(BUILD)/7_final_instances.tsv $(ECO)/7_final_instances.tsv $(ECO)/views/l1d_added_cells.png

# the hit path at SS, from the tag macros to the half-line registers, on
# release 1.0's and release 1.2's extracted layouts (each from its views' SPEF)
eco-paths: $(FINAL).odb $(VIEWS)/$(DESIGN)_SS.spef $(ECO)/7_final.odb $(ECO)/views/$(DESIGN)_SS.spef
	IN_DB=$(FINAL).odb SPEF=$(VIEWS)/$(DESIGN)_SS.spef SDC=$(SDC) \
	  $(OPENROAD) eco/path_report.tcl > $(ECO_REPORTS)/hit_path_1.0.txt
	IN_DB=$(ECO)/7_final.odb SPEF=$(ECO)/views/$(DESIGN)_SS.spef SDC=$(SDC) \
	  $(OPENROAD) eco/path_report.tcl > $(ECO_REPORTS)/hit_path_1.2.txt
	grep -h '^path report' $(ECO_REPORTS)/hit_path_1.0.txt $(ECO_REPORTS)/hit_path_1.2.txt

endif
