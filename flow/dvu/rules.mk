# Floorplan and scan checks of the placed levels, and tests of the flow's scripts, included by the Makefile

.PHONY: check-floorplan check-floorplan-top test-check-floorplan

CHECK_FLOORPLAN := openroad -no_splash -python -exit scripts/check_floorplan.py
CHECK_FLOORPLAN_INPUTS := scripts/check_floorplan.py scripts/utilization.py $(RULES)/rules.tcl

check-floorplan: $(LANE)/reports/3_place_floorplan.txt

$(LANE)/reports/3_place_floorplan.txt: $(LANE)/3_place.odb $(CHECK_FLOORPLAN_INPUTS) $(LANE_SETUP) \
		signoff/dvu_lane.limits.toml
	$(CHECK_FLOORPLAN) dvu_lane $< > $@.part 2>&1 || { cat $@.part; rm $@.part; exit 1; }
	@mv $@.part $@
	@grep -E "^(PASS|FAIL|CHECK_)" $@

check-floorplan-top: $(TOP)/reports/3_place_floorplan.txt

$(TOP)/reports/3_place_floorplan.txt: $(TOP)/3_place.odb $(CHECK_FLOORPLAN_INPUTS) $(TOP_SETUP) \
		signoff/dvu.limits.toml
	$(CHECK_FLOORPLAN) dvu $< > $@.part 2>&1 || { cat $@.part; rm $@.part; exit 1; }
	@mv $@.part $@
	@grep -E "^(PASS|FAIL|CHECK_)" $@

# The faulty lane must fail on exactly the breaches it was written with.
test-check-floorplan: $(RULES)/rules.tcl
	@mkdir -p $(TOP)/logs
	! $(CHECK_FLOORPLAN) dvu_lane tests/cases/check_floorplan/bad_lane.def > $(TOP)/logs/test_check_floorplan.log 2>&1
	grep -x "CHECK_FLOORPLAN FAIL: utilization, macros, keep-outs, pins, layers, chains" \
		$(TOP)/logs/test_check_floorplan.log

# The top's supply landing on a lane's reserved M6 track must fail, and the same landing one track
# pair further must pass.
.PHONY: test-rules-top
test-rules-top: $(RULES)/rules.tcl
	$(PYTHON) scripts/rules.py check --level dvu --rules $(RULES)/rules.json \
		--block-lef tests/cases/rules/lane_block.lef tests/cases/rules/top_lane_clean.def
	! $(PYTHON) scripts/rules.py check --level dvu --rules $(RULES)/rules.json \
		--block-lef tests/cases/rules/lane_block.lef tests/cases/rules/top_lane_violations.def

# The functional SDC drops setup from the core scan inputs; the proof reads every scan flop of the
# kit, and must fail on a flop whose scan input leaks through with scan_en low.
.PHONY: scan-false-path test-scan-false-path
scan-false-path:
	$(PYTHON) scripts/scan_false_path.py constraints/dvu/func.sdc $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*.lib*

test-scan-false-path: scan-false-path
	! $(PYTHON) scripts/scan_false_path.py constraints/dvu/func.sdc tests/cases/scan_false_path/leaky_scan_flop.lib

# The ECO's rectangles beside the standing trunk wires (flow/lib/trunk_rects.py): taken off again
# from the router's form of the same wires, the net counts as kept; a segment that the router moved
# counts as routed again; a net of the rule missing from the routed DEF fails.
.PHONY: test-trunk-rects
TRUNK_RECTS_TEST := $(TOP)/logs/test_trunk_rects
test-trunk-rects:
	@mkdir -p $(TRUNK_RECTS_TEST)
	$(PYTHON) flow/lib/trunk_rects.py add tests/cases/trunk_rects/block.def \
		$(TRUNK_RECTS_TEST)/added.def $(TRUNK_RECTS_TEST)/rects.txt M6:96 > $(TRUNK_RECTS_TEST)/add.log
	grep -x "trunk_rects: 1 nets on a non-default rule, 2 rectangles added" $(TRUNK_RECTS_TEST)/add.log
	test "$$(grep -c ' RECT ' $(TRUNK_RECTS_TEST)/added.def)" = 2
	$(PYTHON) flow/lib/trunk_rects.py strip tests/cases/trunk_rects/routed_same.def $(TRUNK_RECTS_TEST)/rects.txt \
		tests/cases/trunk_rects/block.def $(TRUNK_RECTS_TEST)/same.def > $(TRUNK_RECTS_TEST)/same.log
	grep -q "1 nets on a non-default rule have the wires that they had before the route, 0 were" \
		$(TRUNK_RECTS_TEST)/same.log
	! grep -q ' RECT ' $(TRUNK_RECTS_TEST)/same.def
	$(PYTHON) flow/lib/trunk_rects.py strip tests/cases/trunk_rects/routed_moved.def $(TRUNK_RECTS_TEST)/rects.txt \
		tests/cases/trunk_rects/block.def $(TRUNK_RECTS_TEST)/moved.def > $(TRUNK_RECTS_TEST)/moved.log
	grep -q "0 nets on a non-default rule have the wires that they had before the route, 1 were" \
		$(TRUNK_RECTS_TEST)/moved.log
	! $(PYTHON) flow/lib/trunk_rects.py strip tests/cases/trunk_rects/routed_lost.def $(TRUNK_RECTS_TEST)/rects.txt \
		tests/cases/trunk_rects/block.def $(TRUNK_RECTS_TEST)/lost.def
