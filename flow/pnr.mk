# Floorplan, power grid, placement, clock tree, routing, GDS and views, per level

PARTITIONS := saa_front saa_bank
CORNERS := slow typical fast
PNR_COMMON := flow/common/setup.tcl flow/common/geometry.tcl flow/common/floorplan_util.tcl

# Signoff's helper for at_mean_arrival, sourced ahead of every SDC that the flow reads
SIGNOFF_SDC_TCL ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

# The front's detailed routing runs on 8 threads, because at 4 it is most
# of a full build. The router's result depends on the thread count, which is
# therefore fixed here and counted in the stage's inputs.
ROUTE_THREADS_saa_front := 8
# The top's detailed routing works with guides up to M8 and took 45 minutes
# at 4 threads.
ROUTE_THREADS_saa := 8

# Inputs of a level; NETLIST_<level> and SDC_<level> may point elsewhere.
netlist = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth/netlist.v)
sdc = $(or $(SDC_$(1)),constraints/$(1)/func.sdc)
shift_sdc = constraints/$(1)/shift.sdc

# The constraints that the flow's stages time with: the sign-off's, or,
# where a level has them, its flow_func.sdc and flow_shift.sdc, which read
# the sign-off's and add what the flow holds beyond them. The views and the
# hand-off keep the sign-off's.
flow_sdc = $(or $(SDC_$(1)),$(wildcard flow/$(1)/flow_func.sdc),constraints/$(1)/func.sdc)
flow_shift_sdc = $(or $(wildcard flow/$(1)/flow_shift.sdc),$(call shift_sdc,$(1)))
flow_sdc_files = $(wildcard flow/$(1)/flow_func.sdc flow/$(1)/flow_shift.sdc flow/$(1)/reset_budget.tcl)

# The top reads its partitions' views, which PARTITION_VIEWS=abstract takes
# from their placed runs instead of their routed ones.
PARTITION_VIEWS ?= views
partition_views = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(PARTITION_VIEWS)/$(level).lef \
  $(foreach corner,$(CORNERS),$(BUILD)/$(level)/$(PARTITION_VIEWS)/$(level)_$(corner).lib))
level_views = $(if $(filter saa,$(1)),$(partition_views))

# The top's floorplan and grid, and the partitions' final stage, which lays
# their supply pins under the top's straps, read the top's grid
top_grid = $(if $(filter saa,$(1)),flow/common/top_grid.tcl)
supply_pins = $(if $(filter $(PARTITIONS),$(1)),flow/common/supply_pins.tcl flow/common/top_grid.tcl)

# Files that every OpenROAD stage of a level reads
level_inputs = $(PNR_COMMON) flow/$(1)/config.tcl $(call sdc,$(1)) $(SIGNOFF_SDC_TCL) $(call level_views,$(1)) \
  $(call flow_sdc_files,$(1))

# Each stage reruns when the checksum of its inputs and settings changes, not
# when their dates do, so that a fresh checkout over a kept build folder
# reruns nothing. The stamp is rewritten only when the checksum changes, and
# the stage's database depends on the stamp alone.
TOOL_VERSIONS := $(shell openroad -version 2>&1; klayout -v 2>&1)

.PHONY: FORCE
FORCE:

# A stage that fails leaves no database that looks finished.
.DELETE_ON_ERROR:

define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(sort $(2)); echo '$(3)'; echo '$(TOOL_VERSIONS)'; } > $(1).list
	@sha256sum < $(1).list > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# Run one OpenROAD stage of a level, with its log and run time. STA-1111 is
# the kit's fast Liberty naming timing groups that its slow Liberty lacks,
# which is no fault of the SDC.
define openroad_stage
	@echo "$(1): $(2) started"
	mkdir -p $(BUILD)/$(1)/logs
	set -o pipefail; LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(call netlist,$(1)) SDC=$(call flow_sdc,$(1)) \
	SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL) PARTITION_VIEWS=$(PARTITION_VIEWS) FLOW_THREADS=$(or $(5),$(THREADS)) $(3) \
	/usr/bin/time -f "$(1) $(2): %e s, %M kB" -o $(BUILD)/$(1)/logs/$(2).time \
	openroad -no_init -exit -threads $(or $(5),$(THREADS)) flow/common/$(4).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
	@cat $(BUILD)/$(1)/logs/$(2).time
	@if grep -a "\[WARNING STA-[0-9]*\] .* not found" $(BUILD)/$(1)/logs/$(2).log | grep -av "STA-1111"; then \
	  echo "$(1) $(2): the SDC names objects that do not exist"; rm -f $$@; exit 1; fi
endef

.PHONY: place floorplan cts route final views
place: $(addprefix place-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))
views: $(addprefix views-,$(LEVELS))

.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) pdn-$(level) place-$(level) check-floorplan-$(level))
.PHONY: $(foreach level,$(LEVELS),cts-$(level) route-$(level) eco-$(level) final-$(level) views-$(level))
.PHONY: $(foreach level,$(PARTITIONS),abstract-$(level))

define level_rules
floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/2_pdn.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
cts-$(1): $(BUILD)/$(1)/4_cts.odb
route-$(1): $(BUILD)/$(1)/5_route.odb
eco-$(1): $(BUILD)/$(1)/5_eco.odb
final-$(1): $(BUILD)/$(1)/6_final.odb
views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)

$(BUILD)/$(1)/stamps/1_floorplan: FORCE $(call netlist,$(1)) $(call level_views,$(1))
	$$(call content_stamp,$$@,$(call netlist,$(1)) $(call level_inputs,$(1)) flow/common/floorplan.tcl \
	  flow/$(1)/floorplan.tcl flow/common/scan.tcl rtl/saa_pkg.sv $(call top_grid,$(1)),$(1))
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/stamps/1_floorplan
	$(call openroad_stage,$(1),1_floorplan,,floorplan)

$(BUILD)/$(1)/stamps/2_pdn: FORCE $(BUILD)/$(1)/1_floorplan.odb
	$$(call content_stamp,$$@,$(BUILD)/$(1)/1_floorplan.odb $(call level_inputs,$(1)) flow/common/pdn.tcl \
	  flow/$(1)/pdn.tcl $(call top_grid,$(1)),$(1))
$(BUILD)/$(1)/2_pdn.odb: $(BUILD)/$(1)/stamps/2_pdn
	$(call openroad_stage,$(1),2_pdn,,pdn)

$(BUILD)/$(1)/stamps/3_place: FORCE $(BUILD)/$(1)/2_pdn.odb
	$$(call content_stamp,$$@,$(BUILD)/$(1)/2_pdn.odb $(call level_inputs,$(1)) flow/common/place.tcl \
	  flow/common/report.tcl flow/common/picture.py flow/common/scan.tcl rtl/saa_pkg.sv,$(1))
$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/stamps/3_place
	$(call openroad_stage,$(1),3_place,,place)

check-floorplan-$(1): $(BUILD)/$(1)/3_place.odb
	LEVEL=$(1) openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl

# The tree and functional repair, then hold repair in scan shift
$(BUILD)/$(1)/stamps/4_cts: FORCE $(BUILD)/$(1)/3_place.odb
	$$(call content_stamp,$$@,$(BUILD)/$(1)/3_place.odb $(call level_inputs,$(1)) $(call shift_sdc,$(1)) \
	  flow/common/cts.tcl flow/common/shift.tcl flow/common/clock_util.tcl flow/common/scan.tcl \
	  flow/common/scan_order.tcl flow/common/partition_clock.tcl flow/$(1)/clock.tcl,$(1))
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/stamps/4_cts
	$(call openroad_stage,$(1),4_1_cts,,cts)
	$(call openroad_stage,$(1),4_2_shift,SDC=$(call flow_shift_sdc,$(1)),shift)

$(BUILD)/$(1)/stamps/5_route: FORCE $(BUILD)/$(1)/4_cts.odb
	$$(call content_stamp,$$@,$(BUILD)/$(1)/4_cts.odb $(call level_inputs,$(1)) flow/common/route.tcl flow/common/parasitics.tcl \
	  flow/common/report.tcl flow/common/picture.py,$(1)$(if $(ROUTE_THREADS_$(1)), threads $(ROUTE_THREADS_$(1))))
$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/stamps/5_route
	$(call openroad_stage,$(1),5_route,,route,$(ROUTE_THREADS_$(1)))

# Slew, setup and hold repaired on the extracted layout, and routed again;
# then hold in scan shift on the shift endpoints
$(BUILD)/$(1)/stamps/5_eco: FORCE $(BUILD)/$(1)/5_route.odb
	$$(call content_stamp,$$@,$(BUILD)/$(1)/5_route.odb $(call level_inputs,$(1)) $(call shift_sdc,$(1)) flow/common/eco.tcl \
	  flow/common/eco_util.tcl flow/common/eco_shift.tcl flow/common/extract.tcl flow/common/parasitics.tcl,$(1)$(if $(ROUTE_THREADS_$(1)), threads $(ROUTE_THREADS_$(1))))
$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/stamps/5_eco
	$(call openroad_stage,$(1),5_eco,,eco,$(ROUTE_THREADS_$(1)))
	$(call openroad_stage,$(1),5_eco_shift,SDC=$(call flow_shift_sdc,$(1)),eco_shift,$(ROUTE_THREADS_$(1)))

$(BUILD)/$(1)/stamps/6_final: FORCE $(BUILD)/$(1)/5_eco.odb $(if $(filter saa,$(1)),$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/6_final.odb))
	$$(call content_stamp,$$@,$(BUILD)/$(1)/5_eco.odb $(call level_inputs,$(1)) flow/common/finish.tcl \
	  flow/common/pad_growth.tcl flow/common/pad_spacing.py flow/common/strap_vias.tcl \
	  flow/common/report.tcl flow/common/picture.py flow/common/fixed_dates.py $(call supply_pins,$(1)) \
	  $(if $(filter saa,$(1)),$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/6_final.gds)),$(1))
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/stamps/6_final
	$(call openroad_stage,$(1),6_final,,finish)

# Abstract, netlist, GDS, SPEF and SDC in one session, then one Liberty
# model per corner, each in a session of its own
$(BUILD)/$(1)/stamps/views: FORCE $(BUILD)/$(1)/6_final.odb
	$$(call content_stamp,$$@,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/6_final.gds \
	  $(BUILD)/$(1)/6_final.v $(call level_inputs,$(1)) $(call shift_sdc,$(1)) flow/common/views.tcl \
	  flow/common/clock_util.tcl flow/common/clock_pin_slews.tcl,$(1))
$(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) &: \
		$(BUILD)/$(1)/stamps/views
	$(call openroad_stage,$(1),views_lef,VIEW=lef SDC=$(call sdc,$(1)),views)
	$(call openroad_stage,$(1),views_slow,VIEW=slow SDC=$(call sdc,$(1)),views)
	$(call openroad_stage,$(1),views_typical,VIEW=typical SDC=$(call sdc,$(1)),views)
	$(call openroad_stage,$(1),views_fast,VIEW=fast SDC=$(call sdc,$(1)),views)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Abstract and one Liberty model per corner of a partition before routing,
# each corner in a session of its own, for an early look at the top.
# ABSTRACT_SOURCE=4_cts gives the partition's clock pin its tree and latency.
ABSTRACT_SOURCE ?= 3_place

define abstract_rules
abstract-$(1): $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib)

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/$(ABSTRACT_SOURCE).odb flow/common/abstract.tcl
	$(call openroad_stage,$(1),abstract_lef,VIEW=lef ABSTRACT_SOURCE=$(ABSTRACT_SOURCE),abstract)

$(BUILD)/$(1)/abstract/$(1)_%.lib: $(BUILD)/$(1)/$(ABSTRACT_SOURCE).odb flow/common/abstract.tcl
	$(call openroad_stage,$(1),abstract_$$*,VIEW=$$* ABSTRACT_SOURCE=$(ABSTRACT_SOURCE),abstract)
endef
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

# Picture of the routed top with its partitions' cells and SRAMs merged in.
# It reads what the flow has left and depends on no flow target, so that it
# never starts a rebuild.
PICTURE_LEFS = $(subst $(eval) ,$(comma),$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef fakeregfile_64x64.lef) $(abspath $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef)))
comma := ,

.PHONY: picture
picture:
	klayout -zz -r scripts/layout_picture.py -rd top_def=$(BUILD)/saa/6_final.def \
	  -rd partition_defs=$(subst $(eval) ,$(comma),$(foreach level,$(PARTITIONS),$(level)=$(BUILD)/$(level)/6_final.def)) \
	  -rd lefs=$(PICTURE_LEFS) -rd macros=fakeregfile_128x64,fakeregfile_64x64 \
	  -rd partitions=$(subst $(eval) ,$(comma),$(PARTITIONS)) -rd height=900 -rd image=$(BUILD)/saa/6_final_merged.png
