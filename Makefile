# Bushlark-DVU implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
OPENROAD_PYTHON ?= openroad -no_splash -python -exit

export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT := build/kit
RULES := build/rules
LANE := build/dvu_lane
TOP := build/dvu

FLOW_LIB := $(wildcard flow/lib/*.tcl)
SYNTH_SCRIPTS := flow/synth.tcl flow/lib/kit.tcl flow/lib/abc.script
LANE_SETUP := flow/dvu_lane/setup.tcl
TOP_SETUP := flow/dvu/setup.tcl

.PHONY: all ci signoff release signoff-lane kit rules lane top synth-lane floorplan-lane place-lane cts-lane grt-lane route-lane eco-lane final-lane lane-views \
	synth-top rules-lane test-rules clean-lane clean-top FORCE

all: place-lane

# checks of every landing
ci:
	bash scripts/ci.sh

# content stamps
# A stage's stamp holds the sha256 of its inputs and is rewritten only when that changes, so a
# stage reruns when the content of an input does, never on file dates alone.
define stamp
@mkdir -p $(@D)
@sum=$$(sha256sum $(sort $(filter-out FORCE,$^)) | sha256sum | cut -c1-64); \
	[ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo $$sum > $@
endef

# $(call run,stage,command): the command with its log and wall time under the level's build folder
define run
@mkdir -p $(@D)/logs $(@D)/reports
@echo "$(1): $(@D)"
@start=$$(date +%s); \
	$(2) > $(@D)/logs/$(1).log 2>&1 || { tail -40 $(@D)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(@D)/reports/$(1)_runtime.txt
endef

# kit views
# ABC and Yosys want plain Liberty, so the kit's compressed views are unpacked once.
kit: $(KIT)/lib/unpacked

$(KIT)/lib/unpacked:
	@mkdir -p $(@D)
	for view in $(PLATFORM)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_{SS,TT,FF}_nldm_*.lib*; do \
		name=$$(basename $$view .gz); \
		if [[ $$view == *.gz ]]; then gunzip -c $$view > $(@D)/$$name; else cp $$view $(@D)/$$name; fi; \
	done
	touch $@

# manufacturability rules
rules: $(RULES)/rules.tcl

$(RULES)/rules.sha256: scripts/rules.py FORCE
	$(stamp)

$(RULES)/rules.tcl: $(RULES)/rules.sha256
	$(PYTHON) scripts/rules.py generate --out $(RULES)

test-rules: $(RULES)/rules.tcl
	$(PYTHON) scripts/rules.py check --level dvu_lane --rules $(RULES)/rules.json \
		tests/cases/rules/lane_clean.def
	! $(PYTHON) scripts/rules.py check --level dvu_lane --rules $(RULES)/rules.json \
		tests/cases/rules/lane_violations.def

# lane: synthesis
lane: place-lane
synth-lane: $(LANE)/1_synth.v

$(LANE)/1_synth.sha256: $(RTL_FILES) $(SYNTH_SCRIPTS) $(LANE_SETUP) scripts/port_names.py FORCE
	$(stamp)

$(LANE)/1_synth.v: $(LANE)/1_synth.sha256 | kit
	$(call run,1_synth,LEVEL=dvu_lane $(YOSYS) -c flow/synth.tcl)
	@cat $(LANE)/reports/synth_cells.txt

# lane: floorplan
floorplan-lane: $(LANE)/2_floorplan.odb $(LANE)/reports/2_floorplan_utilization.txt

$(LANE)/2_floorplan.sha256: $(LANE)/1_synth.v $(FLOW_LIB) $(LANE_SETUP) flow/dvu_lane/floorplan.tcl \
		flow/dvu_lane/pdn.tcl scripts/scan.tcl $(RULES)/rules.tcl FORCE
	$(stamp)

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.sha256 | kit
	$(call run,2_floorplan,$(OPENROAD) flow/dvu_lane/floorplan.tcl)

$(LANE)/reports/2_floorplan_utilization.txt: $(LANE)/2_floorplan.odb scripts/utilization.py
	$(OPENROAD_PYTHON) scripts/utilization.py $< 2>/dev/null | grep -v "^\[WARNING ORD-0039\]" > $@.part || \
		{ cat $@.part; rm $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

# lane: placement
place-lane: $(LANE)/3_place.odb $(LANE)/reports/3_place_rules.txt $(LANE)/reports/3_place.png

$(LANE)/3_place.sha256: $(LANE)/2_floorplan.odb $(LANE)/reports/2_floorplan_utilization.txt \
		$(FLOW_LIB) $(LANE_SETUP) flow/dvu_lane/place.tcl scripts/scan.tcl constraints/dvu_lane/func.sdc \
		flow/dvu_lane/flow.sdc \
		$(RULES)/rules.tcl FORCE
	$(stamp)

$(LANE)/3_place.odb: $(LANE)/3_place.sha256 | kit
	$(call run,3_place,$(OPENROAD) flow/dvu_lane/place.tcl)
	@head -3 $(LANE)/reports/3_place_timing.txt

$(LANE)/reports/3_place_rules.txt: $(LANE)/3_place.odb scripts/rules.py
	$(PYTHON) scripts/rules.py check --level dvu_lane --rules $(RULES)/rules.json --report $@.part \
		$(LANE)/3_place.def || { rm $@.part; exit 1; }
	@mv $@.part $@

$(LANE)/reports/3_place.png: $(LANE)/3_place.odb flow/lib/picture.py
	$(KLAYOUT_PYTHON) flow/lib/picture.py $(LANE)/3_place.def $@

# lane: clock tree
cts-lane: $(LANE)/4_cts.odb

$(LANE)/4_cts.sha256: $(LANE)/3_place.odb $(FLOW_LIB) $(LANE_SETUP) flow/dvu_lane/clock.tcl \
		scripts/scan.tcl scripts/clock_balance.tcl constraints/dvu_lane/func.sdc flow/dvu_lane/flow.sdc \
		$(RULES)/rules.tcl FORCE
	$(stamp)

$(LANE)/4_cts.odb: $(LANE)/4_cts.sha256 | kit
	$(call run,4_cts,$(OPENROAD) flow/dvu_lane/clock.tcl)
	@head -3 $(LANE)/reports/4_cts_timing.txt

# lane: routing
grt-lane: $(LANE)/5_1_grt.odb
route-lane: $(LANE)/5_route.odb

$(LANE)/5_1_grt.sha256: $(LANE)/4_cts.odb $(FLOW_LIB) $(LANE_SETUP) flow/dvu_lane/global_route.tcl \
		constraints/dvu_lane/func.sdc flow/dvu_lane/flow.sdc $(RULES)/rules.tcl FORCE
	$(stamp)

$(LANE)/5_1_grt.odb: $(LANE)/5_1_grt.sha256 | kit
	$(call run,5_1_grt,$(OPENROAD) flow/dvu_lane/global_route.tcl)
	@head -3 $(LANE)/reports/5_1_grt_timing.txt

# TRUNKS_FIRST=1 routes the clock trunk nets alone before the detailed route (flow/route_trunks.tcl),
# a trial that does not close yet (runs/trunk-pieces.rst).
TRUNKS_FIRST ?= 0
# TRUNK_GAPS=1 closes the layers below the clock layers between neighbouring pins of each trunk
# net, at both levels, for the detailed route and the ECO's route (flow/trunks.tcl), a trial that
# does not close yet (runs/trunk-pieces.rst).
TRUNK_GAPS ?= 0
TRUNK_GAPS_IN := $(if $(filter 1,$(TRUNK_GAPS)),flow/trunks.tcl)
LANE_ROUTE_IN := $(if $(filter 1,$(TRUNKS_FIRST)),$(LANE)/5_route_trunks.odb flow/trunks.tcl,$(LANE)/5_1_grt.odb)

$(LANE)/5_route_trunks.sha256: $(LANE)/5_1_grt.odb $(FLOW_LIB) $(LANE_SETUP) flow/route_trunks.tcl \
		flow/trunks.tcl $(RULES)/rules.tcl FORCE
	$(stamp)

$(LANE)/5_route_trunks.odb: $(LANE)/5_route_trunks.sha256 | kit
	$(call run,5_route_trunks,LEVEL=dvu_lane $(OPENROAD) flow/route_trunks.tcl)
	@cat $(LANE)/reports/5_route_trunks.txt

$(LANE)/5_route.sha256: $(LANE_ROUTE_IN) $(FLOW_LIB) $(LANE_SETUP) flow/dvu_lane/route.tcl \
		$(RULES)/rules.tcl $(TRUNK_GAPS_IN) FORCE
	$(stamp)

$(LANE)/5_route.odb: $(LANE)/5_route.sha256 | kit
	$(call run,5_route,TRUNKS_FIRST=$(TRUNKS_FIRST) TRUNK_GAPS=$(TRUNK_GAPS) $(OPENROAD) flow/dvu_lane/route.tcl)
	@tail -3 $(LANE)/logs/5_route.log

# lane: ECO on the routed database (flow/eco.tcl)
eco-lane: $(LANE)/5_3_eco.odb

$(LANE)/5_3_eco.sha256: $(LANE)/5_route.odb $(FLOW_LIB) $(LANE_SETUP) flow/eco.tcl flow/eco_extract.tcl flow/lib/eco_retry.sh flow/lib/trunk_rects.py \
		constraints/dvu_lane/func.sdc flow/dvu_lane/flow.sdc $(RULES)/rules.tcl $(TRUNK_GAPS_IN) FORCE
	$(stamp)

$(LANE)/5_3_eco.odb: $(LANE)/5_3_eco.sha256 | kit
	$(call run,5_3_eco_extract,LEVEL=dvu_lane $(OPENROAD) flow/eco_extract.tcl)
	$(call run,5_3_eco,LEVEL=dvu_lane TRUNK_GAPS=$(TRUNK_GAPS) bash flow/lib/eco_retry.sh $(LANE)/eco 5_3_eco $(OPENROAD) flow/eco.tcl)
	@cat $(LANE)/reports/5_3_eco.txt

# lane: fill, netlist, parasitics and GDS
final-lane: $(LANE)/6_final.gds rules-lane $(LANE)/reports/6_final.png
rules-lane: $(LANE)/reports/6_final_rules.txt

$(LANE)/6_final.sha256: $(LANE)/5_3_eco.odb $(FLOW_LIB) $(LANE_SETUP) flow/dvu_lane/final.tcl FORCE
	$(stamp)

$(LANE)/6_final.odb: $(LANE)/6_final.sha256 | kit
	$(call run,6_final,$(OPENROAD) flow/dvu_lane/final.tcl)

$(LANE)/6_final.gds: $(LANE)/6_final.odb flow/lib/stream.sh
	$(call run,6_gds,bash flow/lib/stream.sh dvu_lane $(LANE) $(PLATFORM)/lef/fakeram_256x64.lef)

$(LANE)/reports/6_final_rules.txt: $(LANE)/6_final.odb scripts/rules.py
	$(PYTHON) scripts/rules.py check --level dvu_lane --rules $(RULES)/rules.json --report $@.part \
		$(LANE)/6_final.def || { rm $@.part; exit 1; }
	@mv $@.part $@

$(LANE)/reports/6_final.png: $(LANE)/6_final.odb flow/lib/picture.py
	$(KLAYOUT_PYTHON) flow/lib/picture.py $(LANE)/6_final.def $@

# lane views for the top level, one corner a session
LANE_VIEWS := $(LANE)/views/dvu_lane.lef $(foreach corner,SS TT FF,$(LANE)/views/dvu_lane_$(corner).lib)
lane-views: $(LANE_VIEWS)

$(LANE)/views.sha256: $(LANE)/6_final.odb scripts/abstract.tcl constraints/dvu_lane/func.sdc \
		flow/lib/kit.tcl $(LANE_SETUP) $(RULES)/rules.tcl FORCE
	$(stamp)

$(LANE)/views/dvu_lane.lef: $(LANE)/views.sha256 | kit
	$(call run,view_lef,VIEW=lef LANE_DB=$(LANE)/6_final.odb $(OPENROAD) scripts/abstract.tcl)

$(LANE)/views/dvu_lane_%.lib: $(LANE)/views.sha256 | kit
	$(call run,view_$*,VIEW=$* LANE_DB=$(LANE)/6_final.odb $(OPENROAD) scripts/abstract.tcl)

# top level: synthesis, with dvu_lane as a black box
top: place-top
synth-top: $(TOP)/1_synth.v

$(TOP)/1_synth.sha256: $(RTL_FILES) $(SYNTH_SCRIPTS) $(TOP_SETUP) scripts/port_names.py FORCE
	$(stamp)

$(TOP)/1_synth.v: $(TOP)/1_synth.sha256 | kit
	$(call run,1_synth,LEVEL=dvu $(YOSYS) -c flow/synth.tcl)
	@cat $(TOP)/reports/synth_cells.txt

# sign-off of both levels from a clean checkout: every stage to GDS, then signoff, the hand-off
# views and the project's own checks. It takes hours and runs outside CI. The lane's sign-off run
# goes beside the top's flow (make -j 2 keeps at most one of each going), and the top's run beside
# the hand-off views and the checks that need no sign-off output (scripts/signoff.sh). The rule
# reports fail on a violation, so they are left to scripts/signoff.sh, which runs every check
# whatever the others give. RELEASE=1 adds a run with the release bars on each level.
# No top target asks make for the lane (flow/dvu/flow.mk), so the lane's views and GDS are built
# first, beside the top's synthesis, and only then the top's floorplan.
signoff:
	$(MAKE) -j 2 $(TOP)/1_synth.v $(LANE_VIEWS) $(LANE)/6_final.gds
	$(MAKE) -j 2 signoff-lane $(TOP)/6_final.gds
	bash scripts/signoff.sh top

# the release run: make signoff with the release bars and records, from a committed checkout with
# build/ empty, and its wall time (scripts/release.sh)
release:
	bash scripts/release.sh

signoff-lane: $(LANE)/6_final.gds $(LANE_VIEWS)
	bash scripts/signoff.sh lane

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

-include flow/dvu/rules.mk
-include flow/dvu/flow.mk
-include flow/lib/timing.mk
-include flow/lib/checks.mk
-include flow/lib/handoff.mk
