# Both revisions from an empty build folder, one flow or sign-off run at a
# time: every level to GDS with its views, each level's sign-off with
# --record, the own checks and the hand-off. A failed step fails the target
# at the end, and the steps after it still run.
SIGNOFF_NUM_THREADS := $(if $(filter command line environment,$(origin NUM_THREADS)),$(NUM_THREADS),8)
SIGNOFF_JOBS ?= $(SIGNOFF_NUM_THREADS)
SIGNOFF_STATUS := $(FLOW_BUILD)/signoff_steps.txt

# The sub-makes are named through this variable and not as $(MAKE), so that
# make -n prints every step instead of starting the builds.
signoff_make = $(MAKE) --no-print-directory NUM_THREADS=$(SIGNOFF_NUM_THREADS)
signoff_step = flow/signoff_step.sh $(SIGNOFF_STATUS)

# $(1) revision
define signoff_build
$(signoff_step) build-vdb_miss_tracker-$(1) "" $(signoff_make) REVISION=$(1) final-vdb_miss_tracker abstract-vdb_miss_tracker
$(signoff_step) build-vdb_top-$(1) "build-vdb_line_bank build-vdb_miss_tracker-$(1)" $(signoff_make) REVISION=$(1) final-vdb_top
endef

define signoff_runs
$(signoff_step) signoff-vdb_miss_tracker-$(1) "build-vdb_miss_tracker-$(1)" signoff run signoff/vdb_miss_tracker.toml -D revision=$(1) -j $(SIGNOFF_JOBS) --record
endef

# The top's target script reads the partitions' clock reports, so it comes
# after theirs.
define signoff_checks
$(signoff_step) xprop-vdb_miss_tracker-$(1) "" $(signoff_make) REVISION=$(1) xprop-vdb_miss_tracker
$(signoff_step) scan-sim-vdb_miss_tracker-$(1) "build-vdb_miss_tracker-$(1)" $(signoff_make) REVISION=$(1) scan-sim-vdb_miss_tracker
$(signoff_step) targets-vdb_miss_tracker-$(1) "build-vdb_miss_tracker-$(1)" $(signoff_make) REVISION=$(1) targets-vdb_miss_tracker
$(signoff_step) xprop-vdb_top-$(1) "" $(signoff_make) REVISION=$(1) xprop-vdb_top
$(signoff_step) scan-sim-vdb_top-$(1) "build-vdb_top-$(1)" $(signoff_make) REVISION=$(1) scan-sim-vdb_top
$(signoff_step) targets-vdb_top-$(1) "build-vdb_top-$(1)" $(signoff_make) REVISION=$(1) targets-vdb_top
$(signoff_step) flat-timing-$(1) "build-vdb_top-$(1)" $(signoff_make) REVISION=$(1) flat-timing
endef

define signoff_handoff
$(signoff_step) handoff-vdb_miss_tracker-$(1) "build-vdb_miss_tracker-$(1)" $(signoff_make) REVISION=$(1) handoff-vdb_miss_tracker
$(signoff_step) handoff-vdb_top-$(1) "build-vdb_top-$(1)" $(signoff_make) REVISION=$(1) handoff-vdb_top
endef

.PHONY: signoff
signoff:
	@mkdir -p $(FLOW_BUILD)
	@: > $(SIGNOFF_STATUS)

	@# layouts and the partitions' views
	@$(signoff_step) build-vdb_line_bank "" $(signoff_make) REVISION=base final-vdb_line_bank abstract-vdb_line_bank
	@$(call signoff_build,base)
	@$(call signoff_build,prefetch)

	@# sign-off, the partitions first, since the top's levels check reads their runs
	@$(signoff_step) signoff-vdb_line_bank "build-vdb_line_bank" signoff run signoff/vdb_line_bank.toml -j $(SIGNOFF_JOBS) --record
	@$(call signoff_runs,base)
	@$(call signoff_runs,prefetch)
	@$(signoff_step) signoff-vdb_top-base "build-vdb_top-base" signoff run signoff/vdb_top.toml -D revision=base -j $(SIGNOFF_JOBS) --record
	@$(signoff_step) signoff-vdb_top-prefetch "build-vdb_top-prefetch" signoff run signoff/vdb_top.toml -D revision=prefetch -j $(SIGNOFF_JOBS) --record

	@# own checks
	@$(signoff_step) xprop-vdb_line_bank "" $(signoff_make) REVISION=base xprop-vdb_line_bank
	@$(signoff_step) scan-sim-vdb_line_bank "build-vdb_line_bank" $(signoff_make) REVISION=base scan-sim-vdb_line_bank
	@$(signoff_step) targets-vdb_line_bank "build-vdb_line_bank" $(signoff_make) REVISION=base targets-vdb_line_bank
	@$(call signoff_checks,base)
	@$(call signoff_checks,prefetch)
	@$(signoff_step) compare-revisions "" $(signoff_make) compare-revisions

	@# The views follow sign-off, so that they carry its extraction and its
	@# verdict on each layout.
	@$(signoff_step) handoff-vdb_line_bank "build-vdb_line_bank" $(signoff_make) REVISION=base handoff-vdb_line_bank
	@$(call signoff_handoff,base)
	@$(call signoff_handoff,prefetch)

	@flow/signoff_step.sh --summary $(SIGNOFF_STATUS)
