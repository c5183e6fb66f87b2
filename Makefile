# Bunyonyi-SAA build

SHELL := /bin/bash
LEVELS := saa_front saa_bank saa
THREADS ?= 4
BUILD := build

.PHONY: all
all: place

include flow/synth.mk
include flow/pnr.mk
include flow/checks.mk
include flow/power.mk

# Continuous integration: function checks of every level, the front through
# placement with its floorplan check, and the early constraint check of every
# level
CI_OUT := $(BUILD)/ci
CI_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: test test-function test-flow test-early
test: test-function test-flow test-early

test-function:
	@status=0; \
	for level in $(LEVELS); do \
	  echo "test: signoff --only $(CI_FUNCTION) on $$level"; \
	  signoff run signoff/$$level.toml --only $(CI_FUNCTION) --out $(CI_OUT)/$$level || status=1; \
	done; \
	exit $$status

test-flow: place-saa_front
	$(MAKE) check-floorplan-saa_front

test-early: place-saa_front synth-saa_bank synth-saa
	@status=0; \
	echo "test: early check of saa_front on its placed database"; \
	signoff run signoff/saa_front.toml --early $(BUILD)/saa_front/3_place.odb --out $(CI_OUT)/early_saa_front || status=1; \
	for level in saa_bank saa; do \
	  echo "test: early check of $$level on its synthesized netlist"; \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/synth/netlist.v --out $(CI_OUT)/early_$$level || status=1; \
	done; \
	exit $$status

# Full sign-off: every level to GDS and its views, the signoff command on the
# partitions and then the top, and the project's own scripts. A level's run
# goes to build/signoff/LEVEL, where the top's check of its levels finds it.
.PHONY: signoff
signoff:
	@status=0; \
	for level in saa_bank saa_front saa; do \
	  echo "signoff: building $$level"; \
	  $(MAKE) final-$$level views-$$level || status=1; \
	  echo "signoff: signoff run on $$level"; \
	  signoff run signoff/$$level.toml || status=1; \
	done; \
	echo "signoff: own scripts"; \
	$(MAKE) -k checks || status=1; \
	exit $$status
