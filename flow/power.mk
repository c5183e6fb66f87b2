# Static drop of every level

# The check reads the routed databases and the command's power tables under
# build/ and depends on no flow target, so that running it never starts a
# rebuild.
.PHONY: ir-drop $(addprefix ir-drop-,$(LEVELS) saa_bank_eco saa_eco)
ir-drop: $(addprefix ir-drop-,$(LEVELS))

$(addprefix ir-drop-,$(LEVELS) saa_bank_eco saa_eco): ir-drop-%:
	@mkdir -p $(BUILD)/checks/ir_drop
	set -o pipefail; LEVEL=$* BUILD=$(BUILD) \
	  openroad -no_init -exit -threads $(THREADS) scripts/ir_drop.tcl 2>&1 | tee $(BUILD)/checks/ir_drop/$*.log
