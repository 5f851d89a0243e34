# ORFS configuration of the transpose partition
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../synth/settings.mk

export PLATFORM = asap7
export DESIGN_NAME = transpose_partition
export DESIGN_NICKNAME = transpose_partition

# sources and constraints
export VERILOG_FILES = $(PROJECT_DIR)/rtl/transpose_pkg.sv \
                       $(PROJECT_DIR)/rtl/common/bank_ram.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/transpose_partition/func.sdc

# bank macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
