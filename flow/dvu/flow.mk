# Top level from floorplan to GDS, included by the Makefile

.PHONY: floorplan-top place-top clock-top global-route-top route-top eco-top eco2-top eco3-top eco4-top eco5-top final-top gds-top rules-top

# The lane's views and GDS are used as they stand: they enter the stamps as content only, so that
# no top target ever asks make to rebuild the lane.
LANE_VIEW_DIR ?= $(LANE)/views
export LANE_VIEW_DIR
TOP_LANE_VIEWS = $(LANE_VIEW_DIR)/dvu_lane.lef $(foreach corner,SS TT FF,$(LANE_VIEW_DIR)/dvu_lane_$(corner).lib)
TOP_FLOW = $(FLOW_LIB) $(TOP_SETUP) $(RULES)/rules.tcl

# $(call stamp_with,files): a content stamp over the prerequisites and over files that have no rule here
define stamp_with
@mkdir -p $(@D)
@for file in $(1); do [ -f $$file ] || { echo "missing $$file"; exit 1; }; done
@sum=$$(sha256sum $(sort $(filter-out FORCE,$^) $(1)) | sha256sum | cut -c1-64); \
	[ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo $$sum > $@
endef

# floorplan and placement
floorplan-top: $(TOP)/2_floorplan.odb

$(TOP)/2_floorplan.sha256: $(TOP)/1_synth.v $(TOP_FLOW) flow/dvu/floorplan.tcl flow/dvu/pdn.tcl \
		scripts/scan.tcl FORCE
	$(call stamp_with,$(TOP_LANE_VIEWS))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sha256 | kit
	$(call run,2_floorplan,$(OPENROAD) flow/dvu/floorplan.tcl)

place-top: $(TOP)/3_place.odb $(TOP)/reports/3_place.png

$(TOP)/3_place.sha256: $(TOP)/2_floorplan.odb $(TOP_FLOW) flow/dvu/place.tcl scripts/scan.tcl \
		constraints/dvu/func.sdc FORCE
	$(call stamp_with,$(TOP_LANE_VIEWS))

$(TOP)/3_place.odb: $(TOP)/3_place.sha256 | kit
	$(call run,3_place,$(OPENROAD) flow/dvu/place.tcl)
	@head -3 $(TOP)/reports/3_place_timing.txt

$(TOP)/reports/3_place.png: $(TOP)/3_place.odb flow/lib/picture.py
	$(KLAYOUT_PYTHON) flow/lib/picture.py $(TOP)/3_place.def $@

# clock trees and repair
clock-top: $(TOP)/4_cts.odb

$(TOP)/4_cts.sha256: $(TOP)/3_place.odb $(TOP_FLOW) flow/dvu/clock.tcl constraints/dvu/func.sdc FORCE
	$(call stamp_with,$(TOP_LANE_VIEWS))

$(TOP)/4_cts.odb: $(TOP)/4_cts.sha256 | kit
	$(call run,4_cts,$(OPENROAD) flow/dvu/clock.tcl)
	@cat $(TOP)/reports/4_cts_clock.txt
	@head -3 $(TOP)/reports/4_cts_timing.txt

# routing
# Global routing is judged on its own (overflow and setup) before the detailed route starts.
global-route-top: $(TOP)/5_1_global_route.odb

$(TOP)/5_1_global_route.sha256: $(TOP)/4_cts.odb $(TOP_FLOW) flow/dvu/global_route.tcl \
		constraints/dvu/func.sdc FORCE
	$(call stamp_with,$(TOP_LANE_VIEWS))

$(TOP)/5_1_global_route.odb: $(TOP)/5_1_global_route.sha256 | kit
	$(call run,5_1_global_route,$(OPENROAD) flow/dvu/global_route.tcl)
	@head -3 $(TOP)/reports/5_1_global_route_timing.txt

route-top: $(TOP)/5_route.odb $(TOP)/reports/5_route_rules.txt

$(TOP)/5_route.sha256: $(TOP)/5_1_global_route.odb $(TOP_FLOW) flow/dvu/route.tcl $(TRUNK_GAPS_IN) FORCE
	$(call stamp_with,$(TOP_LANE_VIEWS))

$(TOP)/5_route.odb: $(TOP)/5_route.sha256 | kit
	$(call run,5_route,TRUNK_GAPS=$(TRUNK_GAPS) $(OPENROAD) flow/dvu/route.tcl)
	@tail -1 $(TOP)/reports/5_route_drc_count.txt

$(TOP)/reports/5_route_rules.txt: $(TOP)/5_route.odb scripts/rules.py
	$(PYTHON) scripts/rules.py check --level dvu --rules $(RULES)/rules.json --block-lef $(LANE_VIEW_DIR)/dvu_lane.lef \
		--report $@.part $(TOP)/5_route.def || { rm $@.part; exit 1; }
	@mv $@.part $@

# ECO on the routed database (flow/eco.tcl)
eco-top: $(TOP)/5_3_eco.odb

$(TOP)/5_3_eco.sha256: $(TOP)/5_route.odb $(TOP_FLOW) flow/eco.tcl flow/eco_extract.tcl flow/lib/eco_retry.sh flow/lib/trunk_rects.py \
		constraints/dvu/func.sdc flow/dvu/flow.sdc $(TRUNK_GAPS_IN) FORCE
	$(call stamp_with,$(TOP_LANE_VIEWS))

$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.sha256 | kit
	$(call run,5_3_eco_extract,LEVEL=dvu $(OPENROAD) flow/eco_extract.tcl)
	$(call run,5_3_eco,LEVEL=dvu ECO_REROUTE_TRUNKS=1 TRUNK_GAPS=$(TRUNK_GAPS) bash flow/lib/eco_retry.sh $(TOP)/eco 5_3_eco $(OPENROAD) flow/eco.tcl)
	@cat $(TOP)/reports/5_3_eco.txt

# The first pass also routes the wide-rule trunk nets again, beside its own nets, so that the router
# keeps the LEF's spacing from them (ECO_REROUTE_TRUNKS=1); the second pass times those trunk wires
# as extracted and routes only its own nets (top-17: no marker in sign-off's routing check, hold
# +5.6 ps at FF; top-16, with the reroute in both passes: -8.8 ps).
# A second ECO pass on the first one's extracted routes, by swaps and then hold buffers alone: the
# first pass places and routes its cells on estimates, and its clock copy adds wire to a net that
# other leaves hang from. On top-14, a swaps-only second pass left -3.0 ps of hold at FF on four
# ring stop endpoints under such a leaf (sign-off: -2.5 ps), with no slower flavour left.
eco2-top: $(TOP)/5_4_eco.odb

$(TOP)/5_4_eco.sha256: $(TOP)/5_3_eco.odb $(TOP_FLOW) flow/eco.tcl flow/eco_extract.tcl flow/lib/eco_retry.sh flow/lib/trunk_rects.py \
		constraints/dvu/func.sdc flow/dvu/flow.sdc $(TRUNK_GAPS_IN) FORCE
	$(call stamp_with,$(TOP_LANE_VIEWS))

$(TOP)/5_4_eco.odb: $(TOP)/5_4_eco.sha256 | kit
	$(call run,5_4_eco_extract,LEVEL=dvu ECO_IN=5_3_eco $(OPENROAD) flow/eco_extract.tcl)
	$(call run,5_4_eco,LEVEL=dvu ECO_IN=5_3_eco ECO_OUT=5_4_eco ECO_STEPS=hold ECO_REROUTE_TRUNKS=0 TRUNK_GAPS=$(TRUNK_GAPS) bash flow/lib/eco_retry.sh $(TOP)/eco 5_4_eco $(OPENROAD) flow/eco.tcl)
	@cat $(TOP)/reports/5_4_eco.txt

# A third pass by swaps alone, on the second one's extracted routes. The hold buffers' repair keeps
# setup on register endpoints but not on clock gate enables: on top-22 a hold buffer in front of
# m_axis_tready left -21.9 ps of setup at u_output_fifo.u_output_gate's enable, and nine swaps to a
# faster flavour took it to +4.2 ps with hold at +3.4 ps.
eco3-top: $(TOP)/5_5_eco.odb

$(TOP)/5_5_eco.sha256: $(TOP)/5_4_eco.odb $(TOP_FLOW) flow/eco.tcl flow/eco_extract.tcl flow/lib/eco_retry.sh flow/lib/trunk_rects.py \
		constraints/dvu/func.sdc flow/dvu/flow.sdc FORCE
	$(call stamp_with,$(TOP_LANE_VIEWS))

$(TOP)/5_5_eco.odb: $(TOP)/5_5_eco.sha256 | kit
	$(call run,5_5_eco_extract,LEVEL=dvu ECO_IN=5_4_eco $(OPENROAD) flow/eco_extract.tcl)
	$(call run,5_5_eco,LEVEL=dvu ECO_IN=5_4_eco ECO_OUT=5_5_eco ECO_STEPS=swaps ECO_REROUTE_TRUNKS=0 bash flow/lib/eco_retry.sh $(TOP)/eco 5_5_eco $(OPENROAD) flow/eco.tcl)
	@cat $(TOP)/reports/5_5_eco.txt

# A fourth pass, hold buffers again at the first pass's 10 ps, and a fifth by swaps alone, on the
# extracted routes of the pass before each. On top-24 the second pass's hold buffers, placed to
# 4 ps on estimates, left -3.8 ps of hold at FF on six merge buffer entries once extracted, which
# the third pass found no cell to swap for.
eco4-top: $(TOP)/5_6_eco.odb

$(TOP)/5_6_eco.sha256: $(TOP)/5_5_eco.odb $(TOP_FLOW) flow/eco.tcl flow/eco_extract.tcl flow/lib/eco_retry.sh flow/lib/trunk_rects.py \
		constraints/dvu/func.sdc flow/dvu/flow.sdc $(TRUNK_GAPS_IN) FORCE
	$(call stamp_with,$(TOP_LANE_VIEWS))

$(TOP)/5_6_eco.odb: $(TOP)/5_6_eco.sha256 | kit
	$(call run,5_6_eco_extract,LEVEL=dvu ECO_IN=5_5_eco $(OPENROAD) flow/eco_extract.tcl)
	$(call run,5_6_eco,LEVEL=dvu ECO_IN=5_5_eco ECO_OUT=5_6_eco ECO_STEPS=hold ECO_PASS_HOLD_MARGIN_PS=10 ECO_REROUTE_TRUNKS=0 TRUNK_GAPS=$(TRUNK_GAPS) bash flow/lib/eco_retry.sh $(TOP)/eco 5_6_eco $(OPENROAD) flow/eco.tcl)
	@cat $(TOP)/reports/5_6_eco.txt

eco5-top: $(TOP)/5_7_eco.odb

$(TOP)/5_7_eco.sha256: $(TOP)/5_6_eco.odb $(TOP_FLOW) flow/eco.tcl flow/eco_extract.tcl flow/lib/eco_retry.sh flow/lib/trunk_rects.py \
		constraints/dvu/func.sdc flow/dvu/flow.sdc FORCE
	$(call stamp_with,$(TOP_LANE_VIEWS))

$(TOP)/5_7_eco.odb: $(TOP)/5_7_eco.sha256 | kit
	$(call run,5_7_eco_extract,LEVEL=dvu ECO_IN=5_6_eco $(OPENROAD) flow/eco_extract.tcl)
	$(call run,5_7_eco,LEVEL=dvu ECO_IN=5_6_eco ECO_OUT=5_7_eco ECO_STEPS=swaps ECO_REROUTE_TRUNKS=0 bash flow/lib/eco_retry.sh $(TOP)/eco 5_7_eco $(OPENROAD) flow/eco.tcl)
	@cat $(TOP)/reports/5_7_eco.txt

# How far the clock moved from the tree stage's and the global route's estimates to the routes
.PHONY: clock-drift-top
clock-drift-top: $(TOP)/reports/5_route_clock_drift.txt

$(TOP)/reports/5_route_clock_drift.txt: $(TOP)/5_3_eco.odb scripts/clock_arrivals.tcl scripts/clock_drift.py
	@mkdir -p $(TOP)/drift
	for stage in 4_cts 5_1_global_route 5_route; do \
		STAGE=$$stage OUT=$(TOP)/drift/$$stage.csv $(OPENROAD) scripts/clock_arrivals.tcl > $(TOP)/drift/$$stage.log 2>&1 || \
			{ tail -20 $(TOP)/drift/$$stage.log; exit 1; }; \
	done
	{ echo "tree stage to routes"; $(PYTHON) scripts/clock_drift.py $(TOP)/drift/4_cts.csv $(TOP)/drift/5_route.csv; \
		echo; echo "global route to routes"; $(PYTHON) scripts/clock_drift.py $(TOP)/drift/5_1_global_route.csv \
		$(TOP)/drift/5_route.csv; } > $@.part
	@mv $@.part $@
	@cat $@

# final database, netlist, parasitics and GDS
final-top: $(TOP)/6_final.odb gds-top rules-top $(TOP)/reports/6_final_gds.png

$(TOP)/6_final.sha256: $(TOP)/5_7_eco.odb $(TOP_FLOW) flow/dvu/finish.tcl scripts/bump_points.tcl \
		constraints/dvu/func.sdc FORCE
	$(call stamp_with,$(TOP_LANE_VIEWS))

$(TOP)/6_final.odb: $(TOP)/6_final.sha256 | kit
	$(call run,6_final,$(OPENROAD) flow/dvu/finish.tcl)
	@head -3 $(TOP)/reports/6_final_timing.txt

rules-top: $(TOP)/reports/6_final_rules.txt

$(TOP)/reports/6_final_rules.txt: $(TOP)/6_final.odb scripts/rules.py
	$(PYTHON) scripts/rules.py check --level dvu --rules $(RULES)/rules.json --block-lef $(LANE_VIEW_DIR)/dvu_lane.lef \
		--report $@.part $(TOP)/6_final.def || { rm $@.part; exit 1; }
	@mv $@.part $@

# The lanes' GDS comes from the lane's own flow, which must have run first.
gds-top: $(TOP)/6_final.gds

$(TOP)/6_final_gds.sha256: $(TOP)/6_final.odb flow/lib/stream.sh FORCE
	$(call stamp_with,$(LANE_VIEW_DIR)/dvu_lane.lef $(LANE)/6_final.gds)

$(TOP)/6_final.gds: $(TOP)/6_final_gds.sha256
	$(call run,6_gds,bash flow/lib/stream.sh dvu $(TOP) $(LANE_VIEW_DIR)/dvu_lane.lef -- $(LANE)/6_final.gds)

# the block with the lanes' layout drawn in, from the merged GDS
$(TOP)/reports/6_final_gds.png: $(TOP)/6_final.gds flow/lib/gds_picture.py
	$(KLAYOUT_PYTHON) flow/lib/gds_picture.py $< $@ 1600
