# Malawi-TSO ECO revision flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# Design
# The ECO revision's RTL is the base RTL with the patch applied, written by make eco-rtl.
export VERILOG_FILES = $(sort $(wildcard $(TSO_ROOT)/build/eco/rtl/*.sv))

# Synthesis
# The tail balance keeps its own hierarchy, so that the ECO finds its cells apart from the cutter's.
export SYNTH_KEEP_MODULES = tso_cutter tso_tail_balance
