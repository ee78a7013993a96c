# Langresse build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
export NUM_CORES FLOW_HOME PDK_ROOT

BUILD ?= $(CURDIR)/build/langresse
export BUILD_DIR := $(BUILD)
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := $(wildcard constraints/*.sdc)
FUNC_SDC := constraints/func.sdc constraints/functional.sdc constraints/clocks.sdc constraints/crossings.sdc constraints/environment.sdc
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD)/orfs \
	RESULTS_DIR=$(BUILD)/synth \
	LOG_DIR=$(BUILD)/logs \
	REPORTS_DIR=$(BUILD)/reports \
	OBJECTS_DIR=$(BUILD)/objects \
	NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts groute route eco final gds handoff signoff proofs ci-flow check-floorplan test-fill picture clean

synth: $(BUILD)/synth/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
groute: $(BUILD)/5_groute.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco_clock.odb
final: $(BUILD)/final/6_final.odb
gds: $(BUILD)/final/6_final.gds
ci-flow: place

# Synthesis in the stock flow
$(BUILD)/synth/1_synth.v: $(RTL) constraints/func.sdc flow/config.mk design.json
	mkdir -p $(BUILD)/logs
	$(ORFS) synth
	cp $(BUILD)/synth/1_2_yosys.v $@

# Own stages
$(BUILD)/2_floorplan.odb: $(BUILD)/synth/1_synth.v flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/pdn.tcl flow/setup.tcl flow/checks.tcl flow/reports.tcl $(FUNC_SDC)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb flow/place.tcl flow/scan.tcl
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/cts.tcl flow/clock_tree.tcl flow/stages.tcl flow/launch.tcl $(FUNC_SDC)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/4_cts.log

# Hold on the scan links between clock branches
$(BUILD)/4_shift_hold.odb: $(BUILD)/4_cts.odb flow/shift_hold.tcl constraints/shift.sdc
	$(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(BUILD)/logs/4_shift_hold.log

$(BUILD)/5_groute.odb: $(BUILD)/4_shift_hold.odb flow/groute.tcl flow/stages.tcl
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD)/logs/5_groute.log

$(BUILD)/6_route.odb: $(BUILD)/5_groute.odb flow/route.tcl
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/6_route.log

# Timing ECO from sign-off's extraction of the routed design
$(BUILD)/pre_eco/6_final.odb: $(BUILD)/6_route.odb flow/finish.tcl
	SOURCE_STAGE=6_route FINAL_DIR=pre_eco $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/7_pre_eco.log

# The slack misses are what the ECO repairs, so only the parasitics must exist.
$(BUILD)/pre_eco/signoff/report.json: $(BUILD)/pre_eco/6_final.odb
	-signoff run signoff/langresse.toml -D final=pre_eco --only parasitics,slack -j $(NUM_CORES) \
	  --out $(BUILD)/pre_eco/signoff 2>&1 | tee $(BUILD)/logs/7_pre_eco_signoff.log
	ls $(BUILD)/pre_eco/signoff/parasitics/slow_*.spef $(BUILD)/pre_eco/signoff/parasitics/fast_*.spef

ECO_SPEF := SPEF_DIR=$(BUILD)/pre_eco/signoff/parasitics

# Slew, capacitance and fanout on estimated wires
$(BUILD)/6_eco_electrical.odb: $(BUILD)/6_route.odb flow/eco.tcl flow/stages.tcl constraints/func.sdc
	MODE=electrical SOURCE_STAGE=6_route TARGET_STAGE=6_eco_electrical \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/7_eco_electrical.log

$(BUILD)/6_eco_func.odb: $(BUILD)/6_eco_electrical.odb $(BUILD)/pre_eco/signoff/report.json flow/eco.tcl
	MODE=func SOURCE_STAGE=6_eco_electrical TARGET_STAGE=6_eco_func $(ECO_SPEF) \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/7_eco_func.log

# Hold in the test modes, where the clock muxes join every register to clk
$(BUILD)/6_eco_shift.odb: $(BUILD)/6_eco_func.odb flow/eco.tcl constraints/shift.sdc
	MODE=shift SOURCE_STAGE=6_eco_func TARGET_STAGE=6_eco_shift $(ECO_SPEF) \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/7_eco_shift.log

$(BUILD)/6_eco.odb: $(BUILD)/6_eco_shift.odb flow/eco.tcl constraints/capture.sdc
	MODE=capture ROUTE=1 SOURCE_STAGE=6_eco_shift TARGET_STAGE=6_eco $(ECO_SPEF) \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/7_eco_capture.log

# Slew and hold touch-up on sign-off's extraction of the rerouted design
$(BUILD)/post_eco/6_final.odb: $(BUILD)/6_eco.odb flow/finish.tcl
	SOURCE_STAGE=6_eco FINAL_DIR=post_eco $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/7_post_eco.log

# Sign-off's extraction of a finished stage, which the next round reads
$(BUILD)/post_%/signoff/report.json: $(BUILD)/post_%/6_final.odb
	-signoff run signoff/langresse.toml -D final=post_$* --only parasitics -j $(NUM_CORES) \
	  --out $(BUILD)/post_$*/signoff 2>&1 | tee $(BUILD)/logs/7_post_$*_signoff.log
	ls $(BUILD)/post_$*/signoff/parasitics/slow_*.spef $(BUILD)/post_$*/signoff/parasitics/fast_*.spef

$(BUILD)/6_eco_touchup.odb: $(BUILD)/6_eco.odb $(BUILD)/post_eco/signoff/report.json flow/eco.tcl flow/stages.tcl
	MODE=touchup SOURCE_STAGE=6_eco TARGET_STAGE=6_eco_touchup SPEF_DIR=$(BUILD)/post_eco/signoff/parasitics \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/7_eco_touchup.log

# The last slew misses on sign-off's extraction of the touch-up, with only
# the touched nets routed again
$(BUILD)/post_touchup/6_final.odb: $(BUILD)/6_eco_touchup.odb flow/finish.tcl
	SOURCE_STAGE=6_eco_touchup FINAL_DIR=post_touchup $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/7_post_touchup.log

$(BUILD)/6_eco_last.odb: $(BUILD)/6_eco_touchup.odb $(BUILD)/post_touchup/signoff/report.json flow/eco.tcl flow/stages.tcl
	MODE=last SOURCE_STAGE=6_eco_touchup TARGET_STAGE=6_eco_last SPEF_DIR=$(BUILD)/post_touchup/signoff/parasitics \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/7_eco_last.log

# The register clock pins over the clock slew bound on sign-off's extraction
# of the last round, with only the touched nets routed again
$(BUILD)/post_last/6_final.odb: $(BUILD)/6_eco_last.odb flow/finish.tcl
	SOURCE_STAGE=6_eco_last FINAL_DIR=post_last $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/7_post_last.log

$(BUILD)/6_eco_clock.odb: $(BUILD)/6_eco_last.odb $(BUILD)/post_last/signoff/report.json flow/eco.tcl flow/stages.tcl
	MODE=clock SOURCE_STAGE=6_eco_last TARGET_STAGE=6_eco_clock SPEF_DIR=$(BUILD)/post_last/signoff/parasitics \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/7_eco_clock.log

# The final views come from the ECO's routed database
$(BUILD)/final/6_final.odb: $(BUILD)/6_eco_clock.odb flow/finish.tcl
	SOURCE_STAGE=6_eco_clock FINAL_DIR=final $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/8_finish.log

# GDS with the kit's seal ring and metal fill
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

# KLayout dates each library and structure with the time it writes them, so
# every GDS of the chain is given the fixed date of scripts/gds_fixed_dates.py
# (2000-01-01) and a build repeats byte for byte. The density fill does it itself.
GDS_DATES := $(PYTHON_EXE) scripts/gds_fixed_dates.py

# The kit's seal ring takes its width along y and its height along x.
$(BUILD)/%/sealring.gds: $(BUILD)/%/6_final.odb scripts/gds_fixed_dates.py
	read width height < <(awk '/^DIEAREA/ { print $$8 / 1000, $$7 / 1000 }' $(BUILD)/$*/6_final.def) && \
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$width -rd height=$$height -rd output=$@ \
	  2>&1 | tee $(BUILD)/logs/9_sealring_$*.log
	$(GDS_DATES) $@ 2>&1 | tee -a $(BUILD)/logs/9_sealring_$*.log

$(BUILD)/%/6_1_merged.gds: $(BUILD)/%/6_final.odb $(BUILD)/%/sealring.gds scripts/gds_fixed_dates.py
	$(ORFS) RESULTS_DIR=$(BUILD)/$* SEAL_GDS=$(BUILD)/$*/sealring.gds \
	  do-klayout_tech do-klayout do-gds-merged 2>&1 | tee $(BUILD)/logs/9_merge_$*.log
	$(GDS_DATES) $@ 2>&1 | tee -a $(BUILD)/logs/9_merge_$*.log

# Fill metal with the kit's script, then Activ, poly and any thin metal window
# with the project's, since the kit's Activ step does not finish on this die.
$(BUILD)/%/6_2_metal_fill.gds: $(BUILD)/%/6_1_merged.gds scripts/gds_fixed_dates.py
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ $< \
	  2>&1 | tee $(BUILD)/logs/9_fill_$*.log
	$(GDS_DATES) $@ 2>&1 | tee -a $(BUILD)/logs/9_fill_$*.log

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_2_metal_fill.gds scripts/density_fill.py scripts/gds_fixed_dates.py
	$(PYTHON_EXE) scripts/density_fill.py $< $@ 2>&1 | tee $(BUILD)/logs/9_density_fill_$*.log

# Views for chip integration, one timing corner a session
handoff: $(BUILD)/final/6_final.gds flow/handoff.tcl
	set -o pipefail; for corner in slow typ fast; do \
	  CORNER=$$corner $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/logs/9_handoff_$$corner.log || exit 1; \
	done
	set -o pipefail; for mode in func shift capture bist; do \
	  CORNER=slow MODE=$$mode $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/logs/9_handoff_$$mode.log || exit 1; \
	done
	cd $(BUILD)/handoff && sha256sum langresse* > SHA256SUMS && cat SHA256SUMS

# Sign-off of the layout with the command and the project's own checks
signoff: $(BUILD)/final/6_final.gds
	BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) bash scripts/run_signoff.sh

# Formal proofs behind timing exceptions
proofs:
	sby -f tests/formal/ddr_out.sby -d $(BUILD)/proofs/ddr_out
	sby -f tests/formal/launch_inputs.sby --prefix $(BUILD)/proofs/launch_inputs

# The density fill's passes keep their margin from each other, also across
# separate polygons of the free area
test-fill:
	$(PYTHON_EXE) tests/fill/test_density_fill.py

check-floorplan: $(BUILD)/3_place.odb
	ODB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Pictures of the placed and routed layout for the README
picture: $(BUILD)/3_place.odb $(BUILD)/final/6_final.odb
	ODB=$< IMAGE=runs/placed.png RESOLUTION=8 QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash scripts/layout_picture.tcl
	ODB=$(BUILD)/final/6_final.odb IMAGE=runs/routed.png RESOLUTION=8 SHOW_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash scripts/layout_picture.tcl

clean:
	rm -rf $(BUILD)
