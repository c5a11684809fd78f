# Top synthesis settings

export PLATFORM = asap7
export DESIGN_NAME = merrick_sau
export DESIGN_NICKNAME = merrick_sau

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Sources
# The bank's RTL is not read: sau_bank is a black box taken from its Liberty view.
export SYNTH_HDL_FRONTEND = slang
# The 900 MHz grade reads the ECO 1 sources from SAU_RTL_DIR.
SAU_RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(addprefix $(SAU_RTL_DIR)/, \
  sau_pkg.sv \
  sau_clock_gate.sv \
  sau_reset_sync.sv \
  sau_clock_reset.sv \
  sau_lane_in.sv \
  sau_xbar.sv \
  sau_stream_port.sv \
  sau_regs.sv \
  merrick_sau.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/merrick_sau.func.sdc
ifeq ($(REV),final)
export VERILOG_DEFINES = -D SAU_REV_FINAL
endif

# Bank macro
BANK_VIEWS ?= $(PROJECT_ROOT)/build/sau_bank
export ADDITIONAL_LEFS = $(BANK_VIEWS)/sau_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/sau_bank_slow.lib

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
# The stock full-adder map builds the 32-bit counts as ripple chains of half adders, which miss
# the clock by 0.5 ns. Without it, and without the internal ABC pass, the adders come out as
# parallel-prefix trees and the final ABC pass maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
