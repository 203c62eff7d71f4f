# Flat timing, clock insertion and Vt mix across both levels, included by the Makefile

.PHONY: flat-inputs flat-timing clock-report vt-mix test-timing-scripts

TIMING := build/timing
FLAT_INPUTS := $(TIMING)/inputs
STA ?= sta -no_init -no_splash
TIMING_THREADS ?= 3

# Netlists and parasitics from the last whole sign-off run of each level, or with
# FLAT_SOURCE=flow the flow's own. IDEAL_CLOCKS=1 times a design before its clock tree.
FLAT_SOURCE ?= signoff
ifeq ($(FLAT_SOURCE),signoff)
flat_netlist = build/signoff/$(1)/layout/final.v
flat_spef = build/signoff/$(1)/parasitics/$(2).spef
else
flat_netlist = build/$(1)/6_final.v
flat_spef = build/$(1)/6_final_$(2).spef
endif
IDEAL_CLOCKS ?= 0

# $(call flat_session,checks): one sta session, with LEVEL, MODE and CORNER set by the caller
flat_session = INPUTS=$(FLAT_INPUTS) IDEAL_CLOCKS=$(IDEAL_CLOCKS) CHECKS=$(1) \
	$(STA) -threads $(TIMING_THREADS) -exit scripts/flat_timing.tcl

flat-inputs:
	@for level in dvu_lane dvu; do \
		$(PYTHON) scripts/flat_inputs.py $$level $(call flat_netlist,$$level) \
			$(foreach corner,SS TT FF,--spef $(corner)=$(call flat_spef,$$level,$(corner))) \
			--out $(FLAT_INPUTS) || exit 1; \
	done

# The clock gates' arcs lose their conditions in these copies (see scripts/flat_timing.tcl).
$(TIMING)/lib/unpacked: $(KIT)/lib/unpacked
	@mkdir -p $(@D)
	for view in $(KIT)/lib/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib; do \
		perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $$view \
			> $(@D)/$$(basename $$view); \
	done
	touch $@

# setup at SS, hold at SS and FF, in both modes
flat-timing: flat-inputs $(TIMING)/lib/unpacked
	@failed=0; \
	for session in func:SS func:FF shift:SS shift:FF; do \
		mode=$${session%:*}; \
		corner=$${session#*:}; \
		report=$(TIMING)/flat_$${mode}_$$corner.txt; \
		echo "flat timing: $$mode $$corner, $$report"; \
		LEVEL=dvu MODE=$$mode CORNER=$$corner $(call flat_session,timing) > $$report 2>&1 || failed=1; \
		grep -E "^(cannot read|Error|FLAT_TIMING)" $$report || { echo "FLAT_TIMING FAIL: no verdict"; failed=1; }; \
	done; \
	exit $$failed

# insertion and spread from the top's clk pin at every corner, then the lane alone for the record
clock-report: flat-inputs $(TIMING)/lib/unpacked
	@failed=0; \
	for session in dvu:SS dvu:TT dvu:FF dvu_lane:SS dvu_lane:TT dvu_lane:FF; do \
		level=$${session%:*}; \
		corner=$${session#*:}; \
		report=$(TIMING)/clocks_$${level}_$$corner.txt; \
		echo "clock report: $$level $$corner, $$report"; \
		LEVEL=$$level MODE=func CORNER=$$corner $(call flat_session,clocks) > $$report 2>&1 || failed=1; \
		grep -E "^(cannot read|Error|FLAT_TIMING|CLOCK_TREE|all )" $$report || true; \
	done; \
	exit $$failed

# SLVT share of each level's own cells
VT_MIX_STAGE ?= 6_final
vt-mix:
	@mkdir -p $(TIMING)
	@failed=0; \
	for level in dvu_lane dvu; do \
		$(OPENROAD_PYTHON) scripts/vt_mix.py build/$$level/$(VT_MIX_STAGE).odb 2>/dev/null \
			> $(TIMING)/vt_mix_$$level.txt || failed=1; \
		grep -E "^(cannot read|VT_MIX)" $(TIMING)/vt_mix_$$level.txt || failed=1; \
	done; \
	exit $$failed

# Each script must fail on a missing input, and vt_mix.py on a limit it can't meet.
TIMING_TEST := $(TIMING)/test
test-timing-scripts: $(TIMING)/lib/unpacked
	@mkdir -p $(TIMING_TEST)/inputs
	! $(PYTHON) scripts/flat_inputs.py dvu_lane $(TIMING_TEST)/missing.v --out $(TIMING_TEST)/inputs \
		> $(TIMING_TEST)/inputs_missing.txt 2>&1
	grep -x "cannot read $(TIMING_TEST)/missing.v" $(TIMING_TEST)/inputs_missing.txt
	! LEVEL=dvu MODE=func CORNER=SS INPUTS=$(TIMING_TEST)/inputs CHECKS=timing \
		$(STA) -exit scripts/flat_timing.tcl > $(TIMING_TEST)/flat_missing.txt 2>&1
	grep -x "cannot read $(TIMING_TEST)/inputs/dvu_lane_SS.spef" $(TIMING_TEST)/flat_missing.txt
	! LEVEL=dvu MODE=func CORNER=FF INPUTS=$(TIMING_TEST)/inputs CHECKS=clocks \
		$(STA) -exit scripts/flat_timing.tcl > $(TIMING_TEST)/clocks_missing.txt 2>&1
	grep -x "cannot read $(TIMING_TEST)/inputs/dvu_FF.spef" $(TIMING_TEST)/clocks_missing.txt
	! $(OPENROAD_PYTHON) scripts/vt_mix.py $(TIMING_TEST)/missing.odb > $(TIMING_TEST)/vt_missing.txt 2>&1
	grep -x "VT_MIX FAIL: no database" $(TIMING_TEST)/vt_missing.txt
	! $(OPENROAD_PYTHON) scripts/vt_mix.py build/dvu_lane/3_place.odb --limit 1 \
		> $(TIMING_TEST)/vt_limit.txt 2>&1
	grep "^VT_MIX FAIL: SLVT" $(TIMING_TEST)/vt_limit.txt
