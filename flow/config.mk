# Langresse synthesis settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = langresse
export DESIGN_NICKNAME = langresse
export PLATFORM = ihp-sg13g2

# Sources in design.json order
export VERILOG_FILES = $(shell python3 -c "import json; d = json.load(open('$(PROJECT_ROOT)/design.json')); print(' '.join('$(PROJECT_ROOT)/' + f for f in d['files']))")
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8696

# Memory and pad views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef) \
                         $(IO_DIR)/lef/sg13g2_io.lef $(IO_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_GDS = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds) \
                        $(IO_DIR)/gds/sg13g2_io.gds $(IO_DIR)/gds/bondpad_70x70.gds

export CORNERS = slow fast
export SLOW_LIB_FILES = $(IO_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(IO_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Map for the slow corner, where the targets hold
export LIB_FILES = $(SLOW_LIB_FILES)

# Cell choice
# The platform bars both clock gates, but the RTL instantiates sg13g2_slgcp_1
# for scan-aware gating, so the list is replaced here. Pads are barred or ABC
# takes input pads for buffers.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

# Synthesis strategy
# Slang reads the wrappers' immediate assertions, which the stock Verilog reader rejects.
export ABC_AREA = 1
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200

export DONT_BUFFER_PORTS = 1
