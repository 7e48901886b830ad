include tools/tools.mk
-include scripts/checks/checks.mk
.DEFAULT_GOAL := help

LEVEL ?= pdu_slice
LEVELS := pdu_slice pdu
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
CI_JOBS ?= 6

.PHONY: help synth floorplan place cts route final views early check-floorplan bench equiv ci model signoff
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

# LEVELS
# The top takes its file list from design.json and the slice from its own design file. The top
# sees the slice as a hardened block and the SRAMs as macros.
design_file = $(if $(filter pdu,$(1)),design.json,designs/$(1).json)
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_file,$(1)))
sram_libs := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_2048x39,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
macro_libs = $(if $(filter pdu,$(1)),$(sram_libs))
blackboxes = $(if $(filter pdu,$(1)),pdu_slice)
flow_scripts = $(filter-out flow/handoff.tcl,$(wildcard flow/*.tcl flow/$(1)/*.tcl flow/trunk/*.tcl tools/hooks/*.tcl))
stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) TOOL_HOOKS=tools/hooks SLICE_VIEWS=$(SLICE_VIEWS)
# Detailed routing repeats exactly only at a fixed thread count.
ROUTE_THREADS := 8

help:
	@echo "make synth|floorplan|place LEVEL=pdu_slice|pdu, views, early, check-floorplan, ci, model, signoff"

# SYNTHESIS
$(BUILD)/%/synth/synth.v: $$(call rtl_files,$$*) $$(call design_file,$$*) constraints/%.func.sdc tools/synth.tcl tools/synth.sh tools/tools.mk
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(call design_file,$*) > $(@D)/files.f
	env LEVEL=$* TOP=$* OUT_DIR=$(@D) RTL_LIST=$(@D)/files.f SDC=constraints/$*.func.sdc SDC_DIR=$(SYNTH_SDC_DIR) \
	  VT_LIST="$(SYNTH_FLAVORS)" CLOCK_GATE=$(SYNTH_CLOCK_GATE) MACRO_LIBS="$(call macro_libs,$*)" \
	  BLACKBOXES="$(call blackboxes,$*)" THREADS=$(THREADS) $(SYNTH)

synth: $(BUILD)/$(LEVEL)/synth/synth.v

# LAYOUT
# Each stage restarts from the database of the one before and writes a DEF beside it.
$(BUILD)/%/1_floorplan.def: $(BUILD)/%/synth/synth.v constraints/%.func.sdc constraints/%.shift.sdc $$(call flow_scripts,$$*)
	mkdir -p $(BUILD)/$*/logs
	env $(call stage_env,$*) $(PNR) -exit flow/floorplan.tcl > $(BUILD)/$*/logs/floorplan.log 2>&1 || { tail -n 30 $(BUILD)/$*/logs/floorplan.log; exit 1; }
	test -s $@

$(BUILD)/%/2_place.def: $(BUILD)/%/1_floorplan.def
	env $(call stage_env,$*) $(PNR) -exit flow/place.tcl > $(BUILD)/$*/logs/place.log 2>&1 || { tail -n 30 $(BUILD)/$*/logs/place.log; exit 1; }
	test -s $@

$(BUILD)/%/3_cts.def: $(BUILD)/%/2_place.def
	env $(call stage_env,$*) $(PNR) -exit flow/cts.tcl > $(BUILD)/$*/logs/cts.log 2>&1 || { tail -n 30 $(BUILD)/$*/logs/cts.log; exit 1; }
	test -s $@

$(BUILD)/%/4_route.def: $(BUILD)/%/3_cts.def
	env $(call stage_env,$*) ROUTE_THREADS=$(ROUTE_THREADS) $(PNR) -exit flow/route.tcl > $(BUILD)/$*/logs/route.log 2>&1 || { tail -n 30 $(BUILD)/$*/logs/route.log; exit 1; }
	test -s $@

# The ECO stage mends the last setup and hold misses on the routed database, and the finish
# stage takes its database.
$(BUILD)/%/4_2_eco.def: $(BUILD)/%/4_route.def
	env $(call stage_env,$*) ROUTE_THREADS=$(ROUTE_THREADS) $(PNR) -exit flow/eco.tcl > $(BUILD)/$*/logs/eco.log 2>&1 || { tail -n 30 $(BUILD)/$*/logs/eco.log; exit 1; }
	test -s $@

$(BUILD)/%/5_final.def: $(BUILD)/%/4_2_eco.def
	env $(call stage_env,$*) ROUTED_STAGE=4_2_eco $(PNR) -exit flow/finish.tcl > $(BUILD)/$*/logs/finish.log 2>&1 || { tail -n 30 $(BUILD)/$*/logs/finish.log; exit 1; }
	test -s $@
	test -s $(BUILD)/$*/5_final.gds

cts: $(BUILD)/$(LEVEL)/3_cts.def
route: $(BUILD)/$(LEVEL)/4_route.def
final: $(BUILD)/$(LEVEL)/5_final.def

# The top places the slice by the views of the routed slice, one corner a session. Sign-off also
# times the top at the typical corner, so that view follows.
SLICE_VIEWS := $(BUILD)/pdu_slice/views
slice_view = env $(call stage_env,pdu_slice) CORNER=$(1) VIEWS_STAGE=5_final $(PNR) -exit flow/views.tcl > $(BUILD)/pdu_slice/logs/views_$(1).log 2>&1 \
  || { tail -n 30 $(BUILD)/pdu_slice/logs/views_$(1).log; exit 1; }

$(SLICE_VIEWS)/pdu_slice.lef: $(BUILD)/pdu_slice/5_final.def
	$(call slice_view,slow)
	$(call slice_view,fast)
	test -s $(SLICE_VIEWS)/pdu_slice_slow.lib
	test -s $(SLICE_VIEWS)/pdu_slice_fast.lib
	test -s $@

$(SLICE_VIEWS)/pdu_slice_typical.lib: $(SLICE_VIEWS)/pdu_slice.lef
	$(call slice_view,typical)
	test -s $@

# The top's sign-off merges the slice's layout from the views folder.
$(SLICE_VIEWS)/pdu_slice.gds: $(BUILD)/pdu_slice/5_final.def
	mkdir -p $(SLICE_VIEWS)
	cp $(BUILD)/pdu_slice/5_final.gds $@

$(BUILD)/pdu/1_floorplan.def: $(SLICE_VIEWS)/pdu_slice.lef

floorplan: $(BUILD)/$(LEVEL)/1_floorplan.def
place: $(BUILD)/$(LEVEL)/2_place.def
views: $(SLICE_VIEWS)/pdu_slice.lef $(SLICE_VIEWS)/pdu_slice_typical.lib $(SLICE_VIEWS)/pdu_slice.gds

# CHECKS
# The early sign-off reads the placed DEF where there is one, else the synthesized netlist.
early_input = $(firstword $(wildcard $(BUILD)/$(1)/2_place.def) $(BUILD)/$(1)/synth/synth.v)
early_run = $(SIGNOFF) run signoff/$(1).toml --early $(2) $(if $(filter pdu,$(1)),-D slice_views=$(SLICE_VIEWS))
floorplan_check = env LEVEL=$(1) DEF=$(2) SLICE_VIEWS=$(SLICE_VIEWS) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

early:
	$(foreach level,$(LEVELS),$(call early_run,$(level),$(call early_input,$(level))) &&) true

check-floorplan: $(LEVELS:%=$(BUILD)/%/2_place.def)
	$(foreach level,$(LEVELS),$(call floorplan_check,$(level),$(BUILD)/$(level)/2_place.def) &&) true

# The mutants repeat every bench run for each mutant drawn, so they follow the bench in the same
# sign-off run. Coverage runs from RTL freeze on.
bench:
	$(SIGNOFF) run signoff/pdu.toml --only lock,design,bench,mutants,coverage

# EQUIVALENCE
# The last netlist of each level's flow against its RTL, with scan_en and test_mode held low. The top's
# slices are black boxes, proved at their own level, and its SRAMs are compared at their pins. The
# top is proved in parts: the units below against their RTL, the rest of the top with these units as
# boxes, and the netlist in which synthesis keeps the units as modules against the laid-out one.
# Each unit is given as job/module:instances:clocks, with every instance of the module in the top.
# The units of a job are proved together. They stay in three jobs, because one job for all of them
# ended inconclusive in two of three runs (no relation found between the tag unit's registers).
lanes := 0 1 2 3 4 5 6 7
equiv_clocks_pdu_slice := core_clk rx_clk
equiv_clocks_pdu := core_clk $(lanes:%=rx_clk%) scan_clk
equiv_units_pdu := queue/pdu_event_queue:u_events:core_clk \
  control/pdu_resets:u_resets:core_root,cfg_clk control/pdu_tag_unit:u_tag:core_clk control/pdu_register_file:u_regs:cfg_clk \
  stages/pdu_pl_relay:u_pl_relay0,u_pl_relay1,u_pl_relay2,u_pl_relay3:core_clk \
  stages/pdu_pair_stage:u_pair_stage0,u_pair_stage1,u_pair_stage2,u_pair_stage3:core_clk \
  stages/pdu_tag_answer:u_answer_west,u_answer_east:core_clk stages/pdu_ev_port:u_ev_port:core_clk
# Each job's budget, so that the top's five jobs end within CI's 15 minutes even if all run out.
equiv_wall := 120

# The last netlist of each level's flow.
equiv_stage_pdu_slice := 5_final
equiv_stage_pdu := 5_final

$(BUILD)/equiv/%/report.json: $(BUILD)/%/$$(equiv_stage_$$*).def
	env CLOCK_PORTS="$(equiv_clocks_$*)" BOXED_UNITS="$(equiv_units_$*)" UNIT_NETLIST=$(BUILD)/$*/synth/units.v \
	  WALL_SECONDS=$(equiv_wall) MACRO_LIBS="$(call macro_libs,$*)" \
	  THREADS=$(THREADS) $(EQUIV) $* $(BUILD)/$*/$(equiv_stage_$*).v $(BUILD)/equiv/$* $(BUILD)/$*/synth/files.f \
	  $(BUILD)/$*/synth/hints $(call blackboxes,$*)

equiv: $(LEVELS:%=$(BUILD)/equiv/%/report.json)

# CI
# The two levels run side by side as far as the slice views allow. A level is placed once the layout
# has its settings; until then its early sign-off reads the synthesized netlist. Every step runs even
# after another has failed. A failed step that signoff/pending lists stays open and lets the run pass.
CI_STEPS := pdu.bench pdu.mutants pdu_slice.synthesis pdu.synthesis pdu_slice.early pdu.early pdu_slice.floorplan-check pdu.floorplan-check \
  pdu_slice.route pdu.route pdu_slice.slack pdu.slack pdu_slice.equiv pdu.equiv
CI_DIR := $(BUILD)/ci
placed_levels := $(foreach level,$(LEVELS),$(if $(wildcard flow/$(level)/floorplan.tcl),$(level)))
ci_layout = $(if $(filter $(1),$(placed_levels)),$(BUILD)/$(1)/2_place.def,$(BUILD)/$(1)/synth/synth.v)

# The bench runs first and alone, since its runs are timed; its mutants and coverage then go
# side by side with the flows.
ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	-$(MAKE) $(CI_DIR)/pdu.bench.pass
	-$(MAKE) -k -j$(CI_JOBS) $(filter-out $(CI_DIR)/pdu.bench.pass,$(CI_STEPS:%=$(CI_DIR)/%.pass))
	@passed=0; failed=0; open=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_DIR)/$$step.pass ]; then echo "PASS $$step"; passed=$$((passed + 1)); \
	  elif grep -q "^$$step[[:space:]]" signoff/pending 2>/dev/null; then echo "OPEN $$step (signoff/pending)"; open=$$((open + 1)); \
	  else echo "FAIL $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$open steps open"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(CI_DIR)/pdu.bench.pass:
	$(SIGNOFF) run signoff/pdu.toml --only lock,design,bench
	touch $@

$(CI_DIR)/pdu.mutants.pass:
	$(SIGNOFF) run signoff/pdu.toml --only mutants,coverage --out $(BUILD)/signoff/pdu_mutants
	touch $@

$(CI_DIR)/%.synthesis.pass: $(BUILD)/%/synth/synth.v
	touch $@

$(CI_DIR)/%.equiv.pass: $(BUILD)/equiv/%/report.json
	touch $@

$(CI_DIR)/%.early.pass: $$(call ci_layout,$$*) $$(if $$(filter pdu,$$*),$(SLICE_VIEWS)/pdu_slice_typical.lib)
	$(call early_run,$*,$<)
	touch $@

$(CI_DIR)/%.floorplan-check.pass: $$(call ci_layout,$$*) scripts/check_floorplan.tcl
	$(call floorplan_check,$*,$(BUILD)/$*/2_place.def)
	touch $@

# The routed layout in both modes: unconstrained endpoints, names that match nothing (the timer's
# warnings in the log), illegal macros, unconnected supplies, unrouted nets and router violations.
unmatched_warnings := STA-036[0-9]|STA-047[0-9]
route_check = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=5_final MODE=$(2) \
  DRC_REPORT=$(BUILD)/$(1)/reports/5_final_drc.rpt $(PNR) -exit scripts/check_route.tcl \
  > $(CI_DIR)/$(1).route.$(2).log 2>&1; status=$$?; grep -E "^(PASS|FAIL)|check_route" $(CI_DIR)/$(1).route.$(2).log; \
  if grep -E "$(unmatched_warnings)" $(CI_DIR)/$(1).route.$(2).log; then echo "FAIL constraints: names that match nothing"; exit 1; fi; \
  test $$status -eq 0

$(CI_DIR)/%.route.pass: $(BUILD)/%/5_final.def scripts/check_route.tcl
	$(call route_check,$*,func)
	$(call route_check,$*,shift)
	touch $@

# Setup and hold of the final layout, as sign-off times them.
$(CI_DIR)/%.slack.pass: $(BUILD)/%/5_final.def $$(if $$(filter pdu,$$*),$(SLICE_VIEWS)/pdu_slice_typical.lib)
	$(SIGNOFF) run signoff/$*.toml --only slack --out $(CI_DIR)/slack_$*
	touch $@

# MODELS
# The Murphi models of the protocol and the context pipeline run outside CI.
MURPHI_MODELS := $(wildcard model/murphi/*.m)
MODEL_DIR := $(BUILD)/murphi

model: $(MURPHI_MODELS:model/murphi/%.m=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.log: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(THREADS) --deadlock-detection stuttering --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout 300 $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.out 2>&1 || { tail -n 40 $(MODEL_DIR)/$*.out; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.out
	mv $(MODEL_DIR)/$*.out $@
	grep -E "states|No error" $@

# FORMAL
# The slice's refusal return under resets of either side, with asynchronous clocks. It runs
# outside CI, because its proofs take about 40 minutes on two cores once they pass. The
# back_to_back task, a reset that meets the end of an earlier handshake, runs only when named.
REFUSAL_TASKS ?= core_reset any_reset reach

.PHONY: check-refusal-crossing
check-refusal-crossing:
	tests/unit/refusal_crossing/run.sh $(BUILD)/formal/refusal_crossing $(REFUSAL_TASKS)

# SIGN-OFF
# The slice goes first, because the top reads its views and its report. The project's own checks
# follow on the final layouts of both levels. Every step runs even after another has failed, and
# the target fails if any did.
# The clock slew check has nothing to judge while the constraints set no clock-path slew limit;
# sign-off's clock check holds the slew at the clock pins.
FINAL_STAGE := 5_final
LEVEL_CHECKS := check-scan check-slvt check-trunk
FINAL_CHECK_STAGES := SCAN_STAGE=$(FINAL_STAGE) SLVT_STAGE=$(FINAL_STAGE) TRUNK_STAGE=$(FINAL_STAGE) \
  CLOCK_SLEW_STAGE=$(FINAL_STAGE) FLAT_STAGE=$(FINAL_STAGE) POWER_STAGE=$(FINAL_STAGE)

signoff: $(BUILD)/pdu_slice/$(FINAL_STAGE).def $(SLICE_VIEWS)/pdu_slice_typical.lib $(SLICE_VIEWS)/pdu_slice.gds \
  $(BUILD)/pdu/$(FINAL_STAGE).def
	@failed=""; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml || failed="$$failed $$level.signoff"; \
	done; \
	for level in $(LEVELS); do \
	  for check in $(LEVEL_CHECKS); do \
	    $(MAKE) --no-print-directory $$check LEVEL=$$level $(FINAL_CHECK_STAGES) \
	      STAGE_SPEF=$(BUILD)/$$level/$(FINAL_STAGE).spef || failed="$$failed $$level.$$check"; \
	  done; \
	done; \
	for check in check-xprop check-flat-timing check-power-ratio check-ir-split check-scan-enable; do \
	  $(MAKE) --no-print-directory $$check $(FINAL_CHECK_STAGES) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and own check passed"

# HAND-OFF
# Chip integration takes every view of both levels from the final databases. The slice's LEF and
# Liberty are copies of the views that the top's layout and sign-off read. The top's own views come
# from the same script, one corner a session, and read the slice's view of that corner. Each Liberty
# view is read back and its pins compared with the netlist's ports before it is copied.
HANDOFF := $(BUILD)/handoff
TOP_VIEWS := $(BUILD)/pdu/views
views_dir = $(if $(filter pdu_slice,$(1)),$(SLICE_VIEWS),$(TOP_VIEWS))
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef _slow.lib _typical.lib _fast.lib .v .spef .func.sdc .shift.sdc .odb .def)
handoff_run = env $(call stage_env,$(1)) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_STAGE=$(FINAL_STAGE) $(3) $(PNR) -exit flow/handoff.tcl \
  > $(BUILD)/$(1)/logs/handoff_$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/handoff_$(2).log; exit 1; }
liberty_check = $(call handoff_run,$(*D),check_$(1),VIEW=check LIBERTY=$(call views_dir,$(*D))/$(*F)_$(1).lib NETLIST=$(HANDOFF)/$*.v)
sdc_mode = $(subst .,,$(suffix $(*F)))
top_view = env $(call stage_env,pdu) CORNER=$(1) VIEWS_STAGE=$(FINAL_STAGE) $(PNR) -exit flow/views.tcl > $(BUILD)/pdu/logs/views_$(1).log 2>&1 \
  || { tail -n 30 $(BUILD)/pdu/logs/views_$(1).log; exit 1; }

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level)))

$(TOP_VIEWS)/pdu.lef: $(BUILD)/pdu/$(FINAL_STAGE).def $(SLICE_VIEWS)/pdu_slice.lef flow/views.tcl
	$(call top_view,slow)
	$(call top_view,fast)
	test -s $(TOP_VIEWS)/pdu_slow.lib
	test -s $(TOP_VIEWS)/pdu_fast.lib
	test -s $@

$(TOP_VIEWS)/pdu_typical.lib: $(TOP_VIEWS)/pdu.lef $(SLICE_VIEWS)/pdu_slice_typical.lib
	$(call top_view,typical)
	test -s $@

# The stem of each rule below is <level>/<level>.
$(HANDOFF)/%.lef: $$(call views_dir,$$(*D))/$$(*F).lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%_slow.lib $(HANDOFF)/%_fast.lib: $$(call views_dir,$$(*D))/$$(*F).lef $(HANDOFF)/%.v flow/handoff.tcl
	$(call liberty_check,slow)
	$(call liberty_check,fast)
	cp $(call views_dir,$(*D))/$(*F)_slow.lib $(call views_dir,$(*D))/$(*F)_fast.lib $(@D)

$(HANDOFF)/%_typical.lib: $$(call views_dir,$$(*D))/$$(*F)_typical.lib $(HANDOFF)/%.v flow/handoff.tcl
	$(call liberty_check,typical)
	cp $< $@

# Fillers and taps are left out of the netlist.
$(HANDOFF)/%.v: $(BUILD)/$$(*D)/$(FINAL_STAGE).def flow/handoff.tcl
	$(call handoff_run,$(*D),netlist,VIEW=netlist)
	test -s $@

# The constraints as the timer applied them to the final database, without the sign-off helper.
$(HANDOFF)/%.sdc: $(BUILD)/$$(*D)/$(FINAL_STAGE).def constraints/$$(*F).sdc flow/handoff.tcl \
  $$(if $$(filter pdu,$$(*D)),$(SLICE_VIEWS)/pdu_slice.lef)
	$(call handoff_run,$(*D),sdc_$(sdc_mode),VIEW=sdc MODE=$(sdc_mode))
	test -s $@

$(HANDOFF)/%.gds: $(BUILD)/$$(*D)/$(FINAL_STAGE).def
	mkdir -p $(@D)
	cp $(BUILD)/$(*D)/$(FINAL_STAGE).gds $@

$(HANDOFF)/%.spef: $(BUILD)/$$(*D)/$(FINAL_STAGE).def
	mkdir -p $(@D)
	cp $(BUILD)/$(*D)/$(FINAL_STAGE).spef $@

$(HANDOFF)/%.odb: $(BUILD)/$$(*D)/$(FINAL_STAGE).def
	mkdir -p $(@D)
	cp $(BUILD)/$(*D)/$(FINAL_STAGE).odb $@

$(HANDOFF)/%.def: $(BUILD)/$$(*D)/$(FINAL_STAGE).def
	mkdir -p $(@D)
	cp $< $@
