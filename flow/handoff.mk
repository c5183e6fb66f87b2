# Hand-off views of both revisions

# Revision A is the base build of every level. Revision B takes the ECO builds
# of the bank and the top, and the base front, which the ECOs leave as it is.
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES = $(1).gds $(1).lef $(1).v $(1).spef $(foreach mode,func shift,$(1)_$(mode).sdc) \
  $(foreach corner,$(CORNERS),$(1)_$(corner).lib)
revision_a_source = $(BUILD)/$(1)/views
revision_b_source = $(if $(filter saa_front,$(1)),$(BUILD)/$(1)/views,$(call eco_build,$(1))/views)

.PHONY: handoff handoff-revision-a handoff-revision-b
handoff: handoff-revision-a handoff-revision-b
handoff-revision-a: $(addprefix views-,$(LEVELS))
	$(call copy_revision,revision_a)
handoff-revision-b: views-saa_front $(addprefix eco-views-,$(ECO_LEVELS))
	$(call copy_revision,revision_b)

# Copy one revision's views into a folder of its own, level by level, and
# write the checksum of every file into its manifest.
define copy_revision
	@rm -rf $(HANDOFF)/$(1)
	@$(foreach level,$(LEVELS),mkdir -p $(HANDOFF)/$(1)/$(level) && \
	  $(foreach file,$(call HANDOFF_FILES,$(level)),cp $(call $(1)_source,$(level))/$(file) $(HANDOFF)/$(1)/$(level)/ &&) true && ) true
	@cd $(HANDOFF)/$(1) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $(HANDOFF)/$(1) holds $$(wc -l < $(HANDOFF)/$(1)/MANIFEST.sha256) files, listed in MANIFEST.sha256"
endef

# make views builds both revisions' hand-off folders
views: handoff
