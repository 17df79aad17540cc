BUILD ?= build/evb
THREADS ?= 8
DESIGN_JSON ?= design.json
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
KLAYOUT ?= klayout

# Each stage's inputs are hashed into a stamp whose time changes only with its content, so a stage is
# remade when a script, an upstream result or a setting really changed, and not when a file was only
# touched or rewritten unchanged.
STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs
FLOW_ENV = BUILD=$(BUILD) THREADS=$(THREADS) DESIGN_JSON=$(DESIGN_JSON)
SDC_FILES = constraints/evb_common.sdc constraints/evb_func.sdc constraints/evb_shift.sdc
RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# Settings that change a stage's result without changing a file.
SETTINGS_floorplan = AREA_GROWTH=$(AREA_GROWTH) TARGET_UTILIZATION=$(TARGET_UTILIZATION)
SETTINGS_place = PLACE_DENSITY=$(PLACE_DENSITY)
SETTINGS_cts = CTS_BUFFER_DISTANCE=$(CTS_BUFFER_DISTANCE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD)
export AREA_GROWTH TARGET_UTILIZATION PLACE_DENSITY CTS_BUFFER_DISTANCE CTS_CLUSTER_DIAMETER SRAM_CLOCK_LEAD

# Timing of one stage in both modes at both corners.
define timing_corners
	$(call run_openroad,timing,STAGE=$(1) $(2) MODE=func CORNER=slow,timing_$(1)_func)
	$(call run_openroad,timing,STAGE=$(1) $(2) MODE=func CORNER=fast,timing_$(1)_func_fast)
	$(call run_openroad,timing,STAGE=$(1) $(2) MODE=shift CORNER=slow,timing_$(1)_shift)
	$(call run_openroad,timing,STAGE=$(1) $(2) MODE=shift CORNER=fast,timing_$(1)_shift_fast)
	@cat $(foreach name,func func_fast shift shift_fast,$(BUILD)/reports/timing_$(1)_$(name).txt)
endef

define run_openroad
	@mkdir -p $(LOGS)
	@echo "openroad $(1)"
	@$(FLOW_ENV) $(2) $(OPENROAD) -no_init -no_splash -exit flow/$(1).tcl > $(LOGS)/$(3).log 2>&1 \
	  || { tail -n 30 $(LOGS)/$(3).log; echo "$(1) failed, log in $(LOGS)/$(3).log"; exit 1; }
endef

.PHONY: synth floorplan macros pins scan pdn place detail-place cts global-route route eco final timing-final check-floorplan check-floorplan-final check-floorplan-bad force

$(STAMPS)/%.inputs: force
	@mkdir -p $(@D)
	@if [ ! -f "$(DESIGN_JSON)" ]; then echo "$(DESIGN_JSON) is missing"; exit 1; fi
	@{ sha256sum $(filter-out force,$^); echo '$(SETTINGS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(STAMPS)/synth.inputs: flow/synth.tcl flow/abc.script $(DESIGN_JSON) $(RTL_FILES)
$(BUILD)/synth.v: $(STAMPS)/synth.inputs
	@mkdir -p $(LOGS)
	@echo "yosys synth"
	@$(FLOW_ENV) $(YOSYS) -q -l $(LOGS)/synth.log -c flow/synth.tcl \
	  || { tail -n 30 $(LOGS)/synth.log; echo "synthesis failed, log in $(LOGS)/synth.log"; exit 1; }
synth: $(BUILD)/synth.v

# FLOORPLAN, MACROS, PINS, SCAN FLOPS, POWER GRID
$(STAMPS)/floorplan.inputs: flow/floorplan.tcl flow/kit.tcl $(BUILD)/synth.v
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.inputs
	$(call run_openroad,floorplan,,floorplan)

$(STAMPS)/macros.inputs: flow/macros.tcl flow/kit.tcl $(BUILD)/floorplan.odb
$(BUILD)/macros.odb: $(STAMPS)/macros.inputs
	$(call run_openroad,macros,,macros)

$(STAMPS)/pins.inputs: flow/pins.tcl flow/kit.tcl $(BUILD)/macros.odb
$(BUILD)/pins.odb: $(STAMPS)/pins.inputs
	$(call run_openroad,pins,,pins)

$(STAMPS)/scan.inputs: flow/scan.tcl flow/kit.tcl $(BUILD)/pins.odb
$(BUILD)/scan.odb: $(STAMPS)/scan.inputs
	$(call run_openroad,scan,,scan)

$(STAMPS)/pdn.inputs: flow/pdn.tcl flow/kit.tcl $(BUILD)/scan.odb
$(BUILD)/pdn.odb: $(STAMPS)/pdn.inputs
	$(call run_openroad,pdn,,pdn)

floorplan: $(BUILD)/pdn.odb
macros: $(BUILD)/macros.odb
pins: $(BUILD)/pins.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb

# GLOBAL PLACEMENT AND ITS CHECKS
$(STAMPS)/place.inputs: flow/place.tcl flow/scan_stitch.tcl flow/kit.tcl $(SDC_FILES) $(BUILD)/pdn.odb
$(BUILD)/place.odb: $(STAMPS)/place.inputs
	$(call run_openroad,place,,place)

$(STAMPS)/checks.inputs: flow/checks.tcl flow/kit.tcl $(SDC_FILES) $(BUILD)/place.odb
$(BUILD)/reports/checks_place.ok: $(STAMPS)/checks.inputs
	@rm -f $@
	$(call run_openroad,checks,STAGE=place MODE=func,checks_place_func)
	$(call run_openroad,checks,STAGE=place MODE=shift,checks_place_shift)
	@touch $@

place: $(BUILD)/place.odb $(BUILD)/reports/checks_place.ok

# DETAILED PLACEMENT AND TIMING
$(STAMPS)/placed.inputs: flow/detail_place.tcl flow/kit.tcl $(SDC_FILES) $(BUILD)/place.odb $(BUILD)/reports/checks_place.ok
$(BUILD)/placed.odb: $(STAMPS)/placed.inputs
	$(call run_openroad,detail_place,,detail_place)

$(STAMPS)/timing_placed.inputs: flow/timing.tcl flow/kit.tcl $(SDC_FILES) $(BUILD)/placed.odb
$(BUILD)/reports/timing_placed.ok: $(STAMPS)/timing_placed.inputs
	@rm -f $@
	$(call run_openroad,checks,STAGE=placed MODE=func,checks_placed_func)
	$(call run_openroad,checks,STAGE=placed MODE=shift,checks_placed_shift)
	$(call run_openroad,timing,STAGE=placed MODE=func,timing_placed_func)
	$(call run_openroad,timing,STAGE=placed MODE=shift,timing_placed_shift)
	@cat $(BUILD)/reports/timing_placed_func.txt $(BUILD)/reports/timing_placed_shift.txt
	@touch $@

detail-place: $(BUILD)/placed.odb $(BUILD)/reports/timing_placed.ok

# CLOCK TREE AND REPAIR
$(STAMPS)/cts.inputs: flow/cts.tcl flow/cts_balance.tcl flow/clock_tree.tcl flow/cts_shift.tcl flow/corners.tcl flow/kit.tcl \
  $(SDC_FILES) $(BUILD)/placed.odb
$(BUILD)/cts.odb: $(STAMPS)/cts.inputs
	$(call run_openroad,cts,,cts)
	$(call run_openroad,cts_balance,,cts_balance)
	$(call run_openroad,cts_shift,,cts_shift)

$(STAMPS)/timing_cts.inputs: flow/timing.tcl flow/checks.tcl flow/corners.tcl flow/kit.tcl scripts/clock_report.py $(SDC_FILES) $(BUILD)/cts.odb
$(BUILD)/reports/timing_cts.ok: $(STAMPS)/timing_cts.inputs
	@rm -f $@
	$(call run_openroad,checks,STAGE=cts MODE=func,checks_cts_func)
	$(call run_openroad,checks,STAGE=cts MODE=shift,checks_cts_shift)
	$(call timing_corners,cts)
	$(PYTHON) scripts/clock_report.py --db $(BUILD)/cts.odb --flow flow --stage cts --threads $(THREADS) --report $(BUILD)/reports/clock_cts.txt
	@touch $@

cts: $(BUILD)/cts.odb $(BUILD)/reports/timing_cts.ok

# GLOBAL ROUTE
# Only a tree that passes its checks and its gate is routed.
$(STAMPS)/grt.inputs: flow/global_route.tcl flow/slack.tcl flow/corners.tcl flow/kit.tcl $(SDC_FILES) $(BUILD)/cts.odb \
  $(BUILD)/reports/timing_cts.ok
$(BUILD)/grt.odb: $(STAMPS)/grt.inputs
	$(call run_openroad,global_route,,global_route)
	@cat $(BUILD)/reports/timing_grt_func.txt

global-route: $(BUILD)/grt.odb

# DETAILED ROUTE
$(STAMPS)/route.inputs: flow/route.tcl flow/kit.tcl $(BUILD)/grt.odb
$(BUILD)/route.odb: $(STAMPS)/route.inputs
	$(call run_openroad,route,,route)

route: $(BUILD)/route.odb

# ECO
# Rounds of repair on extracted wires. Round 0 extracts and times the routed database. Round 1
# repairs what fails there, func mode first, then shift, and routes the nets that the repairs opened.
# Each later round does the same on the result of the round before while its extracted wires still
# fail setup, hold or a slew or capacitance limit, a net is open or a net breaks an antenna rule, and is
# recorded as not run once nothing fails. eco.odb is the last round that routed, and reports/eco.txt
# says what still fails there; the stage fails if a net of eco.odb is open or breaks an antenna rule.
ECO_SCRIPTS = flow/eco.tcl flow/extraction.tcl flow/slack.tcl flow/corners.tcl flow/kit.tcl $(SDC_FILES)
# At most six rounds: the first repair and five more.
ECO_ROUNDS = 6
ECO_NUMBERS = $(wordlist 1,$(ECO_ROUNDS),1 2 3 4 5 6 7 8 9)
SETTINGS_eco = ECO_ROUNDS=$(ECO_ROUNDS)

$(STAMPS)/eco_round0.inputs: $(ECO_SCRIPTS) $(BUILD)/route.odb
$(foreach round,$(ECO_NUMBERS),$(eval $(STAMPS)/eco_round$(round).inputs: $(ECO_SCRIPTS) $(BUILD)/reports/eco_round$(word $(round),0 1 2 3 4 5 6 7 8).txt))

define eco_checks
	$(call run_openroad,eco,ECO_STEP=check ECO_ROUND=$(1) MODE=func CORNER=slow,eco_round$(1)_check_func_slow)
	$(call run_openroad,eco,ECO_STEP=check ECO_ROUND=$(1) MODE=func CORNER=fast,eco_round$(1)_check_func_fast)
	$(call run_openroad,eco,ECO_STEP=check ECO_ROUND=$(1) MODE=shift CORNER=slow,eco_round$(1)_check_shift_slow)
	$(call run_openroad,eco,ECO_STEP=check ECO_ROUND=$(1) MODE=shift CORNER=fast,eco_round$(1)_check_shift_fast)
endef

# Every step of a round that is not run ends at once, and its record says so.
$(BUILD)/reports/eco_round%.txt: $(STAMPS)/eco_round%.inputs
	@rm -f $@ $(BUILD)/eco_round$*.odb
	$(call run_openroad,eco,ECO_STEP=repair ECO_ROUND=$* MODE=func,eco_round$*_repair_func)
	$(call run_openroad,eco,ECO_STEP=repair ECO_ROUND=$* MODE=shift,eco_round$*_repair_shift)
	$(call run_openroad,eco,ECO_STEP=route ECO_ROUND=$*,eco_round$*_route)
	$(call run_openroad,eco,ECO_STEP=extract ECO_ROUND=$* CORNER=slow,eco_round$*_extract_slow)
	$(call run_openroad,eco,ECO_STEP=extract ECO_ROUND=$* CORNER=fast,eco_round$*_extract_fast)
	$(call eco_checks,$*)
	$(call run_openroad,eco,ECO_STEP=record ECO_ROUND=$*,eco_round$*_record)
	@cat $@

$(STAMPS)/eco.inputs: $(ECO_SCRIPTS) $(BUILD)/reports/eco_round$(ECO_ROUNDS).txt
# The copy keeps the round's date, which is older than the stamp, so make dates it. Dated by Tcl in
# whole seconds, it could fall before its stamp, and the next make ran the finish step again.
$(BUILD)/eco.odb: $(STAMPS)/eco.inputs
	$(call run_openroad,eco,ECO_STEP=finish ECO_ROUNDS=$(ECO_ROUNDS),eco_finish)
	@touch $@
	@tail -n 40 $(BUILD)/reports/eco.txt

eco: $(BUILD)/eco.odb

# FILL AND STREAM
KIT_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

$(STAMPS)/final.inputs: flow/final.tcl flow/kit.tcl $(BUILD)/eco.odb
$(BUILD)/final.odb: $(STAMPS)/final.inputs
	$(call run_openroad,final,,final)

$(STAMPS)/gds.inputs: flow/stream.py $(BUILD)/final.odb
$(BUILD)/final.gds: $(STAMPS)/gds.inputs
	@echo "klayout stream"
	@$(KLAYOUT) -b -r flow/stream.py -rd in_def=$(BUILD)/final.def -rd out_gds=$@ -rd top=evb \
	  -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" > $(LOGS)/stream.log 2>&1 \
	  || { tail -n 30 $(LOGS)/stream.log; echo "stream failed, log in $(LOGS)/stream.log"; exit 1; }

final: $(BUILD)/final.odb $(BUILD)/final.gds

# Both modes at both corners on the final layout, with extracted wires.
$(STAMPS)/timing_final.inputs: flow/timing.tcl flow/extraction.tcl flow/slack.tcl flow/kit.tcl flow/corners.tcl $(SDC_FILES) $(BUILD)/final.odb
$(BUILD)/reports/timing_final.ok: $(STAMPS)/timing_final.inputs
	@rm -f $@
	$(call timing_corners,final,PARASITICS=extracted)
	@touch $@

timing-final: $(BUILD)/reports/timing_final.ok

# FLOORPLAN AND SCAN TARGETS
FLOORPLAN_DB ?= $(BUILD)/placed.odb
FLOORPLAN_STAGE ?= placed
check-floorplan: $(FLOORPLAN_DB)
	$(PYTHON) scripts/check_floorplan.py --db $(FLOORPLAN_DB) --flow flow --stage $(FLOORPLAN_STAGE) \
	  --report $(BUILD)/reports/floorplan_facts_$(FLOORPLAN_STAGE).json

check-floorplan-final: $(BUILD)/final.odb
	$(PYTHON) scripts/check_floorplan.py --db $(BUILD)/final.odb --flow flow --stage final \
	  --report $(BUILD)/reports/floorplan_facts_final.json

# The bad case must be refused; this target fails if the check lets it through.
check-floorplan-bad:
	@if $(PYTHON) scripts/check_floorplan.py --facts tests/cases/floorplan_bad.json --flow flow; then \
	  echo "check_floorplan.py passed tests/cases/floorplan_bad.json, which breaks the targets"; exit 1; \
	else echo "check_floorplan.py refused tests/cases/floorplan_bad.json as it should"; fi
