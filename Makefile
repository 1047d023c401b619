# Launet-LZC build. Every result under build/ is rebuilt from committed files.

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all
all: place

include tools/tools.mk
include flow/tech.mk
include flow/lane/lane.mk
include flow/top/top.mk
include tests/tests.mk
include scripts/own_checks.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
