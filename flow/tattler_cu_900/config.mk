# Top level layout settings, 900 MHz grade

# The grade's own partition
PARTITION_LEVEL = cu_simd_900
PARTITION_VIEWS = $(PROJECT_BUILD)/cu_simd_900/views

include $(dir $(lastword $(MAKEFILE_LIST)))../tattler_cu/config.mk

export DESIGN_NICKNAME = tattler_cu_900

