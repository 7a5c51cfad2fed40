# Malawi-TSO ECO revision flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# Design
# The ECO revision's RTL is the base RTL with the patch applied, written by make eco-rtl.
export VERILOG_FILES = $(sort $(wildcard $(TSO_ROOT)/build/eco/rtl/*.sv))
