# Chinook-ACQ physical flow, by level (LEVEL=fit_engine or chinook_acq)

LEVEL ?= fit_engine
THREADS ?= 8
BUILD_ROOT ?= build
BUILD := $(BUILD_ROOT)/$(LEVEL)
FLOW := flow
ENGINE_VIEWS := $(BUILD_ROOT)/fit_engine/views

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
# A detailed route that leaves violations writes its database before it stops the flow, and
# the database is kept for the reports and for an ECO round.
.PRECIOUS: $(BUILD_ROOT)/%/9_route.odb
.SUFFIXES:

# build/ may be a link into the cache whose target does not exist yet.
ifneq ($(shell test -L $(BUILD_ROOT) && echo link),)
  $(shell mkdir -p "$$(readlink -m $(BUILD_ROOT))")
endif

# Sources
# The RTL list is the level's design description where it exists.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(LEVEL).json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
  RTL_FILES := $(wildcard rtl/*.sv)
endif
SDC_FUNC := constraints/$(LEVEL).func.sdc
SDC_MODES := $(wildcard constraints/$(LEVEL).*.sdc)
SETTINGS := $(FLOW)/$(LEVEL)/settings.tcl
COMMON := $(FLOW)/common.tcl $(FLOW)/tracks.tcl $(SETTINGS)

ifeq ($(LEVEL),chinook_acq)
  LEVEL_VIEWS := $(ENGINE_VIEWS)/fit_engine.lef $(ENGINE_VIEWS)/fit_engine_slow.lib $(ENGINE_VIEWS)/fit_engine_fast.lib \
    $(ENGINE_VIEWS)/fit_engine_typ.lib $(ENGINE_VIEWS)/fit_engine_cell_area.txt $(ENGINE_VIEWS)/fit_engine_scan.txt
  FLOORPLAN_SCRIPTS := $(FLOW)/chinook_acq/floorplan.tcl $(FLOW)/chinook_acq/pad_ring.tcl
else
  LEVEL_VIEWS :=
  FLOORPLAN_SCRIPTS := $(FLOW)/fit_engine/floorplan.tcl
endif

export LEVEL BUILD THREADS RTL_FILES ENGINE_VIEWS
export FLOW_DIR := $(FLOW)
export SDC := $(SDC_FUNC)
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys

# Tools write a log beside each checkpoint; a failed stage leaves no checkpoint.
run = mkdir -p $(BUILD)/logs && $(1) 2>&1 | tee $(BUILD)/logs/$(2).log > /dev/null || { tail -30 $(BUILD)/logs/$(2).log; exit 1; }

.PHONY: synth floorplan scan pdn global_place place cts global_route route eco final gds views handoff handoff-views \
    handoff-level gate-runs place-all all signoff clean FORCE
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
global_place: $(BUILD)/5_global_place.odb
place: $(BUILD)/6_place.odb
cts: $(BUILD)/7_cts.odb
global_route: $(BUILD)/8_global_route.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/10_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

place-all:
	$(MAKE) LEVEL=fit_engine place views
	$(MAKE) LEVEL=chinook_acq place

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates. Each stamp holds
# a hash of the inputs and is rewritten only when that hash changes.
define stamp
$(BUILD)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo "$(3)"; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) $(FLOW)/synth.tcl $(FLOW)/abc.script $(SETTINGS),$(RTL_FILES)))
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v $(COMMON) $(FLOORPLAN_SCRIPTS) $(SDC_FUNC) $(LEVEL_VIEWS),$(THREADS)))
$(eval $(call stamp,scan,$(BUILD)/2_floorplan.odb $(COMMON) $(FLOW)/scan.tcl $(FLOW)/scan_chains.tcl $(SDC_FUNC) $(LEVEL_VIEWS),$(THREADS)))
$(eval $(call stamp,pdn,$(BUILD)/3_scan.odb $(COMMON) $(FLOW)/$(LEVEL)/pdn.tcl $(SDC_FUNC),$(THREADS)))
$(eval $(call stamp,global_place,$(BUILD)/4_pdn.odb $(COMMON) $(FLOW)/global_place.tcl $(FLOW)/scan_chains.tcl $(FLOW)/spare_cells.tcl $(SDC_FUNC),$(THREADS)))
$(eval $(call stamp,cts,$(BUILD)/6_place.odb $(COMMON) $(FLOW)/cts.tcl $(FLOW)/cts_modes.tcl $(SDC_MODES),$(THREADS)))
$(eval $(call stamp,global_route,$(BUILD)/7_cts.odb $(COMMON) $(FLOW)/global_route.tcl $(SDC_FUNC),$(THREADS)))
$(eval $(call stamp,route,$(BUILD)/8_global_route.odb $(COMMON) $(FLOW)/detail_route.tcl $(SDC_FUNC),$(THREADS)))
$(eval $(call stamp,eco,$(BUILD)/9_route.odb $(COMMON) $(FLOW)/eco.tcl $(FLOW)/eco_repairs.tcl $(FLOW)/eco_modes.tcl $(FLOW)/eco_link.tcl $(SDC_MODES),$(THREADS)))
$(eval $(call stamp,final,$(BUILD)/10_eco.odb $(COMMON) $(FLOW)/final.tcl $(SDC_FUNC),$(THREADS)))
$(eval $(call stamp,place,$(BUILD)/5_global_place.odb $(COMMON) $(FLOW)/detail_place.tcl $(FLOW)/check_mode.tcl $(FLOW)/layout_image.py $(SDC_MODES),$(THREADS)))

# Stages
$(BUILD)/1_synth.v: $(BUILD)/synth.hash
	$(call run,$(YOSYS) -c $(FLOW)/synth.tcl,1_synth)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.hash
	$(call run,$(OPENROAD) $(FLOW)/$(LEVEL)/floorplan.tcl,2_floorplan)

$(BUILD)/3_scan.odb: $(BUILD)/scan.hash
	$(call run,$(OPENROAD) $(FLOW)/scan.tcl,3_scan)

$(BUILD)/4_pdn.odb: $(BUILD)/pdn.hash
	$(call run,$(OPENROAD) $(FLOW)/$(LEVEL)/pdn.tcl,4_pdn)

$(BUILD)/5_global_place.odb: $(BUILD)/global_place.hash
	$(call run,$(OPENROAD) $(FLOW)/global_place.tcl,5_global_place)

# Detailed placement and its picture, then every mode's constraints on the placed design,
# setup at the slow corner and hold at the fast one, each in a session of its own
$(BUILD)/6_place.odb: $(BUILD)/place.hash
	$(call run,$(OPENROAD) $(FLOW)/detail_place.tcl,6_place)
	@rm -f $(BUILD)/reports/place_modes.rpt
	@for sdc in $(SDC_MODES); do \
	    mode=$$(basename $$sdc .sdc); mode=$${mode#$(LEVEL).}; \
	    for corner in slow fast; do \
	        $(call run,SDC=$$sdc MODE=$$mode CORNER=$$corner $(OPENROAD) $(FLOW)/check_mode.tcl,check_$${mode}_$$corner); \
	    done; \
	done
	@cat $(BUILD)/reports/place.rpt $(BUILD)/reports/place_modes.rpt

$(BUILD)/7_cts.odb: $(BUILD)/cts.hash
	$(call run,$(OPENROAD) $(FLOW)/cts.tcl,7_cts)
	@for sdc in $(filter-out $(SDC_FUNC),$(SDC_MODES)); do \
	    mode=$$(basename $$sdc .sdc); mode=$${mode#$(LEVEL).}; \
	    $(call run,SDC=$$sdc MODE=$$mode $(OPENROAD) $(FLOW)/cts_modes.tcl,7_cts_$$mode); \
	done

$(BUILD)/8_global_route.odb: $(BUILD)/global_route.hash
	$(call run,$(OPENROAD) $(FLOW)/global_route.tcl,8_global_route)

# A new route starts the ECO's list of pins without access points (eco.tcl) afresh.
$(BUILD)/9_route.odb: $(BUILD)/route.hash
	@rm -f $(BUILD)/eco_access_pins.txt
	$(call run,$(OPENROAD) $(FLOW)/detail_route.tcl,9_route)

# The ECO times the test modes in sessions of their own, started from its script. A session
# whose route stops at a pin without an access point lists the pin and is followed by another,
# up to three; each keeps its log as 10_eco_N.log.
$(BUILD)/10_eco.odb: $(BUILD)/eco.hash
	@mkdir -p $(BUILD)/logs
	@for attempt in 1 2 3; do \
	    SDC_TEST_MODES="$(filter-out $(SDC_FUNC),$(SDC_MODES))" $(OPENROAD) $(FLOW)/eco.tcl \
	        > $(BUILD)/logs/10_eco.log 2>&1 && exit 0; \
	    cp $(BUILD)/logs/10_eco.log $(BUILD)/logs/10_eco_$$attempt.log; \
	    grep -q "listed in .*eco_access_pins.txt for the stage's next session" $(BUILD)/logs/10_eco.log \
	        || { tail -30 $(BUILD)/logs/10_eco.log; exit 1; }; \
	    echo "eco: session $$attempt stopped at a pin without an access point"; \
	done; tail -30 $(BUILD)/logs/10_eco.log; exit 1

$(BUILD)/final.odb: $(BUILD)/final.hash
	$(call run,$(OPENROAD) $(FLOW)/final.tcl,final)

# GDS
# KLayout streams the final DEF and puts the kit's cell layouts in place of their abstracts.
# The technology file that it reads names its LEF files relative to the DEF's folder.
GDS_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
ifeq ($(LEVEL),chinook_acq)
  SRAM_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
  GDS_LEFS += $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
    $(foreach m,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef) $(abspath $(ENGINE_VIEWS))/fit_engine.lef
  GDS_CELLS += $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
    $(foreach m,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds) $(abspath $(BUILD_ROOT))/fit_engine/final.gds
endif
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD)/final.gds: $(BUILD)/final.odb $(if $(filter chinook_acq,$(LEVEL)),$(BUILD_ROOT)/fit_engine/final.gds $(FLOW)/fill.py)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	    --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD) \
	    --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > $(BUILD)/logs/gds_tech.log 2>&1
	$(call run,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(BUILD)/merged.gds \
	    -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,gds_merge)
ifeq ($(LEVEL),chinook_acq)
	# The seal ring takes the die's outline, inside the 120 um between the pads and the edge. The
	# kit's sealring.py hands its width to the ring's Y size, so the die's height goes in as width.
	die=($$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit}' $(BUILD)/final.def)); \
	$(call run,PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	    -rd width=$${die[1]} -rd height=$${die[0]} -rd input=$(BUILD)/merged.gds -rd output=$(BUILD)/sealed.gds \
	    -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py,gds_seal)
	# Activ and GatPoly fill around the cells, Metal1 to Metal5 fill up to the macros and pads
	$(call run,klayout -zz -rd input=$(BUILD)/sealed.gds -rd output=$@ -r $(FLOW)/fill.py,gds_fill)
else
	mv $(BUILD)/merged.gds $@
endif

# The engine and the chip's base database, release 1.1's RTL laid out by this flow, then the
# changes of releases 1.2 and 1.2.1 on it, which make release 1.2.2's layout
all:
	$(MAKE) LEVEL=fit_engine gds views
	$(MAKE) LEVEL=chinook_acq final
	$(MAKE) LEVEL=chinook_acq eco-synth eco-gds eco-engine

# Hand-off views
# Both levels are built to GDS first. The SPEF of each corner is sign-off's own extraction, so
# signoff must have run on the final databases, and the views stop if it has not.
SIGNOFF_ROOT ?= $(BUILD_ROOT)/signoff
HANDOFF := $(BUILD_ROOT)/handoff/$(LEVEL)
EXTRACTION := $(SIGNOFF_ROOT)/$(LEVEL)/parasitics
CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
MODES := $(patsubst constraints/$(LEVEL).%.sdc,%,$(SDC_MODES))

handoff: all
	$(MAKE) handoff-views

handoff-views:
	$(MAKE) LEVEL=fit_engine handoff-level
	$(MAKE) LEVEL=chinook_acq BUILD=$(ECO_CHIP) handoff-level
	@ls -l $(BUILD_ROOT)/handoff/*

handoff-level:
	@for file in $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.odb; do \
	    test -f $$file || { echo "handoff: $$file is missing, build $(LEVEL) to GDS first"; exit 1; }; \
	done
	@for pair in $(CORNERS); do \
	    test -f $(EXTRACTION)/$${pair#*:}.spef || \
	        { echo "handoff: $(EXTRACTION)/$${pair#*:}.spef is missing, run signoff on the final $(LEVEL) first"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(BUILD)/final.v $(HANDOFF)/$(LEVEL).v
	for pair in $(CORNERS); do cp $(EXTRACTION)/$${pair#*:}.spef $(HANDOFF)/$(LEVEL)_$${pair%%:*}.spef; done
	for mode in $(MODES); do \
	    $(call run,VIEW=sdc MODE=$$mode CORNER=slow SDC=constraints/$(LEVEL).$$mode.sdc SPEF=$(EXTRACTION)/slow_1p08V_125C.spef \
	        HANDOFF=$(HANDOFF) $(OPENROAD) $(FLOW)/handoff.tcl,handoff_sdc_$$mode); \
	done
ifeq ($(LEVEL),fit_engine)
	$(call run,VIEW=lef HANDOFF=$(HANDOFF) $(OPENROAD) $(FLOW)/handoff.tcl,handoff_lef)
	for pair in $(CORNERS); do \
	    $(call run,VIEW=lib CORNER=$${pair%%:*} SPEF=$(EXTRACTION)/$${pair#*:}.spef HANDOFF=$(HANDOFF) \
	        $(OPENROAD) $(FLOW)/handoff.tcl,handoff_lib_$${pair%%:*}); \
	done
endif
	python3 scripts/pin_map.py --db $(BUILD)/final.odb --csv $(HANDOFF)/$(LEVEL)_pins.csv

# Gate-level runs on the final netlists, the chip being release 1.2.2, each writing a summary under
# build/eco/gate, and the benches of releases 1.2 and 1.2.1 under build/gate
GATE_RECORD ?=
gate-runs:
	BUILD_ROOT=$(ECO_ROOT) python3 scripts/bist_gate.py --threads $(THREADS) $(GATE_RECORD)
	BUILD_ROOT=$(ECO_ROOT) python3 scripts/scan_shift.py --threads $(THREADS) $(GATE_RECORD)
	BUILD_ROOT=$(ECO_ROOT) python3 scripts/workload_gate.py --threads $(THREADS) $(GATE_RECORD)
	BUILD_ROOT=$(ECO_ROOT) python3 scripts/four_state.py --netlist $(GATE_RECORD)
	BUILD_ROOT=$(BUILD_ROOT) python3 scripts/irq_gate.py --threads $(THREADS)
	BUILD_ROOT=$(BUILD_ROOT) python3 scripts/bist_readout_gate.py --threads $(THREADS)

# Both levels to GDS, sign-off on each and the project's own checks
signoff:
	THREADS=$(THREADS) bash scripts/signoff_all.sh

# Releases 1.2 and 1.2.1
# Each change is a patch on a copy of the RTL, so rtl/ keeps release 1.1's RTL and make lays it
# out as the base of the metal-only ECOs.
ECO_ROOT := $(BUILD_ROOT)/eco
# Patches in release order: 1.2's interrupt bit and REVISION, then 1.2.1's BIST start
ECO_PATCHES := eco/reg_file.patch eco/reg_file_bist.patch
.PHONY: eco-rtl
eco-rtl: $(ECO_ROOT)/rtl/.patched
$(ECO_ROOT)/rtl/.patched: $(wildcard rtl/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_ROOT)/rtl
	mkdir -p $(ECO_ROOT)/rtl
	cp rtl/*.sv $(ECO_ROOT)/rtl/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_ROOT) < $$patch || exit 1; done
	touch $@

# The ECO's own stages write their logs beside its checkpoints. Release 1.2's change is made on
# the base's final database, and release 1.2.1's on release 1.2's.
ECO_CHIP := $(ECO_ROOT)/chinook_acq
ECO_1_2 := $(ECO_ROOT)/release_1_2
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/chinook_acq_eco.json"))["files"]))' 2>/dev/null)
run_eco = mkdir -p $(ECO_CHIP)/logs && $(1) 2>&1 | tee $(ECO_CHIP)/logs/$(2).log > /dev/null || { tail -30 $(ECO_CHIP)/logs/$(2).log; exit 1; }
run_eco_1_2 = mkdir -p $(ECO_1_2)/logs && $(1) 2>&1 | tee $(ECO_1_2)/logs/$(2).log > /dev/null || { tail -30 $(ECO_1_2)/logs/$(2).log; exit 1; }
.PHONY: eco-synth eco-final eco-gds eco-engine

# Resynthesis of the changed RTL, which equivalence is judged against
eco-synth: $(ECO_CHIP)/1_synth.v
$(ECO_CHIP)/1_synth.v: $(ECO_ROOT)/rtl/.patched $(FLOW)/synth.tcl $(FLOW)/abc.script $(FLOW)/chinook_acq/settings.tcl
	$(call run_eco,LEVEL=chinook_acq BUILD=$(ECO_CHIP) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -c $(FLOW)/synth.tcl,1_synth)

# The changes in spare cells, each on the database before it (LEVEL=chinook_acq)
eco-final: $(ECO_CHIP)/final.odb
$(ECO_1_2)/metal.hash: $(BUILD_ROOT)/chinook_acq/final.odb eco/metal.tcl eco/release_1_2.tcl $(COMMON) $(FLOW)/layout_image.py \
    $(SDC_FUNC) $(LEVEL_VIEWS) FORCE
	@mkdir -p $(@D)
	@{ echo "$(THREADS)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_1_2)/final.odb: $(ECO_1_2)/metal.hash
	$(call run_eco_1_2,BUILD=$(ECO_1_2) ECO_BASE=$(BUILD_ROOT)/chinook_acq/final.odb ECO_CHANGE=eco/release_1_2.tcl \
	    $(OPENROAD) eco/metal.tcl,final)
$(ECO_CHIP)/metal.hash: $(ECO_1_2)/final.odb eco/metal.tcl eco/release_1_2_1.tcl $(COMMON) $(FLOW)/layout_image.py \
    $(SDC_FUNC) $(LEVEL_VIEWS) FORCE
	@mkdir -p $(@D)
	@{ echo "$(THREADS)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_CHIP)/final.odb: $(ECO_CHIP)/metal.hash
	$(call run_eco,BUILD=$(ECO_CHIP) ECO_BASE=$(ECO_1_2)/final.odb ECO_CHANGE=eco/release_1_2_1.tcl \
	    $(OPENROAD) eco/metal.tcl,final)

# GDS of the changed chip, made as the chip's own
eco-gds: $(ECO_CHIP)/final.gds
$(ECO_CHIP)/final.gds: $(ECO_CHIP)/final.odb $(BUILD_ROOT)/fit_engine/final.gds $(FLOW)/fill.py
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	    --output $(ECO_CHIP)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO_CHIP) \
	    --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > $(ECO_CHIP)/logs/gds_tech.log 2>&1
	$(call run_eco,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=chinook_acq -rd in_def=$(ECO_CHIP)/final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(ECO_CHIP)/merged.gds \
	    -rd tech_file=$(ECO_CHIP)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,gds_merge)
	die=($$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit}' $(ECO_CHIP)/final.def)); \
	$(call run_eco,PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	    -rd width=$${die[1]} -rd height=$${die[0]} -rd input=$(ECO_CHIP)/merged.gds -rd output=$(ECO_CHIP)/sealed.gds \
	    -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py,gds_seal)
	$(call run_eco,klayout -zz -rd input=$(ECO_CHIP)/sealed.gds -rd output=$@ -r $(FLOW)/fill.py,gds_fill)

# The base's ECO stage replayed up to its view after the repairs on the extraction (LEVEL=chinook_acq)
ECO_VIEW := $(ECO_ROOT)/base_view
.PHONY: eco-base-view
eco-base-view: $(ECO_VIEW)/reports/base_eco_view.rpt
$(ECO_VIEW)/reports/base_eco_view.rpt: $(BUILD_ROOT)/chinook_acq/9_route.odb eco/base_eco_view.tcl
	mkdir -p $(ECO_VIEW)/logs
	ln -sfn $(abspath $(BUILD_ROOT))/chinook_acq/9_route.odb $(ECO_VIEW)/9_route.odb
	BUILD=$(ECO_VIEW) SDC_TEST_MODES="$(filter-out $(SDC_FUNC),$(SDC_MODES))" $(OPENROAD) eco/base_eco_view.tcl \
	    > $(ECO_VIEW)/logs/base_eco_view.log 2>&1 || { tail -30 $(ECO_VIEW)/logs/base_eco_view.log; exit 1; }

# Paths through both ECOs' cells on sign-off's extraction, in every mode at both corners
# (LEVEL=chinook_acq, after sign-off)
.PHONY: eco-new-paths
eco-new-paths:
	@for sdc in $(SDC_MODES); do \
	    mode=$$(basename $$sdc .sdc); mode=$${mode#$(LEVEL).}; \
	    for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	        $(call run_eco,BUILD=$(ECO_CHIP) SDC=$$sdc MODE=$$mode CORNER=$${pair%%:*} \
	            ECO_SPARES="$(ECO_1_2)/reports/eco_spares.rpt $(ECO_CHIP)/reports/eco_spares.rpt" SPEF=$(SIGNOFF_ROOT)/chinook_acq/parasitics/$${pair#*:}.spef $(OPENROAD) eco/new_paths.tcl,new_paths_$${mode}_$${pair%%:*}); \
	    done; \
	done
	cat $(ECO_CHIP)/reports/new_paths_*.rpt

# The engine is the base's, linked beside the changed chip for the gate-level runs
eco-engine:
	mkdir -p $(ECO_ROOT)/fit_engine
	for file in final.v final.odb final.gds final.def views; do \
	    ln -sfn $(abspath $(BUILD_ROOT))/fit_engine/$$file $(ECO_ROOT)/fit_engine/$$file; \
	done

# Engine views for the chip
# Each corner is written in a session of its own, since a session with several corners gives
# every view the slow corner's clock-to-output.
ifeq ($(LEVEL),fit_engine)
LEVEL_VIEWS_SELF := $(ENGINE_VIEWS)/fit_engine.lef $(ENGINE_VIEWS)/fit_engine_slow.lib $(ENGINE_VIEWS)/fit_engine_fast.lib \
    $(ENGINE_VIEWS)/fit_engine_typ.lib
$(eval $(call stamp,views,$(BUILD)/final.odb $(COMMON) $(FLOW)/fit_engine/views.tcl $(SDC_FUNC),$(THREADS)))
$(ENGINE_VIEWS)/fit_engine.lef: $(BUILD)/views.hash
	@mkdir -p $(@D)
	$(call run,VIEW=lef $(OPENROAD) $(FLOW)/fit_engine/views.tcl,views_lef)
$(ENGINE_VIEWS)/fit_engine_%.lib: $(BUILD)/views.hash
	@mkdir -p $(@D)
	$(call run,VIEW=$* CORNER=$* $(OPENROAD) $(FLOW)/fit_engine/views.tcl,views_$*)
views: $(LEVEL_VIEWS_SELF)
else
$(ENGINE_VIEWS)/%: FORCE
	$(MAKE) LEVEL=fit_engine views
$(BUILD_ROOT)/fit_engine/final.gds: FORCE
	$(MAKE) LEVEL=fit_engine gds
endif

clean:
	rm -rf $(BUILD)
