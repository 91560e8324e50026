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

# own checks on the stitched database; the routed ones follow from the final database
.PHONY: scan-shift xprop-netlist vt-share utilization hold-buffers clock-tree
scan-shift: $(FLOW_BUILD)/stitch.odb
	DATABASE=$(FLOW_BUILD)/stitch.odb CHAINS=$(FLOW_BUILD)/chains.txt OUT=$(FLOW_BUILD)/scan_shift scripts/scan_shift_sim.sh

# the four-state run reads the netlist and cell models that the scan shift wrote
xprop-netlist: scan-shift
	DESIGN_FILES=$(FLOW_BUILD)/scan_shift/netlist.v OUT=$(FLOW_BUILD)/xprop_netlist \
	  CELL_MODELS="tb/ifu_bench_pkg.sv $(wildcard tb/models/*.v) $(FLOW_BUILD)/scan_shift/cell_models.v" tests/xprop/run.sh

vt-share: $(FLOW_BUILD)/stitch.odb
	CHECK_DB=$< $(OPENROAD) scripts/vt_share.tcl

utilization: $(FLOW_BUILD)/stitch.odb $(FLOW_BUILD)/synth.v
	CHECK_DB=$< SYNTH_NETLIST=$(FLOW_BUILD)/synth.v $(OPENROAD) scripts/utilization.tcl

hold-buffers: $(FLOW_BUILD)/cts.odb
	CHECK_DB=$< $(OPENROAD) scripts/hold_buffers.tcl

clock-tree: $(FLOW_BUILD)/cts.odb
	CHECK_DB=$< $(OPENROAD) scripts/clock_tree.tcl

# the whole sign-off, from a clean checkout to GDS; hours, so outside ci
signoff: $(FLOW_BUILD)/final.odb views
	signoff run $(SIGNOFF_CONFIG) -j 8
