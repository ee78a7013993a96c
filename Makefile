# Langresse build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export NUM_CORES FLOW_HOME PDK_ROOT

BUILD ?= $(CURDIR)/build/langresse
export BUILD_DIR := $(BUILD)
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := $(wildcard constraints/*.sdc)
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD)/orfs \
	RESULTS_DIR=$(BUILD)/synth \
	LOG_DIR=$(BUILD)/logs \
	REPORTS_DIR=$(BUILD)/reports \
	OBJECTS_DIR=$(BUILD)/objects \
	NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place groute ci-flow check-floorplan picture clean

synth: $(BUILD)/synth/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
groute: $(BUILD)/4_groute.odb
ci-flow: place

# Synthesis in the stock flow
$(BUILD)/synth/1_synth.v: $(RTL) $(SDC) flow/config.mk design.json
	mkdir -p $(BUILD)/logs
	$(ORFS) synth
	cp $(BUILD)/synth/1_2_yosys.v $@

# Own stages
$(BUILD)/2_floorplan.odb: $(BUILD)/synth/1_synth.v flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/pdn.tcl flow/setup.tcl flow/checks.tcl flow/reports.tcl $(SDC)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb flow/place.tcl flow/scan.tcl
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log

$(BUILD)/4_groute.odb: $(BUILD)/3_place.odb flow/groute.tcl
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD)/logs/4_groute.log

check-floorplan: $(BUILD)/3_place.odb
	ODB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Picture of the placed layout for the README
picture: $(BUILD)/3_place.odb
	ODB=$< IMAGE=runs/placed.png RESOLUTION=8 QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash scripts/layout_picture.tcl

clean:
	rm -rf $(BUILD)
