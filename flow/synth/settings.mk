# Synthesis settings shared by both levels, included from flow/<level>/config.mk
SYNTH_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SYNTH_DIR)/../..)

# corner and threshold voltages
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# cell list
# The platform overwrites DONT_USE_CELLS after this file is read, hence the
# override. DFFHQx4 is barred because it has no scan twin.
APPROVED_DONT_USE := $(shell sed -n 's/^\([A-Za-z]\S*\).*/\1/p' $(PROJECT_DIR)/flow/cells/dont_use.txt)
override export DONT_USE_CELLS = $(APPROVED_DONT_USE) DFFHQx4_ASAP7_75t_*

# Synthesis leaves delay cells to hold repair, scan flops to the scan stage
# and clock gates to clockgate. ABC takes an SLVT cell wherever its area ties,
# and the inverters behind every QN output alone went over the SLVT cap, so
# SLVT inverters and buffers are left to timing repair.
export SYNTH_DONT_USE = HB*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* \
                        INV*_ASAP7_75t_SL BUF*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL

# front end and own script
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(SYNTH_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909

# clock gates
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
