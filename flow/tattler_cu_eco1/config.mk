# Top level after the wake-latency ECO

include $(dir $(lastword $(MAKEFILE_LIST)))../tattler_cu/config.mk

export DESIGN_NICKNAME = tattler_cu_eco1
