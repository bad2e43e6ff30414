# Saitama-TRIG build: RTL checks, both levels' flows, sign-off and hand-off views
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build

.PHONY: all
all: trig_top-place

-include $(wildcard $(ROOT)/flow/*/Makefile.inc)
