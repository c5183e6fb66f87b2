# ECO revision sources

# The ECO design descriptions read the copies from this folder.
ECO_DIR := build/eco
ECO_RTL_PATCHES := eco/bank_read_clear.patch eco/egress_credit_hold.patch eco/revision_id.patch
ECO_BENCH_PATCH := $(wildcard eco/bench.patch)
ECO_SOURCES = $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*))

.PHONY: eco-rtl FORCE
eco-rtl: $(ECO_DIR)/applied

FORCE:

# checksum the patches and the base sources
$(ECO_DIR)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCH) $(ECO_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-rtl: patches or base sources changed"; fi

# Copy rtl/ and tb/ and patch the copies. A hunk that needs fuzz or an
# offset fails as well, because each patch must match the frozen base line
# for line before the physical ECO can follow it.
$(ECO_DIR)/applied: $(ECO_DIR)/sources.sha256
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	@cp -r rtl tb $(ECO_DIR)/
	@for file in $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCH); do \
	  echo "eco-rtl: applying $$file"; \
	  log=$(ECO_DIR)/$$(basename $$file .patch).log; \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_DIR) < $$file > $$log 2>&1; then \
	    cat $$log; echo "eco-rtl: $$file does not apply"; exit 1; \
	  fi; \
	  if grep -Eq 'offset|fuzz' $$log; then \
	    cat $$log; echo "eco-rtl: $$file applies only at moved lines"; exit 1; \
	  fi; \
	done
	@echo "eco-rtl: patched copies in $(ECO_DIR)/rtl and $(ECO_DIR)/tb$(if $(ECO_BENCH_PATCH),, (no bench patch yet))"
	@touch $@
