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
include flow/eco_rtl.mk
include flow/eco_pnr.mk
include flow/handoff.mk

# Continuous integration: function checks of every level and the revision B
# bench of both ECO levels, side by side; the front through placement with its
# floorplan check; the early constraint check of every level; the edge
# check of the synchronizer modules; the two checks of the core reset's
# assertion; and the layout rule measures on their test layouts
CI_OUT := $(BUILD)/ci
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_ECO_FUNCTION := lock,design,bench
CI_ECO_LEVELS := saa_bank_eco saa_eco
CI_CORES := 3

.PHONY: test test-function test-flow test-early
.PHONY: $(addprefix test-function-,$(LEVELS) $(CI_ECO_LEVELS))
test: test-function test-flow test-early sync-check reset-check reg-reset-check test-layout-rules

test-function: $(addprefix test-function-,$(LEVELS) $(CI_ECO_LEVELS))

$(addprefix test-function-,$(LEVELS)): test-function-%:
	@echo "test: signoff --only $(CI_FUNCTION) on $*"
	signoff run signoff/$*.toml -j $(CI_CORES) --only $(CI_FUNCTION) --out $(CI_OUT)/$*

$(addprefix test-function-,$(CI_ECO_LEVELS)): test-function-%: eco-rtl
	@echo "test: signoff --only $(CI_ECO_FUNCTION) on $*"
	signoff run signoff/$*.toml -j $(CI_CORES) --only $(CI_ECO_FUNCTION) --out $(CI_OUT)/$*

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

# Full sign-off of both revisions, in four phases, so that fewer jobs share the
# build machine's 47 GB: the two partitions to GDS and views side by side; the
# partitions' sign-off while the top and the bank's ECO are built; the top's
# sign-off while the top's ECO is built; then the ECO bank's sign-off and the
# ECO top's, one after the other, since the ECO top's check of its levels
# reads the ECO bank's report. Each sign-off runs at most SIGNOFF_CORES tools
# at once. In the release runs r14 and r15 the third phase also ran the ECO
# bank's sign-off, with every tool of each run side by side, and the kernel's
# out-of-memory killer ended one of its jobs in both runs. A level's run goes
# to build/signoff/NAME, where the tops' checks of their levels find it. Each
# build runs at the thread counts that flow/pnr.mk pins. SIGNOFF_COMMAND lets
# a dry run of this recipe print the sign-off commands instead. SIGNOFF_FLAGS
# passes options to every run: `make release` is this recipe with the release
# bars, under which an open item fails and each run's figures are compared
# with runs/signoff.csv, so that one build gives both verdicts.
SIGNOFF_CORES ?= 4
SIGNOFF_COMMAND ?= signoff
SIGNOFF_FLAGS ?=
SIGNOFF_RUN = $(SIGNOFF_COMMAND) run $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)

.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

.PHONY: signoff
signoff:
	@status=0; \
	echo "signoff: building saa_bank and saa_front side by side"; \
	$(MAKE) -j2 final-saa_bank views-saa_bank final-saa_front views-saa_front || status=1; \
	echo "signoff: signoff run on saa_bank and saa_front, and building saa and the bank's ECO"; \
	$(SIGNOFF_RUN) signoff/saa_bank.toml > $(BUILD)/signoff_saa_bank.log 2>&1 & bank=$$!; \
	$(SIGNOFF_RUN) signoff/saa_front.toml > $(BUILD)/signoff_saa_front.log 2>&1 & front=$$!; \
	$(MAKE) final-saa views-saa eco-views-saa_bank || status=1; \
	wait $$bank || status=1; tail -3 $(BUILD)/signoff_saa_bank.log; \
	wait $$front || status=1; tail -3 $(BUILD)/signoff_saa_front.log; \
	echo "signoff: signoff run on saa, and building the top's ECO"; \
	$(SIGNOFF_RUN) signoff/saa.toml > $(BUILD)/signoff_saa.log 2>&1 & top=$$!; \
	$(MAKE) eco-views-saa || status=1; \
	wait $$top || status=1; tail -3 $(BUILD)/signoff_saa.log; \
	echo "signoff: signoff run on saa_bank_eco, then on saa_eco"; \
	$(SIGNOFF_RUN) signoff/saa_bank_eco.toml > $(BUILD)/signoff_saa_bank_eco.log 2>&1 || status=1; \
	tail -3 $(BUILD)/signoff_saa_bank_eco.log; \
	$(SIGNOFF_RUN) signoff/saa_eco.toml || status=1; \
	echo "signoff: hand-off folders and own scripts"; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status
