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

.PHONY: bench mutants xprop model early picture eco-swap-check
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 8 --out build/signoff/mutants

xprop:
	tests/xprop/run.sh

# the ECO stage's swap check on a bad input; it passes when the stage stops
eco-swap-check: $(FLOW_BUILD)/route.odb
	DATABASE=$< OUT=$(FLOW_BUILD)/eco_swap_check scripts/eco_swap_check.sh

# protocol models, outside ci
model:
	$(MAKE) -C model model

early: $(FLOW_BUILD)/stitch.odb
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) --early $(FLOW_BUILD)/stitch.odb -j 8 --out build/signoff/early

# layout picture of the placed design, or of another stage's database (PICTURE_STAGE=final)
PICTURE_STAGE ?= stitch
picture: $(FLOW_BUILD)/$(PICTURE_STAGE).odb
	LAYOUT_DB=$< LAYOUT_DEF=$(FLOW_BUILD)/$(PICTURE_STAGE).def openroad -exit -no_splash scripts/write_def.tcl
	klayout -b -r scripts/layout_picture.py -rd layout=$(FLOW_BUILD)/$(PICTURE_STAGE).def \
	  -rd image=$(FLOW_BUILD)/$(PICTURE_STAGE).png

# own checks, on the stitched database before routing and on the final one after (CHECK_STAGE=final)
CHECK_STAGE ?= stitch
CHECK_DB := $(FLOW_BUILD)/$(CHECK_STAGE).odb
CHECK_CHAINS := $(FLOW_BUILD)/$(if $(filter stitch,$(CHECK_STAGE)),chains.txt,chains_tree.txt)

.PHONY: own-checks scan-shift xprop-netlist vt-share utilization hold-buffers clock-tree chains
.PHONY: mbist-netlist mbist-netlist-bad
own-checks: scan-shift xprop-netlist mbist-netlist vt-share utilization hold-buffers clock-tree chains

scan-shift: $(CHECK_DB)
	DATABASE=$(CHECK_DB) CHAINS=$(CHECK_CHAINS) OUT=$(FLOW_BUILD)/scan_shift_$(CHECK_STAGE) scripts/scan_shift_sim.sh

# the four-state run reads the netlist and cell models that the scan shift wrote
xprop-netlist: scan-shift
	DESIGN_FILES=$(FLOW_BUILD)/scan_shift_$(CHECK_STAGE)/netlist.v OUT=$(FLOW_BUILD)/xprop_$(CHECK_STAGE) \
	  CELL_MODELS="tb/ifu_bench_pkg.sv $(wildcard tb/models/*.v) $(FLOW_BUILD)/scan_shift_$(CHECK_STAGE)/cell_models.v" \
	  tests/xprop/run.sh

# march c- through the tap, once clean and once with a stuck bit in a macro of each type
mbist-netlist: $(CHECK_DB)
	DATABASE=$< OUT=$(FLOW_BUILD)/mbist_$(CHECK_STAGE) scripts/mbist_netlist.sh

# the same bench on bad inputs; it passes when each is failed by the check that it names
mbist-netlist-bad: $(CHECK_DB)
	DATABASE=$< CASES=tests/cases/mbist_bad_runs.txt OUT=$(FLOW_BUILD)/mbist_bad_$(CHECK_STAGE) scripts/mbist_netlist.sh

vt-share: $(CHECK_DB)
	CHECK_DB=$< $(OPENROAD) scripts/vt_share.tcl

utilization: $(CHECK_DB) $(FLOW_BUILD)/synth.v
	CHECK_DB=$< SYNTH_NETLIST=$(FLOW_BUILD)/synth.v $(OPENROAD) scripts/utilization.tcl

# chain count, lengths and lockups with the rest of the floorplan targets
chains: $(CHECK_DB)
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

hold-buffers: $(if $(filter stitch,$(CHECK_STAGE)),$(FLOW_BUILD)/cts.odb,$(CHECK_DB))
	CHECK_DB=$< $(OPENROAD) scripts/hold_buffers.tcl

clock-tree: $(if $(filter stitch,$(CHECK_STAGE)),$(FLOW_BUILD)/cts.odb,$(CHECK_DB))
	CHECK_DB=$< $(OPENROAD) scripts/clock_tree.tcl

# the whole sign-off, from a clean checkout to GDS; hours, so outside ci
# both the command and the own checks run, and either failing fails the target
.PHONY: signoff
signoff: $(FLOW_BUILD)/final.odb views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -j 8 --record --out build/signoff/ifu || status=1; \
	$(MAKE) --no-print-directory -k own-checks CHECK_STAGE=final || status=1; \
	exit $$status
