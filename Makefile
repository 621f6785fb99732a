# Stage targets live in mk/, one file for each part of the build.
SHELL := /bin/bash
BUILD ?= build
NUM_CORES ?= 8

.PHONY: default
default: help

.PHONY: help
help:
	@grep -hE '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed -e 's/:.*## /\t/' | sort

include $(sort $(wildcard mk/*.mk))
