SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include flow/flow.mk

.PHONY: ci
ci:
	scripts/ci_checks.sh

# verification
SIGNOFF_CONFIG := signoff/ifu.toml

.PHONY: bench mutants xprop model early signoff picture
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 8 --out build/signoff/mutants

xprop:
	tests/xprop/run.sh

# protocol models, outside ci
model:
	$(MAKE) -C model model

early: $(FLOW_BUILD)/stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/stitch.odb -j 8 --out build/signoff/early

# layout picture of the placed design
picture: $(FLOW_BUILD)/stitch.odb
	LAYOUT_DB=$(FLOW_BUILD)/stitch.odb LAYOUT_DEF=$(FLOW_BUILD)/stitch.def openroad -exit -no_splash scripts/write_def.tcl
	klayout -b -r scripts/layout_picture.py -rd layout=$(FLOW_BUILD)/stitch.def -rd image=$(FLOW_BUILD)/place.png
