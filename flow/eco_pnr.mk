# Functional ECOs on the routed databases of the bank and the top

ECO_LEVELS := saa_bank saa

# Each ECO level builds in a folder of its own, with the base's file names.
# ECO_BUILD_<level> and ECO_DESIGN_<level> may point elsewhere.
eco_build = $(or $(ECO_BUILD_$(1)),$(BUILD)/$(1)_eco)
eco_design = $(or $(ECO_DESIGN_$(1)),designs/$(1)_eco.json)

# The patched RTL is a copy that the ECO's RTL rules write. Every file in it
# is an input of the ECO's synthesis.
ECO_RTL_DIR ?= $(BUILD)/eco/rtl
ECO_RTL_TARGET ?= eco-rtl
eco_rtl_files = $(shell find $(ECO_RTL_DIR) -type f 2>/dev/null | sort)

# The top's ECO reads the bank's ECO views and the front's base views.
eco_partition_views = $(call eco_build,saa_bank)/views/saa_bank.lef \
  $(foreach corner,$(CORNERS),$(call eco_build,saa_bank)/views/saa_bank_$(corner).lib) \
  $(BUILD)/saa_front/views/saa_front.lef $(foreach corner,$(CORNERS),$(BUILD)/saa_front/views/saa_front_$(corner).lib)
eco_level_views = $(if $(filter saa,$(1)),$(eco_partition_views))
eco_level_inputs = $(PNR_COMMON) flow/$(1)/config.tcl $(call sdc,$(1)) $(SIGNOFF_SDC_TCL) $(call eco_level_views,$(1)) \
  $(call flow_sdc_files,$(1))
eco_environment = $(if $(filter saa,$(1)),PARTITION_BUILD_saa_bank=$(call eco_build,saa_bank))

# Liberty of the standard cells, read by the netlist comparison
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_CELL_LIBS = $(foreach vt,L R SL,$(foreach group,AO OA SIMPLE,$(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
eco_macro_libs_saa_bank = $(ECO_LIB_DIR)/fakeregfile_128x64.lib
eco_macro_libs_saa = $(ECO_LIB_DIR)/fakeregfile_64x64.lib $(call eco_build,saa_bank)/views/saa_bank_slow.lib \
  $(BUILD)/saa_front/views/saa_front_slow.lib

# Run one OpenROAD stage of an ECO level in its own folder
define eco_stage
	@echo "$(1) ECO: $(2) started"
	mkdir -p $(call eco_build,$(1))/logs $(call eco_build,$(1))/reports
	set -o pipefail; LEVEL=$(1) BUILD_DIR=$(call eco_build,$(1)) ECO_BASE=$(BUILD)/$(1) \
	ECO_PATCH=$(call eco_build,$(1))/netlist_patch.tcl SDC=$(call flow_sdc,$(1)) SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL) \
	FLOW_THREADS=$(or $(5),$(THREADS)) $(call eco_environment,$(1)) $(3) \
	/usr/bin/time -f "$(1) ECO $(2): %e s, %M kB" -o $(call eco_build,$(1))/logs/$(2).time \
	openroad -no_init -exit -threads $(or $(5),$(THREADS)) flow/common/$(4).tcl 2>&1 | tee $(call eco_build,$(1))/logs/$(2).log
	@cat $(call eco_build,$(1))/logs/$(2).time
	@if grep -a "\[WARNING STA-[0-9]*\] .* not found" $(call eco_build,$(1))/logs/$(2).log | grep -av "STA-1111"; then \
	  echo "$(1) ECO $(2): the SDC names objects that do not exist"; rm -f $$@; exit 1; fi
endef

.PHONY: eco eco-final eco-views
eco: eco-views
eco-final: $(addprefix eco-final-,$(ECO_LEVELS))
eco-views: $(addprefix eco-views-,$(ECO_LEVELS))

.PHONY: $(foreach level,$(ECO_LEVELS),eco-synth-$(level) eco-patch-$(level) eco-route-$(level) eco-repair-$(level))
.PHONY: $(foreach level,$(ECO_LEVELS),eco-final-$(level) eco-views-$(level))

define eco_rules
eco-synth-$(1): $(call eco_build,$(1))/synth/netlist.v
eco-patch-$(1): $(call eco_build,$(1))/netlist_patch.tcl
eco-route-$(1): $(call eco_build,$(1))/5_route.odb
eco-repair-$(1): $(call eco_build,$(1))/5_eco.odb
eco-final-$(1): $(call eco_build,$(1))/6_final.odb
eco-views-$(1): $(call eco_build,$(1))/views/$(1).lef $(foreach corner,$(CORNERS),$(call eco_build,$(1))/views/$(1)_$(corner).lib)

# Synthesis of the patched RTL, with the project's synthesis
$(call eco_build,$(1))/stamps/synth: FORCE $(ECO_RTL_TARGET)
	$$(call content_stamp,$$@,$(call eco_design,$(1)) $$(eco_rtl_files) $(SYNTH_SCRIPTS),$(1) $(SYNTH_PERIOD_PS) $(SYNTH_VT))
$(call eco_build,$(1))/synth/netlist.v: $(call eco_build,$(1))/stamps/synth
	@echo "$(1) ECO: synthesis of $(call eco_design,$(1)) started"
	rm -rf $$(@D)
	mkdir -p $$(@D) $(BUILD)/tmp
	SAA_DESIGN=$(call eco_design,$(1)) SAA_OUT=$$(@D) SAA_BLACKBOXES="$(synth_blackboxes_$(1))" \
	SAA_PERIOD_PS=$(SYNTH_PERIOD_PS) SAA_VT="$(SYNTH_VT)" TMPDIR=$(BUILD)/tmp \
	yosys -q -c flow/common/synth.tcl -l $$(@D)/yosys.log
	@sed -n '1,/^$$$$/p' $$(@D)/stat.txt

# The netlist patch: the cones of the registers, gates, macros and ports
# whose logic differs from the base's synthesis, proved where it only looks new
$(call eco_build,$(1))/stamps/patch: FORCE $(call eco_build,$(1))/synth/netlist.v $(BUILD)/$(1)/synth/netlist.v \
		$(eco_macro_libs_$(1))
	$$(call content_stamp,$$@,$(call eco_build,$(1))/synth/netlist.v $(BUILD)/$(1)/synth/netlist.v \
	  flow/common/eco_diff.py $(eco_macro_libs_$(1)),$(1))
$(call eco_build,$(1))/netlist_patch.tcl: $(call eco_build,$(1))/stamps/patch
	@echo "$(1) ECO: netlist comparison started"
	python3 flow/common/eco_diff.py --top $(1) --old $(BUILD)/$(1)/synth/netlist.v \
	  --new $(call eco_build,$(1))/synth/netlist.v --liberty $(ECO_CELL_LIBS) --macro-liberty $(eco_macro_libs_$(1)) \
	  --work $(call eco_build,$(1))/diff --out $$@

# The patch, placement, clock, scan and routing on the base's routed database
$(call eco_build,$(1))/stamps/5_route: FORCE $(call eco_build,$(1))/netlist_patch.tcl $(BUILD)/$(1)/6_final.odb \
		$(call eco_level_views,$(1))
	$$(call content_stamp,$$@,$(call eco_build,$(1))/netlist_patch.tcl $(BUILD)/$(1)/6_final.odb \
	  $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/scan_chains.txt $(call eco_level_inputs,$(1)) \
	  flow/common/eco_patch.tcl flow/common/scan.tcl flow/common/clock_util.tcl flow/$(1)/clock.tcl,$(1)$(if $(ROUTE_THREADS_$(1)), threads $(ROUTE_THREADS_$(1))))
$(call eco_build,$(1))/5_route.odb: $(call eco_build,$(1))/stamps/5_route
	$(call eco_stage,$(1),5_route,,eco_patch,$(ROUTE_THREADS_$(1)))

# Repair on the extracted layout, in the flow's own repair stages
$(call eco_build,$(1))/stamps/5_eco: FORCE $(call eco_build,$(1))/5_route.odb
	$$(call content_stamp,$$@,$(call eco_build,$(1))/5_route.odb $(call eco_level_inputs,$(1)) $(call shift_sdc,$(1)) flow/common/eco.tcl \
	  flow/common/eco_util.tcl flow/common/eco_shift.tcl flow/common/extract.tcl flow/common/parasitics.tcl,$(1)$(if $(ROUTE_THREADS_$(1)), threads $(ROUTE_THREADS_$(1))))
$(call eco_build,$(1))/5_eco.odb: $(call eco_build,$(1))/stamps/5_eco
	$(call eco_stage,$(1),5_eco,,eco,$(ROUTE_THREADS_$(1)))
	$(call eco_stage,$(1),5_eco_shift,SDC=$(call flow_shift_sdc,$(1)),eco_shift,$(ROUTE_THREADS_$(1)))

# Fill, GDS, netlist and SPEF in the flow's final stage, then the count of
# added and moved cells against the budget
$(call eco_build,$(1))/stamps/6_final: FORCE $(call eco_build,$(1))/5_eco.odb
	$$(call content_stamp,$$@,$(call eco_build,$(1))/5_eco.odb $(call eco_level_inputs,$(1)) flow/common/finish.tcl \
	  flow/common/pad_growth.tcl flow/common/pad_spacing.py flow/common/strap_vias.tcl \
	  flow/common/report.tcl flow/common/picture.py flow/common/eco_count.tcl flow/common/fixed_dates.py $(call supply_pins,$(1)) \
	  $(if $(filter saa,$(1)),$(call eco_build,saa_bank)/6_final.gds $(BUILD)/saa_front/6_final.gds),$(1))
$(call eco_build,$(1))/6_final.odb: $(call eco_build,$(1))/stamps/6_final
	$(call eco_stage,$(1),6_final,,finish)
	$(call eco_stage,$(1),cell_count,,eco_count)

# Abstract, netlist, GDS, SPEF and SDC, then one Liberty model per corner
$(call eco_build,$(1))/stamps/views: FORCE $(call eco_build,$(1))/6_final.odb
	$$(call content_stamp,$$@,$(call eco_build,$(1))/6_final.odb $(call eco_build,$(1))/6_final.spef \
	  $(call eco_build,$(1))/6_final.gds $(call eco_build,$(1))/6_final.v $(call eco_level_inputs,$(1)) \
	  $(call shift_sdc,$(1)) flow/common/views.tcl flow/common/clock_util.tcl flow/common/clock_pin_slews.tcl,$(1))
$(call eco_build,$(1))/views/$(1).lef $(foreach corner,$(CORNERS),$(call eco_build,$(1))/views/$(1)_$(corner).lib) &: \
		$(call eco_build,$(1))/stamps/views
	$(call eco_stage,$(1),views_lef,VIEW=lef SDC=$(call sdc,$(1)),views)
	$(call eco_stage,$(1),views_slow,VIEW=slow SDC=$(call sdc,$(1)),views)
	$(call eco_stage,$(1),views_typical,VIEW=typical SDC=$(call sdc,$(1)),views)
	$(call eco_stage,$(1),views_fast,VIEW=fast SDC=$(call sdc,$(1)),views)
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

# The top's ECO takes the bank's ECO views, and its own stages wait for them
$(call eco_build,saa)/stamps/5_route: $(call eco_build,saa_bank)/views/saa_bank.lef
