# ORFS configuration of the transpose buffer top level
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../synth/settings.mk

export PLATFORM = asap7
export DESIGN_NAME = transpose_buffer
export DESIGN_NICKNAME = transpose_buffer

# sources and constraints
# The partition's RTL gives its ports only, since it is a black box here.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/transpose_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/transpose_buffer/func.sdc
export SYNTH_BLACKBOXES = transpose_partition

# reorder macros, and the banks so that the partition's RTL can be read
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
