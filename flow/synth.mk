# Synthesis, per level

SYNTH_SCRIPTS := flow/common/synth.tcl flow/common/saa_clock_gate_map.v
SYNTH_RTL = $(wildcard rtl/*.sv rtl/*/*.sv)

# Design descriptions and black boxes
synth_design_saa := design.json
synth_design_saa_front := designs/saa_front.json
synth_design_saa_bank := designs/saa_bank.json
synth_blackboxes_saa := saa_front saa_bank

# ABC maps for delay at the core_clk period, without the platform's adder map, and picks SLVT only where a path needs it
SYNTH_PERIOD_PS ?= 909
SYNTH_VT ?= LVT RVT SLVT

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth/netlist.v

# Synthesis reruns when the checksum of its inputs and settings changes, as
# the later stages do. The stamp is kept, since make deletes what a pattern
# rule made in passing. A short relative TMPDIR keeps ABC from hanging on a
# long temporary path.
.PRECIOUS: $(BUILD)/%/stamps/synth
$(BUILD)/%/stamps/synth: FORCE
	$(call content_stamp,$@,$(SYNTH_SCRIPTS) $(SYNTH_RTL) design.json designs/saa_front.json designs/saa_bank.json,$* $(SYNTH_PERIOD_PS) $(SYNTH_VT))

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/stamps/synth
	@echo "synth: $* started"
	rm -rf $(@D)
	mkdir -p $(@D) $(BUILD)/tmp
	SAA_DESIGN=$(synth_design_$*) SAA_OUT=$(@D) SAA_BLACKBOXES="$(synth_blackboxes_$*)" \
	SAA_PERIOD_PS=$(SYNTH_PERIOD_PS) SAA_VT="$(SYNTH_VT)" TMPDIR=$(BUILD)/tmp \
	yosys -q -c flow/common/synth.tcl -l $(@D)/yosys.log
	@sed -n '1,/^$$/p' $(@D)/stat.txt
