# ============================================================================
# Makefile -- build, test and sign-off entry points
# ============================================================================

SHELL     := /bin/bash
ROOT      := $(CURDIR)
BUILD     ?= build
PYTHON    ?= python3

include tools/tools.mk
include $(wildcard mk/*.mk)

.PHONY: help
help:
	@echo "targets: test model-test bench synth place signoff"
