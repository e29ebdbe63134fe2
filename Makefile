# ============================================================================
# Makefile: berwick_pac flow, checks and sign-off
# ============================================================================

SHELL    := /bin/bash
FLOW     := build/flow
THREADS  ?= 8
OPENROAD := openroad -exit -no_init -threads $(THREADS)
# The route and ECO stages run with their own thread count. A stage repeats
# only at the thread count it ran with, and releases 1.0 and 1.1 were routed
# with 10. From a clean checkout (run 20) synthesis, placement and the clock
# tree gave run 17's figures again, but the global route of that tree did
# not give run 19's (58 overflowing gcell edges against 16), and the detailed
# route of run 14 departed from run 13's by a few wires. A layout counts as
# what a clean checkout builds, and runs/signoff.csv holds run 20's figures
# (runs/r20_clean_checkout.rst); the same make on two other machines gave
# slack and port skew figures 0.2 to 0.6 ps apart from them.
ROUTE_THREADS ?= 10
ROUTE_OR := FLOW_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS)
RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MODES    := func shift capture
# The mode files in the order of a sorted glob, which older stamps hashed
MODE_SDC := constraints/capture.sdc constraints/func.sdc constraints/shift.sdc
LEFS     := $(shell tclsh <<< 'source flow/config.tcl; puts [join [concat $$tech_lef [lmap vt [concat $$vts $$repair_vts] {string cat $$lef_dir/asap7sc7p5t_28_$${vt}_1x_220121a.lef}] [lmap name $$macros {string cat $$lef_dir/$$name.lef}]] ,]')

export FLOW_BUILD   := $(CURDIR)/$(FLOW)
export FLOW_THREADS := $(THREADS)
export FLOW_RTL     := $(RTL)
export TMPDIR       ?= /tmp

COMMON   := flow/common.tcl

.PHONY: synth scan floorplan pdn global place groute cts grepair route eco swap finish \
        signoff model occ testmode link_epoch bench ci check clean

# ----------------------------------------------------------------------------
# Content-hashed stages
# ----------------------------------------------------------------------------
# A stage runs again only when the content of its inputs changes. Its stamp
# holds the hash of its scripts, its sources, its sections of config.tcl and
# the stamp of the stage before it, so file dates play no part.
sections = awk -v want='^(Design and kit|$(1))$$' \
  '/^\# [A-Z]/ && last ~ /^\# ---/ { section = substr($$0, 3) } { last = $$0 } section ~ want' flow/config.tcl

define stage
	@mkdir -p $(FLOW)/reports
	@hash=$$( (cat $(2); $(call sections,$(4))) | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW)/$(1).hash ] && [ "$$(cat $(FLOW)/$(1).hash)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW)/$(1).hash; \
	  echo "$(1): running"; \
	  ( $(3) ) && echo $$hash > $(FLOW)/$(1).hash || tail -5 $(FLOW)/$(1)*.log; \
	fi; \
	test -f $(FLOW)/$(1).hash
endef

synth:
	$(call stage,synth,design.json $(RTL) flow/synth.tcl $(COMMON),\
	  yosys -q -l $(FLOW)/synth.log -c flow/synth.tcl > $(FLOW)/synth.out 2>&1,Synthesis)

scan: synth
	$(call stage,scan,$(FLOW)/synth.hash flow/scan_swap.tcl $(COMMON),\
	  $(OPENROAD) flow/scan_swap.tcl > $(FLOW)/scan_swap.log 2>&1,Scan)

floorplan: scan
	$(call stage,floorplan,$(FLOW)/scan.hash flow/floorplan.tcl flow/pin_orders.tcl pins/*.csv $(COMMON),\
	  $(OPENROAD) flow/floorplan.tcl > $(FLOW)/floorplan.log 2>&1,Floorplan)

pdn: floorplan
	$(call stage,pdn,$(FLOW)/floorplan.hash flow/pdn.tcl $(COMMON),\
	  $(OPENROAD) flow/pdn.tcl > $(FLOW)/pdn.log 2>&1,Floorplan|Power)

# Timing of every mode at a stage: $(call timing,STAGE)
# The first mode runs alone, since on a routed stage it writes the SPEF that
# the others read; the other two then run side by side, each session with
# two threads. The stage fails when any of them fails.
REPORT_OR := openroad -exit -no_init -threads 2
define timing
	FLOW_STAGE=$(1) FLOW_MODE=$(firstword $(MODES)) $(REPORT_OR) flow/report_timing.tcl \
	  > $(FLOW)/timing_$(1)_$(firstword $(MODES)).log 2>&1 && \
	printf '%s\n' $(wordlist 2,$(words $(MODES)),$(MODES)) | xargs -P 2 -I {} sh -c \
	  'FLOW_STAGE=$(1) FLOW_MODE={} $(REPORT_OR) flow/report_timing.tcl > $(FLOW)/timing_$(1)_{}.log 2>&1 || \
	   { echo "timing $(1) {} failed, see $(FLOW)/timing_$(1)_{}.log"; exit 1; }' && \
	cat $(FLOW)/reports/timing_$(1)_*.txt
endef

# CI runs GLOBAL_SCRIPT=flow/global_ci.tcl, which places without the timing
# driver. The script joins the stage's hash only when it is not global.tcl.
GLOBAL_SCRIPT ?= flow/global.tcl

global: pdn
	$(call stage,global,$(FLOW)/pdn.hash flow/global.tcl $(filter-out flow/global.tcl,$(GLOBAL_SCRIPT)) \
	  flow/scan_stitch.tcl flow/report_timing.tcl flow/parasitics.tcl flow/constrained.tcl $(MODE_SDC) $(COMMON),\
	  $(OPENROAD) $(GLOBAL_SCRIPT) > $(FLOW)/global.log 2>&1 && \
	  $(call timing,4_global) && \
	  tclsh flow/constrained.tcl $(FLOW)/reports 4_global $(MODES),Scan|Placement)

place: global
	$(call stage,place,$(FLOW)/global.hash flow/place.tcl flow/report_timing.tcl flow/parasitics.tcl \
	  flow/constrained.tcl $(MODE_SDC) $(COMMON),\
	  $(OPENROAD) flow/place.tcl > $(FLOW)/place.log 2>&1 && \
	  $(call timing,4_place) && \
	  tclsh flow/constrained.tcl $(FLOW)/reports 4_place $(MODES),Placement)

groute: place
	$(call stage,groute,$(FLOW)/place.hash flow/groute.tcl flow/layout_image.py flow/heatmap.py $(COMMON),\
	  $(OPENROAD) flow/groute.tcl > $(FLOW)/groute.log 2>&1; status=$$?; \
	  python3 flow/heatmap.py $(FLOW)/reports/congestion.rpt $(FLOW)/5_groute.def $(FLOW)/congestion.png && \
	  klayout -zz -rd layout=$(FLOW)/5_groute.def -rd lefs=$(LEFS) -rd png=$(FLOW)/layout.png \
	    -r flow/layout_image.py && \
	  exit $$status,Placement|Global route)


cts: place
	$(call stage,cts,$(FLOW)/place.hash flow/cts.tcl flow/hold_modes.tcl flow/report_timing.tcl flow/parasitics.tcl \
	  $(MODE_SDC) $(COMMON),\
	  $(OPENROAD) flow/cts.tcl > $(FLOW)/cts.log 2>&1 && \
	  for mode in $$(tclsh <<< 'source flow/config.tcl; puts $$hold_modes'); do \
	    FLOW_MODE=$$mode $(OPENROAD) flow/hold_modes.tcl > $(FLOW)/hold_$$mode.log 2>&1 || exit 1; \
	  done && $(call timing,5_cts),Placement|Clock trees)

# Global route and repair on its parasitics, then the detailed route, each a
# stage of its own, so that a detailed route starts again without them.
grepair: cts
	$(call stage,grepair,$(FLOW)/cts.hash flow/guides.tcl flow/grepair.tcl flow/route_setup.tcl flow/branches.tcl $(COMMON),\
	  $(ROUTE_OR) flow/guides.tcl > $(FLOW)/guides.log 2>&1 && \
	  $(ROUTE_OR) flow/grepair.tcl > $(FLOW)/grepair.log 2>&1,Placement|Global route|Clock trees|Routing)

route: grepair
	$(call stage,route,$(FLOW)/grepair.hash flow/route.tcl $(COMMON),\
	  $(ROUTE_OR) flow/route.tcl > $(FLOW)/route.log 2>&1,Routing)

GDS_PATHS := $(shell tclsh <<< 'source flow/config.tcl; puts [join [lmap vt [concat $$vts $$repair_vts] {string cat $$platform/gds/asap7sc7p5t_28_$${vt}_220121a.gds}] ,]')

# ECO_MODES lists the modes of ECO rounds on the routed database, for
# example "func shift". Each round repairs on the extracted wires; the
# round of the last mode routes the whole design again in detail from its
# guides (eco_route_all in flow/eco.tcl), which needs about 36 GB at this
# size; the first route took 1 h 2 min at ROUTE_THREADS=10. The default runs
# the func round, then the shift round, which routes both; ECO_MODES= (empty)
# passes the routed database through unchanged, as in releases 1.0 and 1.1.
# The list is part of the stage's hash, so a change of it runs the stage
# again.
ECO_MODES ?= func shift

eco: route
	$(call stage,eco,$(FLOW)/route.hash flow/eco.tcl flow/extract.tcl flow/parasitics.tcl $(COMMON) <(echo ECO_MODES=$(ECO_MODES)),\
	  if [ -z "$(strip $(ECO_MODES))" ]; then cp $(FLOW)/6_route.odb $(FLOW)/6_eco.odb; fi && \
	  for mode in $(ECO_MODES); do \
	    input=$$( [ $$mode = $(firstword $(ECO_MODES)) ] && echo 6_route || echo 6_eco ); \
	    route=$$( [ $$mode = $(lastword $(ECO_MODES)) ] && echo 1 || echo 0 ); \
	    FLOW_MODE=$$mode FLOW_ECO_IN=$$input FLOW_ECO_ROUTE=$$route FLOW_LOG=$(FLOW)/eco_$$mode.log \
	      $(ROUTE_OR) flow/eco.tcl > $(FLOW)/eco_$$mode.log 2>&1 || exit 1; \
	    cat $(FLOW)/reports/eco_$$mode.txt; \
	  done,Placement|Global route|Clock trees|Routing)

# Threshold-voltage swaps on the ECO round's database (flow/swap.tcl):
# setup in func, hold in every mode, in sessions of their own in this order;
# no cell moves and no wire changes, so the stage routes nothing.
SWAP_MODES := func shift capture func

swap: eco
	$(call stage,swap,$(FLOW)/eco.hash flow/swap.tcl flow/extract.tcl flow/parasitics.tcl $(COMMON),\
	  rm -f $(FLOW)/6_swap.*.slack $(FLOW)/6_swap.func.setup $(FLOW)/6_swap.cells $(FLOW)/reports/swap_*.txt && \
	  input=6_eco && session=1 && \
	  for mode in $(SWAP_MODES); do \
	    FLOW_MODE=$$mode FLOW_SWAP_IN=$$input $(OPENROAD) flow/swap.tcl > $(FLOW)/swap_$${session}_$$mode.log 2>&1 || exit 1; \
	    input=6_swap; session=$$((session + 1)); \
	  done && cat $(FLOW)/reports/swap_*.txt,Routing)

finish: swap
	$(call stage,finish,$(FLOW)/swap.hash flow/finish.tcl flow/gds.py flow/report_timing.tcl flow/parasitics.tcl $(COMMON),\
	  $(OPENROAD) flow/finish.tcl > $(FLOW)/finish.log 2>&1 && \
	  klayout -zz -rd def_path=$(FLOW)/6_final.def -rd lef_paths=$(LEFS) -rd gds_paths=$(GDS_PATHS) \
	    -rd tech_path=/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyt -rd top=berwick_pac \
	    -rd empty='fake(ram|regfile).*' -rd out=$(FLOW)/6_final.gds -r flow/gds.py > $(FLOW)/gds.log 2>&1 && \
	  $(call timing,6_final),Routing)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check: place
	$(OPENROAD) -log $(FLOW)/check_floorplan.log scripts/check_floorplan.tcl

# Own checks: targets that the sign-off command does not measure. Each reads
# a database already built and fails when it is missing.
CHECKS    := build/checks
CHECK_ODB ?= $(FLOW)/6_final.odb
CHECK_OR  := openroad -exit -no_init -threads 4
CORNERS   := slow typical fast

.PHONY: scan_shift reset_xcheck vt_share utilization clock_report scan_enable own_checks

scan_shift:
	scripts/scan_shift.sh --odb $(CHECK_ODB) --chains $(FLOW)/reports/scan_chains.txt

reset_xcheck:
	python3 scripts/reset_xcheck.py

vt_share:
	@mkdir -p $(CHECKS)
	VT_ODB=$(CHECK_ODB) $(CHECK_OR) -log $(CHECKS)/vt_share.log scripts/vt_share.tcl

utilization:
	@mkdir -p $(CHECKS)
	UTIL_ODB=$(FLOW)/2_floorplan.odb $(CHECK_OR) -log $(CHECKS)/utilization.log scripts/utilization.tcl

clock_report:
	@mkdir -p $(CHECKS)
	status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	  CLOCK_ODB=$(CHECK_ODB) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    $(CHECK_OR) -log $(CHECKS)/clock_$${mode}_$$corner.log scripts/clock_report.tcl > /dev/null || status=1; \
	  grep -h '^clock \|^CLOCK' $(CHECKS)/clock_$${mode}_$$corner.log; \
	done; done; exit $$status

scan_enable:
	@mkdir -p $(CHECKS)
	status=0; for corner in $(CORNERS); do \
	  SCAN_ENABLE_ODB=$(CHECK_ODB) SCAN_ENABLE_CORNER=$$corner \
	    $(CHECK_OR) -log $(CHECKS)/scan_enable_$$corner.log scripts/scan_enable.tcl > /dev/null || status=1; \
	  grep -h '^scan_en \|^SCAN_ENABLE' $(CHECKS)/scan_enable_$$corner.log; \
	done; exit $$status

# make -k own_checks runs every check when one fails.
own_checks: utilization vt_share clock_report scan_enable reset_xcheck scan_shift occ link_epoch

# The whole sign-off from a clean checkout: flow to GDS, the sign-off
# command on every group, mode and corner, then the own checks.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, the figures that the
# check 'record' compares later runs with.
signoff: finish
	signoff run signoff/berwick_pac.toml -D flow=$(FLOW) $(SIGNOFF_FLAGS) --out build/signoff/full; status=$$?; \
	$(MAKE) -k own_checks; checks=$$?; \
	$(MAKE) handoff && $(MAKE) -k handoff_checks; views=$$?; \
	test $$status -eq 0 -a $$checks -eq 0 -a $$views -eq 0

# Hand-off views
include flow/handoff.mk

model:
	formal/run.sh

occ:
	tests/occ/run.sh

testmode:
	tests/testmode/run.sh

link_epoch:
	tests/link_epoch/run.sh

bench:
	tb/run.sh

ci:
	.ci/run

clean:
	rm -rf $(FLOW)
