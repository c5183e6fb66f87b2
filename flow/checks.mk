# Floorplan and scan check, scan flush, flat timing, SLVT share, the four-state check and the static drop

CHECKS := $(BUILD)/checks
FLAT_TOP ?= saa
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
# FLAT_REVISION=eco times the ECO revision (the ECO top and bank, the shared front)
FLAT_REVISION ?= base
flat_name = $(FLAT_TOP)$(if $(filter base,$(FLAT_REVISION)),,_$(FLAT_REVISION))

# The ECO revision's build folders: the ECO top and bank
ECO_CHECK_LEVELS := saa_bank_eco saa_eco
CHECK_LEVELS := $(LEVELS) $(ECO_CHECK_LEVELS)

.PHONY: checks checks-eco flat-timing flat-timing-eco xcheck sync-check reset-check reg-reset-check
.PHONY: $(addprefix scan-flush-,$(CHECK_LEVELS)) $(addprefix vt-share-,$(CHECK_LEVELS)) $(addprefix floorplan-check-,$(LEVELS))
checks: $(addprefix floorplan-check-,$(LEVELS)) $(addprefix scan-flush-,$(LEVELS)) $(addprefix vt-share-,$(LEVELS)) \
	flat-timing xcheck sync-check reset-check reg-reset-check ir-drop ir-drop-flat clock-pin-slew \
	$(addprefix layout-rules-,$(LEVELS)) checks-eco

# The same checks on the ECO revision (the four-state check reads the base RTL only)
checks-eco: $(addprefix scan-flush-,$(ECO_CHECK_LEVELS)) $(addprefix vt-share-,$(ECO_CHECK_LEVELS)) \
	flat-timing-eco $(addprefix ir-drop-,$(ECO_CHECK_LEVELS)) clock-pin-slew-saa_eco \
	$(addprefix layout-rules-,$(ECO_CHECK_LEVELS))

flat-timing-eco:
	$(MAKE) flat-timing FLAT_REVISION=eco

# The checks read what the flow has left under build/ and depend on no flow
# target, so that running one never starts a rebuild.
$(addprefix scan-flush-,$(CHECK_LEVELS)): scan-flush-%:
	BUILD=$(BUILD) scripts/scan_flush.sh $*

# The floorplan and scan check of each level of revision A, on its floorplan
# and placed databases (the ECO levels start from the routed base)
$(addprefix floorplan-check-,$(LEVELS)): floorplan-check-%:
	LEVEL=$* BUILD_DIR=$(BUILD)/$* openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

$(addprefix vt-share-,$(CHECK_LEVELS)): vt-share-%:
	LEVEL=$* BUILD=$(BUILD) openroad -no_init -exit -threads 1 scripts/vt_share.tcl

# One sta session for each mode and corner, then one summary line from each.
# CHECKS may name another folder for the logs and reports.
flat-timing:
	@mkdir -p $(CHECKS)/flat_timing
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(CHECKS)/flat_timing/$(flat_name)_$${mode}_$$corner.log; \
	    FLAT_TOP=$(FLAT_TOP) FLAT_REVISION=$(FLAT_REVISION) FLAT_MODE=$$mode FLAT_CORNER=$$corner BUILD=$(BUILD) FLAT_OUT=$(CHECKS)/flat_timing \
	      SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL) \
	      sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep '^flat_timing' $$log || true; \
	  done; \
	done; \
	echo "flat-timing: summary of $(flat_name)"; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    summary=$(CHECKS)/flat_timing/$(flat_name)_$${mode}_$$corner.summary; \
	    if grep -Eqs '^flat_timing [a-z_]+ [a-z]+ [a-z]+ setup_wns_ps -?[0-9.]+ setup_tns_ps -?[0-9.]+ hold_wns_ps -?[0-9.]+ hold_tns_ps -?[0-9.]+ arrival_spread_ps [0-9.]+ unannotated [0-9]+$$' $$summary; then \
	      cat $$summary; \
	    else \
	      echo "flat-timing: $$mode at $$corner left no summary that can be read"; status=1; \
	    fi; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: PASS"

# Four-state simulation of the top's RTL: no control output unknown after reset
xcheck:
	XCHECK_WORK=$(CHECKS)/xcheck scripts/xcheck.sh

# Slew at each partition's clock pin in the routed top against the figures
# that the views gave the partitions, one OpenROAD session for each corner.
# The ECO top reads the bank's ECO views. CLOCK_PIN_SLEWS may name another
# settings file.
CLOCK_PIN_SLEWS ?= flow/common/clock_pin_slews.tcl
CLOCK_PIN_TOPS := saa saa_eco
clock_pin_bank = $(BUILD)/$(if $(filter saa_eco,$(1)),saa_bank_eco,saa_bank)

.PHONY: clock-pin-slew $(addprefix clock-pin-slew-,$(CLOCK_PIN_TOPS))
clock-pin-slew: clock-pin-slew-saa

$(addprefix clock-pin-slew-,$(CLOCK_PIN_TOPS)): clock-pin-slew-%:
	@mkdir -p $(CHECKS)/clock_pin_slew
	@status=0; \
	for corner in $(CORNERS); do \
	  log=$(CHECKS)/clock_pin_slew/$*_$$corner.log; \
	  LEVEL=saa BUILD_DIR=$(BUILD)/$* SDC=$(call sdc,saa) SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL) PARTITION_VIEWS=views \
	    PARTITION_BUILD_saa_front=$(BUILD)/saa_front PARTITION_BUILD_saa_bank=$(call clock_pin_bank,$*) \
	    CLOCK_PIN_SLEWS=$(CLOCK_PIN_SLEWS) CLOCK_PIN_CORNER=$$corner CLOCK_PIN_OUT=$(CHECKS)/clock_pin_slew \
	    openroad -no_init -exit -threads $(THREADS) scripts/clock_pin_slew.tcl > $$log 2>&1 || status=1; \
	  grep -a '^clock_pin_slew' $$log || echo "clock-pin-slew: the $$corner session printed nothing, see $$log"; \
	done; \
	echo "clock-pin-slew: $* against $(CLOCK_PIN_SLEWS)"; \
	printf '%-10s %-10s %-8s %8s %12s %14s  %s\n' instance partition corner used_ps measured_ps difference_ps verdict; \
	for corner in $(CORNERS); do \
	  report=$(CHECKS)/clock_pin_slew/$*_$$corner.rpt; \
	  if [ -s $$report ]; then cat $$report; else echo "clock-pin-slew: the $$corner corner left no report"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock-pin-slew: FAIL"; exit 1; fi; \
	echo "clock-pin-slew: PASS"

# The two synchronizer modules alone, edge by edge. The ports show their
# edges only where the interface leaves the order free, and the mutant runs
# flatten them away.
sync-check:
	SYNC_WORK=$(CHECKS)/sync_check scripts/sync_check.sh

# Registers that the core reset does not set must not read it, since it
# asserts between edges; both revisions, flattened to gates
reset-check: eco-rtl
	RESET_CHECK_WORK=$(CHECKS)/reset_check scripts/reset_check.sh
	RESET_CHECK_WORK=$(CHECKS)/reset_check scripts/reset_check.sh . designs/saa_eco.json

# Register accesses that meet a core reset, each register of the core-side
# register unit free to see the reset or not at the edge after it asserts
reg-reset-check:
	REG_RESET_WORK=$(CHECKS)/reg_reset_check scripts/reg_reset_check.sh

# Whole-die layout rule measures of each level's final GDS: no bend on M4 to
# M7, and the gaps at short edges of M2, M3, M8 and M9 by the design rule
# manual's classes of edge length (scripts/layout_rules.py says which rules).
# A GDS that is missing, or a run that leaves no verdict, fails.
layout_top = $(patsubst %_eco,%,$(1))

.PHONY: layout-rules $(addprefix layout-rules-,$(CHECK_LEVELS)) test-layout-rules
layout-rules: $(addprefix layout-rules-,$(CHECK_LEVELS))

$(addprefix layout-rules-,$(CHECK_LEVELS)): layout-rules-%:
	@mkdir -p $(CHECKS)/layout_rules
	@test -s $(BUILD)/$*/6_final.gds || { echo "layout-rules: $* has no final GDS"; exit 1; }
	@rm -f $(CHECKS)/layout_rules/$*.rpt
	klayout -b -r scripts/layout_rules.py -rd gds=$(BUILD)/$*/6_final.gds -rd top=$(call layout_top,$*) \
	  -rd report=$(CHECKS)/layout_rules/$*.rpt > $(CHECKS)/layout_rules/$*.log 2>&1 || true
	@grep -v '^  ' $(CHECKS)/layout_rules/$*.rpt 2>/dev/null | grep -v ' 0$$' || true
	@tail -1 $(CHECKS)/layout_rules/$*.rpt 2>/dev/null | grep -qx 'layout_rules: PASS' || \
	  { echo "layout-rules: $* FAIL (report $(CHECKS)/layout_rules/$*.rpt, log $(CHECKS)/layout_rules/$*.log)"; exit 1; }
	@echo "layout-rules: $* PASS"

# The measures on test layouts: the clean one must pass, and the one with a
# fault of each kind must give exactly the counts that its generator lists
test-layout-rules:
	@rm -rf $(CHECKS)/layout_rules_test; mkdir -p $(CHECKS)/layout_rules_test
	klayout -b -r tests/layout_rules/cases.py -rd out=$(CHECKS)/layout_rules_test > $(CHECKS)/layout_rules_test/cases.log 2>&1
	@status=0; \
	for kind in clean bad; do \
	  klayout -b -r scripts/layout_rules.py -rd gds=$(CHECKS)/layout_rules_test/$$kind.gds -rd top=CASES \
	    -rd report=$(CHECKS)/layout_rules_test/$$kind.rpt > $(CHECKS)/layout_rules_test/$$kind.log 2>&1 || true; \
	done; \
	if ! tail -1 $(CHECKS)/layout_rules_test/clean.rpt 2>/dev/null | grep -qx 'layout_rules: PASS'; then \
	  echo "test-layout-rules: the clean layout did not pass"; status=1; fi; \
	if ! tail -1 $(CHECKS)/layout_rules_test/bad.rpt 2>/dev/null | grep -qx 'layout_rules: FAIL'; then \
	  echo "test-layout-rules: the layout with faults did not fail"; status=1; fi; \
	grep '^layout_rules CASES [^ ]* [1-9]' $(CHECKS)/layout_rules_test/bad.rpt 2>/dev/null | grep -v ' faults ' \
	  | awk '{print $$3, $$4}' | sort > $(CHECKS)/layout_rules_test/bad.found; \
	if ! sort $(CHECKS)/layout_rules_test/bad.expected | cmp -s - $(CHECKS)/layout_rules_test/bad.found; then \
	  echo "test-layout-rules: counts on the layout with faults differ from those expected:"; \
	  diff <(sort $(CHECKS)/layout_rules_test/bad.expected) $(CHECKS)/layout_rules_test/bad.found; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "test-layout-rules: FAIL"; exit 1; fi; \
	echo "test-layout-rules: PASS, the layout with faults gave"; cat $(CHECKS)/layout_rules_test/bad.found
