# SIMD partition layout settings, 900 MHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))../cu_simd/config.mk

export DESIGN_NICKNAME = cu_simd_900
