# Implementation flow of wpc

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# Level: wpc, the released block at seven tracks, or wpc8, the same top module at eight tracks.
# Each level has its own build folder, sign-off configuration and settings file.
LEVEL ?= wpc
ifeq ($(filter $(LEVEL),wpc wpc8),)
$(error LEVEL is $(LEVEL), not wpc or wpc8)
endif
include flow/settings.mk
LEVEL_SETTINGS := $(if $(filter wpc8,$(LEVEL)),flow/wpc8.mk)
ifneq ($(LEVEL_SETTINGS),)
include $(LEVEL_SETTINGS)
endif

export RTL_FILES := $(sort $(wildcard rtl/*.sv))
export FLOW_SDC := constraints/wpc_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

BUILD := $(BUILD_DIR)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
TOOL_VERSIONS := $(shell $(YOSYS) -V; openroad -version 2>/dev/null)

# Settings that every stage reads, and those of each stage by prefix
SETTINGS := $(shell sed -n 's/^export \([A-Z0-9_]*\) .*/\1/p' flow/settings.mk $(LEVEL_SETTINGS))
COMMON_SETTINGS := $(filter-out SYNTH_% FLOOR_% PDN_% SCAN_% STITCH_% PLACE_% LEGAL_% TIMING_% CTS_% ROUTE_% ECO_%,$(SETTINGS))
stage_settings = $(foreach name,$(COMMON_SETTINGS) $(filter $(addsuffix _%,$(1)),$(SETTINGS)),$(name)=$($(name)))

# Rewrite a stage's stamp only when the hash of its inputs and settings changes, so a fresh
# checkout with new file dates redoes nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo "$(TOOL_VERSIONS)"; \
	   echo "$(call stage_settings,$(1))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(@F)) changed"; fi
endef

# Run a tool with its log and run time
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "make: $(1) started"
	@start=$$(date +%s); \
	{ $(2); } 2>&1 | tee $(LOGS)/$(1).log; \
	echo "make: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(1).log $(BUILD)/times.txt
endef

.PHONY: all synth views floorplan pdn scan global_place detail_place place timing image \
	cts global_route detail_route final gds handoff clock_report outline signoff \
	checks check ci power_sources four_state four_state_netlist fifo_stress model_check scan_stitch scan_shift \
	scan_shift_final clock_layers worst_paths exceptions capture_pulse capture_pulse_sdf clean FORCE

all: gds checks check scan_shift scan_shift_final capture_pulse timing image handoff

# Run-time copies of the SRAM views
# Drop the 0.04 ns transition limit of the address and mask pins, which no cell meets, and
# give every input pin a gate area so that antenna repair protects it.
SRAM_LIB_KIT := $(SRAM_KIT_DIR)/lib/$(notdir $(SRAM_LIB))
SRAM_LEF_KIT := $(SRAM_KIT_DIR)/lef/$(SRAM).lef

$(STAMPS)/views.sum: $(SRAM_LIB_KIT) $(SRAM_LEF_KIT) Makefile FORCE
	$(call stamp,VIEWS)

$(SRAM_LIB): $(STAMPS)/views.sum
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_LIB_KIT) > $@
	@! grep -q 'max_transition *: *0\.04' $@

$(SRAM_LEF): $(STAMPS)/views.sum
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(SRAM_LEF_KIT) > $@
	@test $$(grep -c 'ANTENNAGATEAREA 0.06' $@) -eq $$(grep -c 'DIRECTION INPUT' $@)

views: $(SRAM_LIB) $(SRAM_LEF)

# Synthesis
$(STAMPS)/synth.sum: $(RTL_FILES) $(SRAM_LIB) flow/synth.tcl $(SYNTH_ABC_SCRIPT) FORCE
	$(call stamp,SYNTH)

$(BUILD)/synth.v: $(STAMPS)/synth.sum
	$(call run,synth,$(YOSYS) -q -l $(LOGS)/synth.yosys.log -c flow/synth.tcl)

synth: $(BUILD)/synth.v

# Floorplan: outline, notch, macros, rows, taps and pins
$(STAMPS)/floorplan.sum: $(BUILD)/synth.v $(SRAM_LEF) flow/floorplan.tcl flow/pins.tcl \
		flow/libraries.tcl FORCE
	$(call stamp,FLOOR)

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

floorplan: $(BUILD)/floorplan.odb

# Power grid
$(STAMPS)/pdn.sum: $(BUILD)/floorplan.odb flow/pdn.tcl FORCE
	$(call stamp,PDN)

$(BUILD)/pdn.odb: $(STAMPS)/pdn.sum
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

pdn: $(BUILD)/pdn.odb

# Scan flip-flops
$(STAMPS)/scan.sum: $(BUILD)/pdn.odb flow/scan.tcl flow/libraries.tcl FORCE
	$(call stamp,SCAN)

$(BUILD)/scan.odb: $(STAMPS)/scan.sum
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

scan: $(BUILD)/scan.odb

# Global placement
$(STAMPS)/global_place.sum: $(BUILD)/scan.odb $(SDC_FILES) flow/global_place.tcl \
		flow/pins.tcl flow/libraries.tcl FORCE
	$(call stamp,PLACE)

$(BUILD)/global_place.odb: $(STAMPS)/global_place.sum
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

global_place: $(BUILD)/global_place.odb

# Scan chains, stitched by placement
$(STAMPS)/scan_stitch.sum: $(BUILD)/global_place.odb flow/scan_stitch.tcl flow/pin_registers.tcl FORCE
	$(call stamp,STITCH)

$(BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch.sum
	$(call run,scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

$(BUILD)/scan_stitch.v $(REPORTS)/scan_chains.txt: $(BUILD)/scan_stitch.odb

scan_stitch: $(BUILD)/scan_stitch.odb

# Scan shift simulation through every chain
$(REPORTS)/scan_shift.txt: $(BUILD)/scan_stitch.v $(REPORTS)/scan_chains.txt \
		scripts/scan_shift_sim.sh scripts/scan_shift_sim.sv scripts/scan_chain_trace.tcl
	$(call run,scan_shift,scripts/scan_shift_sim.sh $(BUILD)/scan_stitch.v $(REPORTS)/scan_chains.txt $(BUILD)/scan_sim)
	grep '^scan_shift: ' $(LOGS)/scan_shift.log > $@

scan_shift: $(REPORTS)/scan_shift.txt

# Scan shift simulation of the final netlist, held to the stitched chain order
$(REPORTS)/scan_shift_final.txt: $(BUILD)/final.v $(BUILD)/scan_stitch.v $(REPORTS)/scan_chains.txt \
		scripts/scan_shift_sim.sh scripts/scan_shift_sim.sv scripts/scan_chain_trace.tcl
	$(call run,scan_shift_final,scripts/scan_shift_sim.sh $(BUILD)/final.v $(REPORTS)/scan_chains.txt \
		$(BUILD)/scan_sim_final $(BUILD)/scan_stitch.v)
	grep '^scan_shift: ' $(LOGS)/scan_shift_final.log > $@

scan_shift_final: $(REPORTS)/scan_shift_final.txt

# Clock wire by layer, for the tree nets and the leaf nets, on a stage's database
$(REPORTS)/clock_layers_%.txt: $(BUILD)/%.odb scripts/clock_layers.tcl
	$(call run,clock_layers_$*,CLOCK_LAYERS_ODB=$< $(OPENROAD) scripts/clock_layers.tcl)
	grep '^clock_layers: ' $(LOGS)/clock_layers_$*.log > $@

clock_layers: $(REPORTS)/clock_layers_global_route.txt $(REPORTS)/clock_layers_final.txt

# Capture pulse simulation over 200 trigger phases
CAPTURE_NETLIST ?= $(BUILD)/final.v

$(REPORTS)/capture_pulse.txt: $(CAPTURE_NETLIST) scripts/capture_pulse_sim.sh scripts/capture_pulse_sim.sv
	$(call run,capture_pulse,scripts/capture_pulse_sim.sh $(CAPTURE_NETLIST) $(BUILD)/capture_sim)
	grep '^capture_pulse: ' $(LOGS)/capture_pulse.log > $@

capture_pulse: $(REPORTS)/capture_pulse.txt

# Capture pulse simulation with the clock network delays at the slow and fast corners
# CAPTURE_ODB names the routed database of the netlist and CAPTURE_SPEF its extracted
# parasitics, with {corner} for the corner's name.
CAPTURE_ODB ?= $(BUILD)/final.odb
CAPTURE_SPEF ?= $(BUILD)/handoff/$(DESIGN)_{corner}.spef
CAPTURE_CORNERS := ss_100C_1v60 ff_n40C_1v95

$(BUILD)/capture_sdf/%.sdf: $(CAPTURE_ODB) $(subst {corner},%,$(CAPTURE_SPEF)) $(SRAM_LIB) $(SDC_FILES) \
		scripts/capture_pulse_sdf.tcl
	$(call run,capture_sdf_$*,SDF_CORNER=$* SDF_ODB=$(CAPTURE_ODB) SDF_SPEF=$(subst {corner},$*,$(CAPTURE_SPEF)) \
		SDF_FILE=$@ $(OPENROAD) scripts/capture_pulse_sdf.tcl)

$(REPORTS)/capture_pulse_%.txt: $(CAPTURE_NETLIST) $(BUILD)/capture_sdf/%.sdf scripts/capture_pulse_sim.sh \
		scripts/capture_pulse_sim.sv
	$(call run,capture_pulse_$*,scripts/capture_pulse_sim.sh $(CAPTURE_NETLIST) $(BUILD)/capture_sim_$* \
		$(BUILD)/capture_sdf/$*.sdf)
	grep '^capture_pulse: ' $(LOGS)/capture_pulse_$*.log > $@

capture_pulse_sdf: $(foreach corner,$(CAPTURE_CORNERS),$(REPORTS)/capture_pulse_$(corner).txt)

# The four-state simulation reads the same SDF
.PRECIOUS: $(BUILD)/capture_sdf/%.sdf

# Repair and detailed placement
$(STAMPS)/detail_place.sum: $(BUILD)/scan_stitch.odb $(SDC_FILES) flow/detail_place.tcl \
		flow/constraints.tcl flow/legalize.tcl flow/libraries.tcl FORCE
	$(call stamp,PLACE LEGAL)

$(BUILD)/detail_place.odb: $(STAMPS)/detail_place.sum
	$(call run,detail_place,$(OPENROAD) flow/detail_place.tcl)

detail_place place: $(BUILD)/detail_place.odb

# Clock trees, the clk_cfg root delay, and repair after the trees
$(STAMPS)/cts.sum: $(BUILD)/detail_place.odb $(SDC_FILES) flow/cts.tcl flow/clock_roots.tcl \
		flow/clock_tree.tcl flow/clock_balance.tcl flow/cfg_root_delay.tcl flow/port_skew.tcl flow/scan_clock.tcl \
		flow/constraints.tcl flow/corners.tcl flow/legalize.tcl FORCE
	$(call stamp,CTS LEGAL)

$(BUILD)/cts.odb: $(STAMPS)/cts.sum
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

cts: $(BUILD)/cts.odb

# Global routing, repair on its parasitics, and antenna repair
$(STAMPS)/global_route.sum: $(BUILD)/cts.odb $(SDC_FILES) flow/global_route.tcl \
		flow/constraints.tcl flow/corners.tcl flow/legalize.tcl FORCE
	$(call stamp,CTS PLACE ROUTE LEGAL)

$(BUILD)/global_route.odb: $(STAMPS)/global_route.sum
	$(call run,global_route,$(OPENROAD) flow/global_route.tcl)

global_route: $(BUILD)/global_route.odb

# Detailed routing
$(STAMPS)/detail_route.sum: $(BUILD)/global_route.odb flow/detail_route.tcl FORCE
	$(call stamp,ROUTE)

$(BUILD)/detail_route.odb: $(STAMPS)/detail_route.sum
	$(call run,detail_route,$(OPENROAD) flow/detail_route.tcl)

detail_route: $(BUILD)/detail_route.odb

# ECO on the routed database
# Each corner is extracted in a session of its own, and the ECO repairs slew and shift hold on
# those parasitics and routes its changes. Two more rounds work on the last round's routed
# result, because routing the changes moved some slews by 0.1 ns.
ECO_EXTRACT = VIEWS_STEP=parasitics VIEWS_ODB=$(1) VIEWS_DIR=$(2) $(OPENROAD) flow/views.tcl
ECO_ROUND = ECO_INPUT=$(1) ECO_DIR=$(2) ECO_OUTPUT=$(3)

.PHONY: eco

# A level may ask for a fourth round (ECO_ROUNDS = 4), which works on the third round's routed
# result, since each round's own repairs are routed after its last check. The default of three
# is no exported setting, so that the stamps of a level with three rounds stay as they were.
ECO_ROUNDS ?= 3
ifeq ($(ECO_ROUNDS),4)
ECO_THIRD = $(BUILD)/eco_third.odb
define ECO_FOURTH_ROUND
$(call run,eco4_spef_slow,VIEWS_CORNER=$(SLOW_CORNER) $(call ECO_EXTRACT,$(BUILD)/eco_third.odb,$(BUILD)/eco4))
	$(call run,eco4_spef_fast,VIEWS_CORNER=$(CTS_FAST_CORNER) $(call ECO_EXTRACT,$(BUILD)/eco_third.odb,$(BUILD)/eco4))
	$(call run,eco4,$(call ECO_ROUND,$(BUILD)/eco_third.odb,$(BUILD)/eco4,$@) $(OPENROAD) flow/eco.tcl)
	$(call run,eco4_antenna,$(call ECO_ROUND,$(BUILD)/eco_third.odb,$(BUILD)/eco4,$@) $(OPENROAD) flow/eco_antenna.tcl)
endef
else ifeq ($(ECO_ROUNDS),3)
ECO_THIRD = $@
ECO_FOURTH_ROUND :=
else
$(error ECO_ROUNDS is $(ECO_ROUNDS); the flow runs 3 or 4 ECO rounds)
endif

$(STAMPS)/eco.sum: $(BUILD)/detail_route.odb $(SDC_FILES) flow/eco.tcl flow/eco_antenna.tcl flow/views.tcl \
		flow/corners.tcl flow/legalize.tcl FORCE
	$(call stamp,CTS PLACE ROUTE LEGAL ECO)

$(BUILD)/eco.odb: $(STAMPS)/eco.sum
	$(call run,eco_spef_slow,VIEWS_CORNER=$(SLOW_CORNER) $(call ECO_EXTRACT,$(BUILD)/detail_route.odb,$(BUILD)/eco))
	$(call run,eco_spef_fast,VIEWS_CORNER=$(CTS_FAST_CORNER) $(call ECO_EXTRACT,$(BUILD)/detail_route.odb,$(BUILD)/eco))
	$(call run,eco,$(call ECO_ROUND,$(BUILD)/detail_route.odb,$(BUILD)/eco,$(BUILD)/eco_first.odb) $(OPENROAD) flow/eco.tcl)
	$(call run,eco_antenna,$(call ECO_ROUND,$(BUILD)/detail_route.odb,$(BUILD)/eco,$(BUILD)/eco_first.odb) $(OPENROAD) flow/eco_antenna.tcl)
	$(call run,eco2_spef_slow,VIEWS_CORNER=$(SLOW_CORNER) $(call ECO_EXTRACT,$(BUILD)/eco_first.odb,$(BUILD)/eco2))
	$(call run,eco2_spef_fast,VIEWS_CORNER=$(CTS_FAST_CORNER) $(call ECO_EXTRACT,$(BUILD)/eco_first.odb,$(BUILD)/eco2))
	$(call run,eco2,$(call ECO_ROUND,$(BUILD)/eco_first.odb,$(BUILD)/eco2,$(BUILD)/eco_second.odb) $(OPENROAD) flow/eco.tcl)
	$(call run,eco2_antenna,$(call ECO_ROUND,$(BUILD)/eco_first.odb,$(BUILD)/eco2,$(BUILD)/eco_second.odb) $(OPENROAD) flow/eco_antenna.tcl)
	$(call run,eco3_spef_slow,VIEWS_CORNER=$(SLOW_CORNER) $(call ECO_EXTRACT,$(BUILD)/eco_second.odb,$(BUILD)/eco3))
	$(call run,eco3_spef_fast,VIEWS_CORNER=$(CTS_FAST_CORNER) $(call ECO_EXTRACT,$(BUILD)/eco_second.odb,$(BUILD)/eco3))
	$(call run,eco3,$(call ECO_ROUND,$(BUILD)/eco_second.odb,$(BUILD)/eco3,$(ECO_THIRD)) $(OPENROAD) flow/eco.tcl)
	$(call run,eco3_antenna,$(call ECO_ROUND,$(BUILD)/eco_second.odb,$(BUILD)/eco3,$(ECO_THIRD)) $(OPENROAD) flow/eco_antenna.tcl)
	$(ECO_FOURTH_ROUND)

eco: $(BUILD)/eco.odb

# Filler cells and the final database, DEF and netlist
$(STAMPS)/final.sum: $(BUILD)/eco.odb $(SDC_FILES) flow/final.tcl flow/constraints.tcl \
		flow/corners.tcl FORCE
	$(call stamp,CTS ROUTE)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v: $(STAMPS)/final.sum
	$(call run,final,$(OPENROAD) flow/final.tcl)

final: $(BUILD)/final.odb

# GDS
$(STAMPS)/gds.sum: $(BUILD)/final.def $(SRAM_LEF) flow/gds.py FORCE
	$(call stamp,GDS)

$(BUILD)/final.gds: $(STAMPS)/gds.sum
	$(call run,gds,klayout -zz -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -r flow/gds.py)

gds: $(BUILD)/final.gds

# Hand-off views: GDS, abstract LEF, netlists, SDC of each mode, and Liberty and SPEF at each
# corner, with the checks of the abstract, the SDC and the Liberty
# HANDOFF_ODB and HANDOFF_GDS can name another routed database and its GDS, and
# HANDOFF_SPEF_DIR a folder of SPEF files named by corner, which are then taken in place of
# the extraction.
HANDOFF := $(BUILD)/handoff
HANDOFF_ODB ?= $(BUILD)/final.odb
HANDOFF_GDS ?= $(BUILD)/final.gds
HANDOFF_SPEF_DIR ?=
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift capture
HANDOFF_REPORTS := $(REPORTS)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
VIEWS := VIEWS_ODB=$(HANDOFF_ODB) VIEWS_DIR=$(HANDOFF) VIEWS_WORK=$(HANDOFF_WORK) $(OPENROAD) flow/views.tcl
PORTS := PORTS_ODB=$(HANDOFF_ODB) $(OPENROAD) scripts/handoff_ports.tcl

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v $(HANDOFF)/$(DESIGN)_scan_chains.txt &: \
		$(HANDOFF_ODB) flow/views.tcl
	$(call run,views,VIEWS_STEP=abstract $(VIEWS))

$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_ODB) flow/views.tcl
	$(call run,views_spef_$*,VIEWS_STEP=parasitics VIEWS_CORNER=$* \
		VIEWS_SPEF=$(if $(HANDOFF_SPEF_DIR),$(HANDOFF_SPEF_DIR)/$*.spef) $(VIEWS))

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_ODB) $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/$(DESIGN)_func_%.sdc \
		$(SRAM_LIB) flow/views.tcl
	$(call run,views_lib_$*,VIEWS_STEP=timing VIEWS_CORNER=$* $(VIEWS))

$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# SDC of one mode at one corner, and its port slacks against the block's own constraints
define handoff_sdc
$(HANDOFF)/$(DESIGN)_$(1)_$(2).sdc: $(HANDOFF_ODB) $(HANDOFF)/$(DESIGN)_$(2).spef $(SDC_FILES) $(SRAM_LIB) \
		flow/views.tcl
	$$(call run,views_sdc_$(1)_$(2),VIEWS_STEP=constraints VIEWS_MODE=$(1) VIEWS_CORNER=$(2) $$(VIEWS))

$(HANDOFF_REPORTS)/sdc_$(1)_$(2).txt: $(HANDOFF)/$(DESIGN)_$(1)_$(2).sdc scripts/handoff_ports.tcl \
		scripts/check_sdc_slacks.py
	$$(call run,ports_block_$(1)_$(2),PORTS_KIND=slacks PORTS_CORNER=$(2) \
		PORTS_SPEF=$(HANDOFF)/$(DESIGN)_$(2).spef PORTS_SDC=constraints/$(DESIGN)_$(1).sdc \
		PORTS_OUT=$(HANDOFF_REPORTS)/ports_$(1)_$(2)_block.tsv $$(PORTS))
	$$(call run,ports_handoff_$(1)_$(2),PORTS_KIND=slacks PORTS_CORNER=$(2) \
		PORTS_SPEF=$(HANDOFF)/$(DESIGN)_$(2).spef PORTS_SDC=$$< \
		PORTS_OUT=$(HANDOFF_REPORTS)/ports_$(1)_$(2)_handoff.tsv $$(PORTS))
	python3 scripts/check_sdc_slacks.py --label "$(1) $(2)" $(HANDOFF_REPORTS)/ports_$(1)_$(2)_block.tsv \
		$(HANDOFF_REPORTS)/ports_$(1)_$(2)_handoff.tsv | tee $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc,$(mode),$(corner)))))

# Liberty arcs against the flat block's own timing at the corner
$(HANDOFF_REPORTS)/liberty_%.txt: $(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef $(SDC_FILES) \
		scripts/handoff_ports.tcl scripts/check_liberty.py
	$(call run,ports_arcs_$*,PORTS_KIND=arcs PORTS_CORNER=$* PORTS_SPEF=$(HANDOFF)/$(DESIGN)_$*.spef \
		PORTS_SDC=constraints/$(DESIGN)_func.sdc PORTS_SLEWS=$(HANDOFF_WORK)/$(DESIGN)_func_$*_slews.sdc \
		PORTS_OUT=$(HANDOFF_REPORTS)/arcs_$*.tsv $(PORTS))
	python3 scripts/check_liberty.py $< $(HANDOFF_REPORTS)/arcs_$*.tsv | tee $@

# Abstract against the interface's pin edges, the notch and the supply straps
$(HANDOFF_REPORTS)/lef.txt: $(HANDOFF)/$(DESIGN).lef scripts/check_lef.py flow/settings.mk
	@mkdir -p $(@D)
	python3 scripts/check_lef.py --notch-width $(FLOOR_NOTCH_WIDTH) --notch-height $(FLOOR_NOTCH_HEIGHT) \
		--table $(HANDOFF_REPORTS)/pins.rst $< | tee $@

handoff: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v \
	$(HANDOFF)/$(DESIGN)_scan_chains.txt \
	$(HANDOFF_REPORTS)/lef.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef $(HANDOFF)/$(DESIGN)_$(corner).lib \
		$(HANDOFF_REPORTS)/liberty_$(corner).txt) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/sdc_$(mode)_$(corner).txt))

# Abstract trial: a small top places, routes and times the block from its LEF and Liberty
TRIAL := $(BUILD)/abstract_trial
TRIAL_CORNERS := ss_100C_1v60 ff_n40C_1v95

.PHONY: abstract_trial

$(TRIAL)/report.txt: $(HANDOFF)/$(DESIGN).lef scripts/abstract_trial.tcl \
	$(foreach corner,$(TRIAL_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF_REPORTS)/sdc_func_$(corner).txt)
	$(call run,abstract_trial,TRIAL_DIR=$(TRIAL) TRIAL_LEF=$(HANDOFF)/$(DESIGN).lef TRIAL_VIEWS=$(HANDOFF) \
		TRIAL_PORTS=$(HANDOFF_REPORTS) TRIAL_CORNERS="$(TRIAL_CORNERS)" $(OPENROAD) scripts/abstract_trial.tcl)
	grep '^abstract_trial: ' $(LOGS)/abstract_trial.log > $@
	grep -q '^abstract_trial: PASS' $@

abstract_trial: $(TRIAL)/report.txt

# Clock insertion delay and skew at every corner, on the extracted layout
# CLOCK_SPEF=none takes the placement estimate, for a tree database before routing.
CLOCK_ODB ?= $(BUILD)/final.odb
CLOCK_SPEF ?= $(HANDOFF)/$(DESIGN)_{corner}.spef
CLOCK_SPEF_FILES := $(if $(filter none,$(CLOCK_SPEF)),,$(foreach corner,$(HANDOFF_CORNERS),\
	$(subst {corner},$(corner),$(CLOCK_SPEF))))

$(REPORTS)/clock_report.txt: $(CLOCK_ODB) scripts/clock_report.tcl $(SDC_FILES) $(CLOCK_SPEF_FILES)
	$(call run,clock_report,CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF='$(CLOCK_SPEF)' CLOCK_REPORT=$@ \
		$(OPENROAD) scripts/clock_report.tcl)

clock_report: $(REPORTS)/clock_report.txt

# Worst setup and hold path of each mode, on the extracted layout
WORST_ODB ?= $(BUILD)/final.odb
WORST_SPEF ?= $(HANDOFF)/$(DESIGN)_{corner}.spef
WORST_SPEF_FILES := $(foreach corner,$(SLOW_CORNER) $(CTS_FAST_CORNER),$(subst {corner},$(corner),$(WORST_SPEF)))

$(REPORTS)/worst_paths.txt: $(WORST_ODB) scripts/worst_paths.tcl $(SDC_FILES) $(WORST_SPEF_FILES)
	$(call run,worst_paths,WORST_ODB=$(WORST_ODB) WORST_SPEF='$(WORST_SPEF)' WORST_REPORT=$@ \
		$(OPENROAD) scripts/worst_paths.tcl)

worst_paths: $(REPORTS)/worst_paths.txt

# Endpoints that each timing exception covers in every mode
EXCEPTIONS_ODB ?= $(BUILD)/final.odb

$(REPORTS)/exceptions.txt: $(EXCEPTIONS_ODB) scripts/exceptions.tcl $(SDC_FILES)
	$(call run,exceptions,EXCEPTIONS_ODB=$(EXCEPTIONS_ODB) EXCEPTIONS_REPORT=$@ $(OPENROAD) scripts/exceptions.tcl)

exceptions: $(REPORTS)/exceptions.txt

# Supply feed points of the IR-drop check, from the power grid
# The committed copy is checked against a fresh one in the whole sign-off run ([[rebuilt]]).
power_sources: $(BUILD)/pdn.odb scripts/power_sources.tcl
	POWER_ODB=$(BUILD)/pdn.odb $(OPENROAD) scripts/power_sources.tcl

$(BUILD)/wpc_power.toml: $(BUILD)/pdn.odb scripts/power_sources.tcl
	$(call run,power_sources,POWER_ODB=$(BUILD)/pdn.odb POWER_TOML=$@ $(OPENROAD) scripts/power_sources.tcl)

# Routed area and the outline that the utilization gives
$(REPORTS)/outline.txt: $(BUILD)/final.odb scripts/outline.tcl flow/settings.mk
	$(call run,outline,$(OPENROAD) scripts/outline.tcl)

outline: $(REPORTS)/outline.txt

# Whole sign-off of the routed design, and the project's own scripts
# Every script runs even when one before it fails, and the target fails if any did.
signoff: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/wpc_power.toml
	@failed=0; \
	$(SIGNOFF) --out $(BUILD)/signoff/$(LEVEL) || failed=1; \
	$(MAKE) scan_shift || failed=1; \
	$(MAKE) scan_shift_final || failed=1; \
	$(MAKE) clock_layers || failed=1; \
	$(MAKE) capture_pulse || failed=1; \
	$(MAKE) capture_pulse_sdf || failed=1; \
	$(MAKE) handoff || failed=1; \
	$(MAKE) clock_report || failed=1; \
	$(MAKE) worst_paths || failed=1; \
	$(MAKE) exceptions || failed=1; \
	$(MAKE) outline || failed=1; \
	$(MAKE) abstract_trial || failed=1; \
	scripts/four_state_sim.sh || failed=1; \
	$(MAKE) four_state_netlist || failed=1; \
	scripts/fifo_stress.sh || failed=1; \
	tests/mutants/host_write_state.sh || failed=1; \
	tests/mutants/cfg_to_rww_idle.sh || failed=1; \
	tests/mutants/cfg_to_rww_idle.sh --mutant || failed=1; \
	if [ $$failed -ne 0 ]; then echo "signoff: at least one check failed"; exit 1; fi

# Timing and congestion at placement
$(STAMPS)/timing.sum: $(BUILD)/detail_place.odb $(SDC_FILES) flow/timing.tcl flow/constraints.tcl \
		flow/libraries.tcl FORCE
	$(call stamp,PLACE TIMING)

$(REPORTS)/timing.rpt: $(STAMPS)/timing.sum
	$(call run,timing,$(OPENROAD) flow/timing.tcl)

timing: $(REPORTS)/timing.rpt

# Picture of the final layout
$(STAMPS)/image.sum: $(BUILD)/final.odb flow/image.tcl flow/image.py FORCE
	$(call stamp,IMAGE)

$(BUILD)/images/layout.png: $(STAMPS)/image.sum
	$(call run,image,$(OPENROAD) flow/image.tcl && klayout -zz -r flow/image.py)

image: $(BUILD)/images/layout.png

# Constraint and supply checks at global placement
$(STAMPS)/checks.sum: $(BUILD)/global_place.odb $(SDC_FILES) flow/checks.tcl \
		flow/libraries.tcl FORCE
	$(call stamp,CHECKS)

$(REPORTS)/checks.txt: $(STAMPS)/checks.sum
	$(call run,checks,$(OPENROAD) flow/checks.tcl)
	grep '^checks:' $(LOGS)/checks.log > $@

checks: $(REPORTS)/checks.txt

# Floorplan and scan targets of the placed design
check: $(BUILD)/detail_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Continuous integration
# The bench, coverage and mutants run under the sign-off command. The flow then runs through
# detailed placement with global placement's timing-driven passes left out, since they take
# most of its time and judge nothing that CI checks here. Global placement is not legal yet,
# so the floorplan check reads the detailed placement. The floorplan stage stops on an
# illegal macro, and the checks on an unconstrained endpoint, a constraint that matches
# nothing or an unconnected supply.
CI_GPL_FLAGS := -routability_driven
SIGNOFF := signoff run signoff/$(LEVEL).toml -j $(NUM_THREADS)

ci:
	@echo "ci: sign-off of the RTL, bench, coverage and mutants"
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
	@echo "ci: sign-off of the eight-track bench and lock"
	signoff run signoff/wpc8.toml -j $(NUM_THREADS) --only lock,design,bench --out build/wpc8/signoff/function
	@echo "ci: flow through placement"
	$(MAKE) checks detail_place PLACE_GPL_FLAGS="$(CI_GPL_FLAGS)"
	@echo "ci: early sign-off of the constraints and taps on the placed database"
	$(SIGNOFF) --early $(BUILD)/detail_place.odb --out $(BUILD)/signoff/early
	@echo "ci: floorplan and scan targets"
	CHECK_ODB=$(BUILD)/detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	@echo "ci: scan shift simulation through every chain"
	$(MAKE) scan_shift PLACE_GPL_FLAGS="$(CI_GPL_FLAGS)"
	@echo "ci: capture pulse simulation of the stitched netlist"
	$(MAKE) capture_pulse PLACE_GPL_FLAGS="$(CI_GPL_FLAGS)" CAPTURE_NETLIST=$(BUILD)/scan_stitch.v
	@echo "ci: reference model against its generated cases"
	$(MAKE) model_check
	@echo "ci: four-state reset simulation"
	scripts/four_state_sim.sh
	@echo "ci: measurement FIFO stress test"
	scripts/fifo_stress.sh
	@echo "ci: unit test of the gain and clamp transfer, on the RTL and on the mutant that it must catch"
	tests/mutants/cfg_to_rww_idle.sh
	tests/mutants/cfg_to_rww_idle.sh --mutant
	@echo "ci: 11 passed, 0 failed"

# Four-state reset simulation of the RTL
four_state:
	scripts/four_state_sim.sh

# Four-state reset simulation of a netlist, by default the final one
# The final netlist runs with the layout's cell and wire delays, from the SDF that the capture
# pulse check writes, at the slow corner with the latest delay of each SDF triple and at the
# fast corner with the earliest. FOUR_STATE_NETLIST names another netlist, which runs without
# delays.
FOUR_STATE_NETLIST ?= $(BUILD)/final.v
FOUR_STATE_CORNERS := ss_100C_1v60 ff_n40C_1v95
four_state_delays = $(if $(filter ff_%,$(1)),min,max)

$(REPORTS)/four_state_%.txt: $(BUILD)/final.v $(BUILD)/capture_sdf/%.sdf scripts/four_state_sim.sh \
		scripts/four_state_delays.py tests/four_state/wpc_four_state_tb.sv
	$(call run,four_state_$*,scripts/four_state_sim.sh --netlist $(BUILD)/final.v \
		--sdf $(BUILD)/capture_sdf/$*.sdf --delays $(call four_state_delays,$*) --name final_$* \
		--time-limit 7200)
	grep '^four-state: [0-9]* passed, 0 failed$$' $(LOGS)/four_state_$*.log > $@

ifeq ($(FOUR_STATE_NETLIST),$(BUILD)/final.v)
four_state_netlist: $(foreach corner,$(FOUR_STATE_CORNERS),$(REPORTS)/four_state_$(corner).txt)
else
four_state_netlist: $(FOUR_STATE_NETLIST)
	scripts/four_state_sim.sh --netlist $(FOUR_STATE_NETLIST) --name $(basename $(notdir $(FOUR_STATE_NETLIST)))
endif

# Measurement FIFO stress test of random resets
fifo_stress:
	scripts/fifo_stress.sh

# Reference model against its generated cases
model_check:
	@mkdir -p $(BUILD)/model_check
	cp tests/cases/model_cases.txt $(BUILD)/model_check/committed_cases.txt
	python3 tests/cases/make_model_cases.py
	cmp $(BUILD)/model_check/committed_cases.txt tests/cases/model_cases.txt
	verilator --binary --timing -Wno-fatal --top-module wpc_model_check -Mdir $(BUILD)/model_check/obj \
		model/wpc_model.sv model/wpc_model_check.sv > $(BUILD)/model_check/build.log 2>&1
	$(BUILD)/model_check/obj/Vwpc_model_check +cases=tests/cases/model_cases.txt | tee $(BUILD)/model_check/run.log
	grep -q '^MODEL CHECK PASS' $(BUILD)/model_check/run.log

clean:
	rm -rf $(BUILD)

FORCE:
