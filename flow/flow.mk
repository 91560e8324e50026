FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := build/flow
FLOW_THREADS ?= 8
FLOW_MODES := func shift capture mbist
export FLOW_HOME FLOW_BUILD FLOW_THREADS

# synthesis through the stock flow
# DFFHQx4 has no scan twin, and the platform replaces a DONT_USE_CELLS set in the design's config
ORFS_WORK := $(CURDIR)/$(FLOW_BUILD)/orfs
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       PROJECT_DIR=$(CURDIR) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(ORFS_DONT_USE)"
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/ifu/base

OPENROAD := openroad -exit -no_splash -threads $(FLOW_THREADS)

SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/config.mk constraints/func.sdc constraints/clocks.tcl \
                constraints/derates.tcl constraints/ports.tcl
STAGE_SETUP := flow/setup.tcl
FLOORPLAN_INPUTS := $(FLOW_BUILD)/synth.v flow/floorplan.tcl $(STAGE_SETUP)
PDN_INPUTS := $(FLOW_BUILD)/floorplan.odb flow/pdn.tcl $(STAGE_SETUP)
SCAN_INPUTS := $(FLOW_BUILD)/pdn.odb flow/scan_replace.tcl $(STAGE_SETUP) constraints/func.sdc
PLACE_INPUTS := $(FLOW_BUILD)/scan.odb flow/place.tcl $(STAGE_SETUP) constraints/func.sdc constraints/clocks.tcl \
                constraints/derates.tcl constraints/ports.tcl
STITCH_INPUTS := $(FLOW_BUILD)/place.odb flow/scan_stitch.tcl $(STAGE_SETUP) constraints/func.sdc \
                 constraints/clocks.tcl constraints/derates.tcl constraints/ports.tcl

# content stamps
# a stamp is rewritten only when the digest of its inputs changes, so a stage reruns on content and not on file times
define stamp
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@{ echo "$(ORFS_DONT_USE)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan pdn scan place stitch check-floorplan check-constraints FORCE
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
scan: $(FLOW_BUILD)/scan.odb
place: $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/reports/place_$(mode).txt)
stitch: $(FLOW_BUILD)/stitch.odb

$(FLOW_BUILD)/synth.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(FLOW_BUILD)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/pdn.sum: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS))

$(FLOW_BUILD)/scan.sum: $(SCAN_INPUTS) FORCE
	$(call stamp,$(SCAN_INPUTS))

$(FLOW_BUILD)/place.sum: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(FLOW_BUILD)/stitch.sum: $(STITCH_INPUTS) FORCE
	$(call stamp,$(STITCH_INPUTS))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.sum
	rm -rf $(ORFS_WORK)
	$(ORFS) synth 2>&1 | tee $(FLOW_BUILD)/logs/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/ifu/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.sum
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/floorplan.log

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.sum
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/logs/pdn.log

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.sum
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(FLOW_BUILD)/logs/scan.log

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.sum
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/place.log

# the chain file is written with the database
$(FLOW_BUILD)/stitch.odb: $(FLOW_BUILD)/stitch.sum
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(FLOW_BUILD)/logs/stitch.log

$(FLOW_BUILD)/reports/place_%.txt: $(FLOW_BUILD)/stitch.odb flow/timing.tcl constraints/%.sdc constraints/clocks.tcl \
                                   constraints/derates.tcl constraints/ports.tcl
	FLOW_MODE=$* $(OPENROAD) flow/timing.tcl 2>&1 | tee $(FLOW_BUILD)/logs/timing_$*.log

check-floorplan: $(FLOW_BUILD)/stitch.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# every mode is checked before the target fails
check-constraints: $(FLOW_BUILD)/stitch.odb
	@failed=""; \
	for mode in $(FLOW_MODES); do \
	  FLOW_MODE=$$mode $(OPENROAD) scripts/check_constraints.tcl 2>&1 | tee $(FLOW_BUILD)/logs/constraints_$$mode.log \
	    || failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-constraints: failed in$$failed"; exit 1; fi

# clock tree, routing, eco and final stages
STAGE_SDC := constraints/func.sdc constraints/clocks.tcl constraints/derates.tcl constraints/ports.tcl
CTS_INPUTS := $(FLOW_BUILD)/stitch.odb flow/cts.tcl $(STAGE_SDC)
ROUTE_INPUTS := $(FLOW_BUILD)/cts.odb flow/route.tcl flow/route_fit.tcl flow/route_setup.tcl flow/route_layers.tcl flow/grt_estimate.tcl \
                flow/grt_report.tcl flow/route_repair.tcl flow/route_regrt.tcl flow/route_detail.tcl \
                $(STAGE_SDC)
ECO_INPUTS := $(FLOW_BUILD)/route.odb flow/eco.tcl flow/eco_setup.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/eco_slew.tcl flow/eco_split.tcl \
              flow/eco_nets.tcl flow/eco_markers.tcl flow/eco_report.tcl flow/eco_swap_procs.tcl flow/eco_final_swap.tcl flow/route_setup.tcl \
              $(foreach mode,$(FLOW_MODES),constraints/$(mode).sdc) $(STAGE_SDC)
FINAL_INPUTS := $(FLOW_BUILD)/eco.odb flow/final.tcl $(STAGE_SETUP)

.PHONY: cts route eco final views grt-report
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.odb
$(FLOW_BUILD)/cts.sum: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(FLOW_BUILD)/route.sum: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(FLOW_BUILD)/eco.sum: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))

$(FLOW_BUILD)/final.sum: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.sum
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/logs/cts.log

# sessions: repairs and a first global route, two rounds of slew repair each on a global route's parasitics, and
# the global route that the detailed router follows with the detailed route; grt.odb is written on the way
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.sum
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route.log
	ROUTE_REPAIR_ROUND=1 $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route_repair_1.log
	$(OPENROAD) flow/route_regrt.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route_regrt.log
	ROUTE_REPAIR_ROUND=2 $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route_repair_2.log
	$(OPENROAD) flow/route_detail.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route_detail.log

# timing on the global route, in a session of its own from the database that the route stage writes on the way
grt-report: $(FLOW_BUILD)/reports/grt.txt
$(FLOW_BUILD)/reports/grt.txt: $(FLOW_BUILD)/route.odb flow/grt_report.tcl flow/route_setup.tcl
	$(OPENROAD) flow/grt_report.tcl 2>&1 | tee $(FLOW_BUILD)/logs/grt_report.log

# the ECO reads the routed database in a session of its own and runs its routing, extraction and report in others
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.sum
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco.log

# the gds is written with the final database
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.sum
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_BUILD)/logs/final.log

# hand-off views
# every view is written from the final database in a session of its own and read back by a tool that uses it, and a
# view that fails to read is deleted, so that make fails and leaves no such view behind
VIEW_DIR := $(patsubst %/,%,$(dir $(FLOW_BUILD)))/views
VIEW_CORNERS := slow fast
VIEW_OPENROAD = VIEW_DIR=$(VIEW_DIR) $(OPENROAD)
VIEW_LOG = $(FLOW_BUILD)/logs/view_$(subst .,_,$(@F)).log
READ_LOG = $(VIEW_DIR)/read/$(basename $(@F)).log
view_failed = { rm -f $(1); echo "views: $(notdir $(1)) failed to read back, see $(READ_LOG)"; exit 1; }
VIEW_KIT := scripts/views_kit.tcl
# the views follow the final DEF, which the final stage writes just after its database, so that the inner make
# leaves the stage chain alone once this one has brought the final database up to date
FINAL_VIEWED := $(FLOW_BUILD)/final.def
VIEW_READING := scripts/views_reading.tcl
SDC_SOURCES := constraints/clocks.tcl constraints/derates.tcl constraints/ports.tcl

# the sessions are independent, so they run VIEW_JOBS at a time even when make itself runs one job
VIEW_JOBS ?= 4
VIEW_READS := abstract physical gds chains $(addprefix netlist_,$(VIEW_CORNERS)) $(addprefix sdc_,$(FLOW_MODES))
VIEW_FILES := ifu.gds ifu.lef ifu.v ifu_physical.v ifu_chains.txt $(foreach corner,$(VIEW_CORNERS),ifu_$(corner).spef \
              ifu_$(corner).lib) $(foreach mode,$(FLOW_MODES),constraints/$(mode).sdc)
.PHONY: view-reads
views: $(FLOW_BUILD)/final.odb
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) view-reads

# the views are named here as well, so that make never takes one for an intermediate file and removes it
view-reads: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES)) $(foreach read,$(VIEW_READS),$(VIEW_DIR)/read/$(read).txt)

$(VIEW_DIR)/ifu.gds: $(FINAL_VIEWED) $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final.gds $@

$(VIEW_DIR)/ifu.lef: $(FINAL_VIEWED) scripts/views_lef.tcl
	@mkdir -p $(@D)
	$(VIEW_OPENROAD) scripts/views_lef.tcl 2>&1 | tee $(VIEW_LOG)

$(VIEW_DIR)/ifu.v $(VIEW_DIR)/ifu_physical.v &: $(FINAL_VIEWED) scripts/views_netlist.tcl
	@mkdir -p $(@D)
	$(VIEW_OPENROAD) scripts/views_netlist.tcl 2>&1 | tee $(FLOW_BUILD)/logs/view_netlists.log

# the chains are put in clock-leaf order in the tree stage and kept since
$(VIEW_DIR)/ifu_chains.txt: $(FINAL_VIEWED) $(FLOW_BUILD)/chains_tree.txt scripts/views_chains.tcl
	@mkdir -p $(@D)
	$(VIEW_OPENROAD) scripts/views_chains.tcl 2>&1 | tee $(VIEW_LOG)

$(VIEW_DIR)/ifu_%.spef: $(FINAL_VIEWED) scripts/views_spef.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(VIEW_OPENROAD) scripts/views_spef.tcl 2>&1 | tee $(VIEW_LOG)

# the port budgets refer to registers picked on the parasitics of both corners
$(VIEW_DIR)/constraints/%.sdc: $(FINAL_VIEWED) $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/ifu_$(corner).spef) \
                               constraints/%.sdc $(SDC_SOURCES) scripts/views_sdc.tcl
	@mkdir -p $(@D)
	VIEW_MODE=$* $(VIEW_OPENROAD) scripts/views_sdc.tcl 2>&1 | tee $(VIEW_LOG)

$(VIEW_DIR)/ifu_%.lib: $(FINAL_VIEWED) $(VIEW_DIR)/ifu_%.spef $(VIEW_DIR)/constraints/func.sdc \
                       scripts/views_liberty.tcl $(VIEW_KIT)
	VIEW_CORNER=$* $(VIEW_OPENROAD) scripts/views_liberty.tcl 2>&1 | tee $(VIEW_LOG)

# read-backs
$(VIEW_DIR)/read/abstract.txt: $(VIEW_DIR)/ifu.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/ifu_$(corner).lib) \
                               $(FINAL_VIEWED) scripts/views_read_abstract.tcl $(VIEW_READING)
	@mkdir -p $(@D)
	$(VIEW_OPENROAD) scripts/views_read_abstract.tcl 2>&1 | tee $(READ_LOG) \
	  || $(call view_failed,$(filter %.lef %.lib,$^))
	grep '^views:' $(READ_LOG) > $@

$(VIEW_DIR)/read/physical.txt: $(VIEW_DIR)/ifu_physical.v scripts/views_read_physical.tcl $(VIEW_READING)
	@mkdir -p $(@D)
	$(VIEW_OPENROAD) scripts/views_read_physical.tcl 2>&1 | tee $(READ_LOG) || $(call view_failed,$<)
	grep '^views:' $(READ_LOG) > $@

$(VIEW_DIR)/read/netlist_%.txt: $(VIEW_DIR)/ifu.v $(VIEW_DIR)/ifu_%.spef scripts/views_read_netlist.tcl $(VIEW_KIT) \
                                $(VIEW_READING)
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(VIEW_OPENROAD) scripts/views_read_netlist.tcl 2>&1 | tee $(READ_LOG) \
	  || $(call view_failed,$(filter %.v %.spef,$^))
	grep '^views:' $(READ_LOG) > $@

$(VIEW_DIR)/read/sdc_%.txt: $(VIEW_DIR)/constraints/%.sdc $(VIEW_DIR)/ifu.v scripts/views_read_sdc.tcl $(VIEW_KIT) \
                            $(VIEW_READING)
	@mkdir -p $(@D)
	VIEW_MODE=$* $(VIEW_OPENROAD) scripts/views_read_sdc.tcl 2>&1 | tee $(READ_LOG) || $(call view_failed,$<)
	grep '^views:' $(READ_LOG) > $@

$(VIEW_DIR)/read/chains.txt: $(VIEW_DIR)/ifu_chains.txt $(VIEW_DIR)/ifu.v scripts/views_read_chains.tcl $(VIEW_KIT) \
                             $(VIEW_READING)
	@mkdir -p $(@D)
	$(VIEW_OPENROAD) scripts/views_read_chains.tcl 2>&1 | tee $(READ_LOG) || $(call view_failed,$<)
	grep '^views:' $(READ_LOG) > $@

$(VIEW_DIR)/read/gds.txt: $(VIEW_DIR)/ifu.gds $(FINAL_VIEWED) scripts/views_read_gds.py
	@mkdir -p $(@D)
	klayout -b -r scripts/views_read_gds.py -rd gds=$< -rd def_file=$(FINAL_VIEWED) 2>&1 | tee $(READ_LOG) \
	  || $(call view_failed,$<)
	grep '^views:' $(READ_LOG) > $@
