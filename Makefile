# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================
SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := $(ROOT)/build

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
include tools/equiv.mk

.PHONY: help
help:
	@grep -h -E '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort
