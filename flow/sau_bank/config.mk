# Bank synthesis settings

export PLATFORM = asap7
export DESIGN_NAME = sau_bank
export DESIGN_NICKNAME = sau_bank

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  sau_pkg.sv \
  sau_lzc.sv \
  sau_fpadd.sv \
  sau_hazard.sv \
  sau_bank_front.sv \
  sau_sram_128x64.sv \
  sau_bank_store.sv \
  sau_bank.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/sau_bank.func.sdc

# revision
ifeq ($(REV),final)
export VERILOG_DEFINES = -D SAU_REV_FINAL
endif

# Register file macro, a black box with its own views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SYNTH_BLACKBOXES = fakeregfile_128x64

# Libraries
# Map at the slow corner. LVT comes first, so flops and clock buffers are LVT. SLVT stays out
# to keep leakage down for the idle power limit.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Clock period for mapping, in ps: the 800 MHz part's, or the grade's from CLOCK_PERIOD_PS
export ABC_CLOCK_PERIOD_IN_PS = $(or $(CLOCK_PERIOD_PS),1250)

# The grade's SLVT cells, which only setup repair takes, need their abstracts in the database
ifneq ($(filter SLVT,$(SAU_VT)),)
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
endif

# Mapping
# The stock full-adder map and the internal ABC pass give slow adders at this size, so both are
# left out and the final ABC pass maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep every module, so that cell names carry the unit they belong to.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export TMPDIR = /tmp
