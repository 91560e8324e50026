SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include flow/flow.mk

.PHONY: ci
ci: place check-floorplan
