# Synthesis and layout of the port partition and the top

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
BUILD := build
PARTITION := ide_rx_port
TOP := ide_rx
MODES_ide_rx_port := func shift capture bist
MODES_ide_rx := func shift capture bist tap
.DEFAULT_GOAL := place

include tools/flow.mk

# Sources, package first
RTL_FILES := rtl/ide_rx_pkg.sv $(filter-out rtl/ide_rx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Libraries: every threshold at one corner, then the macros' single views
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x21 fakeregfile_128x64,$(LIB_DIR)/$(macro).lib)

# Scripts and settings that every layout stage reads
FLOW_COMMON := flow/lib/setup.tcl tools/flow.mk
FLOW_SETTINGS := $(THREADS) $(SLOW_LIBS) $(MACRO_LIBS) $(TOOL_VERSIONS)

# Stage signatures
# A stage is redone when the content of its inputs or its settings changes: each stage's output
# depends on a signature file that is rewritten only when the hash of those inputs differs.
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Partition views for the top, written from this stage of the partition
VIEW_STAGE := place
PARTITION_VIEWS := $(BUILD)/$(PARTITION)/views/$(PARTITION).lef $(foreach corner,SS TT FF,$(BUILD)/$(PARTITION)/views/$(PARTITION)_$(corner).lib)

# Per level: $(1) level, $(2) hardened blocks, $(3) their LEF, $(4) their slow Liberty, $(5) their
# typical Liberty, $(6) their power from the drop analysis
define level_rules
$(1)_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) LEVEL=$(1) TOP=$(1) \
  OUT_DIR=$(CURDIR)/$(BUILD)/$(1) NETLIST=$(CURDIR)/$(BUILD)/$(1)/synth.v SDC=$(CURDIR)/flow/sdc/$(1).sdc \
  LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" BLOCK_LEFS="$(addprefix $(CURDIR)/,$(3))" BLOCK_LIBS="$(addprefix $(CURDIR)/,$(4))"

$(BUILD)/$(1)/synth.sig: $(RTL_FILES) flow/sdc/$(1).sdc $(SYNTH_SCRIPT) tools/flow.mk FORCE
	$$(call signature,$(RTL_FILES) flow/sdc/$(1).sdc $(SYNTH_SCRIPT) tools/flow.mk,$(2) $(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(TOOL_VERSIONS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sig
	@mkdir -p $$(@D)/logs
	$$(call synthesize,$(1),$(2),flow/sdc/$(1).sdc,$(BUILD)/$(1))
	@grep -m1 " cells$$$$" $(BUILD)/$(1)/synth_cells.rpt

$(BUILD)/$(1)/floorplan.sig: $(BUILD)/$(1)/synth.v $(3) $(4) FORCE
	$$(call signature,$(BUILD)/$(1)/synth.v $(3) $(4) $(FLOW_COMMON) flow/$(1)/settings.tcl flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/scan/swap.tcl flow/sdc/$(1).sdc,$(FLOW_SETTINGS))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sig
	@mkdir -p $$(@D)/logs
	$$(call layout,flow/lib/floorplan.tcl,$(BUILD)/$(1)/logs/floorplan.log,$$($(1)_ENV))

$(BUILD)/$(1)/place.sig: $(BUILD)/$(1)/floorplan.odb FORCE
	$$(call signature,$(BUILD)/$(1)/floorplan.odb $(FLOW_COMMON) flow/$(1)/settings.tcl flow/lib/place.tcl flow/scan/stitch.tcl flow/sdc/$(1).sdc,$(FLOW_SETTINGS))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sig
	$$(call layout,flow/lib/place.tcl,$(BUILD)/$(1)/logs/place.log,$$($(1)_ENV))

$(BUILD)/$(1)/groute.sig: $(BUILD)/$(1)/place.odb FORCE
	$$(call signature,$(BUILD)/$(1)/place.odb $(FLOW_COMMON) flow/$(1)/settings.tcl flow/lib/groute.tcl flow/sdc/$(1).sdc,$(FLOW_SETTINGS))

$(BUILD)/$(1)/groute.odb: $(BUILD)/$(1)/groute.sig
	$$(call layout,flow/lib/groute.tcl,$(BUILD)/$(1)/logs/groute.log,$$($(1)_ENV))

# Timing reports, one session a mode
$(foreach stage,place groute,$(foreach mode,$(MODES_$(1)),
$(BUILD)/$(1)/reports/$(stage)_$(mode).sig: $(BUILD)/$(1)/$(stage).odb FORCE
	$$(call signature,$(BUILD)/$(1)/$(stage).odb $(FLOW_COMMON) flow/$(1)/settings.tcl flow/lib/report.tcl flow/sdc/$(1).sdc,$(mode) $(FLOW_SETTINGS))

$(BUILD)/$(1)/reports/$(stage)_$(mode).rpt: $(BUILD)/$(1)/reports/$(stage)_$(mode).sig
	$$(call layout,flow/lib/report.tcl,$(BUILD)/$(1)/logs/report_$(stage)_$(mode).log,$$($(1)_ENV) STAGE=$(stage) MODE=$(mode))
))

# Checks of the placed stage, one session a mode
$(foreach mode,$(MODES_$(1)),
$(BUILD)/$(1)/logs/check_place_$(mode).sig: $(BUILD)/$(1)/place.odb FORCE
	$$(call signature,$(BUILD)/$(1)/place.odb $(FLOW_COMMON) flow/$(1)/settings.tcl flow/lib/check.tcl flow/sdc/$(1).sdc,$(mode) $(FLOW_SETTINGS))

$(BUILD)/$(1)/logs/check_place_$(mode).pass: $(BUILD)/$(1)/logs/check_place_$(mode).sig
	$$(call layout,flow/lib/check.tcl,$(BUILD)/$(1)/logs/check_place_$(mode).log,$$($(1)_ENV) STAGE=place MODE=$(mode))
	@touch $$@
)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-groute $(1)-reports $(1)-check
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place: $(BUILD)/$(1)/place.odb $(foreach mode,$(MODES_$(1)),$(BUILD)/$(1)/reports/place_$(mode).rpt)
$(1)-groute: $(BUILD)/$(1)/groute.odb $(foreach mode,$(MODES_$(1)),$(BUILD)/$(1)/reports/groute_$(mode).rpt)
$(1)-check: $(foreach mode,$(MODES_$(1)),$(BUILD)/$(1)/logs/check_place_$(mode).pass)

# Static drop on the placed stage, at the typical corner
$(BUILD)/$(1)/reports/place_irdrop.sig: $(BUILD)/$(1)/place.odb $(5) $(6) FORCE
	$$(call signature,$(BUILD)/$(1)/place.odb $(5) $(6) $(FLOW_COMMON) flow/$(1)/settings.tcl flow/$(1)/power.tcl flow/lib/irdrop.tcl flow/sdc/$(1).sdc,$(FLOW_SETTINGS) $(TYPICAL_LIBS))

$(BUILD)/$(1)/reports/place_irdrop.rpt: $(BUILD)/$(1)/reports/place_irdrop.sig
	$$(call layout,flow/lib/irdrop.tcl,$(BUILD)/$(1)/logs/irdrop.log,$$($(1)_ENV) STAGE=place LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS)" BLOCK_LIBS="$(addprefix $(CURDIR)/,$(5))" BLOCK_MASTER=$(2) BLOCK_POWER=$(if $(6),$$$$(cat $(6))))

.PHONY: $(1)-irdrop
$(1)-irdrop: $(BUILD)/$(1)/reports/place_irdrop.rpt
endef

$(eval $(call level_rules,$(PARTITION),,,,,))
$(eval $(call level_rules,$(TOP),$(PARTITION),$(BUILD)/$(PARTITION)/views/$(PARTITION).lef,$(BUILD)/$(PARTITION)/views/$(PARTITION)_SS.lib,\
  $(BUILD)/$(PARTITION)/views/$(PARTITION)_TT.lib,$(BUILD)/$(PARTITION)/reports/place_power.txt))

$(BUILD)/$(PARTITION)/reports/place_power.txt: $(BUILD)/$(PARTITION)/reports/place_irdrop.rpt ;

# Partition views: constraints without set_driving_cell, then one session a corner
$(BUILD)/$(PARTITION)/views/views.sdc: flow/sdc/$(PARTITION).sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(BUILD)/$(PARTITION)/views/views.sig: $(BUILD)/$(PARTITION)/$(VIEW_STAGE).odb $(BUILD)/$(PARTITION)/views/views.sdc FORCE
	$(call signature,$(BUILD)/$(PARTITION)/$(VIEW_STAGE).odb $(BUILD)/$(PARTITION)/views/views.sdc $(FLOW_COMMON) flow/$(PARTITION)/settings.tcl flow/lib/abstract.tcl,$(FLOW_SETTINGS) $(TYPICAL_LIBS) $(FAST_LIBS))

$(PARTITION_VIEWS) &: $(BUILD)/$(PARTITION)/views/views.sig
	$(call layout,flow/lib/abstract.tcl,$(BUILD)/$(PARTITION)/logs/views_SS.log,$($(PARTITION)_ENV) SDC=$(CURDIR)/$(BUILD)/$(PARTITION)/views/views.sdc STAGE=$(VIEW_STAGE) CORNER=SS)
	$(call layout,flow/lib/abstract.tcl,$(BUILD)/$(PARTITION)/logs/views_TT.log,$($(PARTITION)_ENV) SDC=$(CURDIR)/$(BUILD)/$(PARTITION)/views/views.sdc STAGE=$(VIEW_STAGE) CORNER=TT LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS)")
	$(call layout,flow/lib/abstract.tcl,$(BUILD)/$(PARTITION)/logs/views_FF.log,$($(PARTITION)_ENV) SDC=$(CURDIR)/$(BUILD)/$(PARTITION)/views/views.sdc STAGE=$(VIEW_STAGE) CORNER=FF LIBS="$(FAST_LIBS) $(MACRO_LIBS)")

.PHONY: views synth floorplan place groute irdrop ci-flow FORCE
views: $(PARTITION_VIEWS)
synth: $(PARTITION)-synth $(TOP)-synth
floorplan: $(PARTITION)-floorplan $(TOP)-floorplan
place: $(PARTITION)-place $(TOP)-place
groute: $(PARTITION)-groute $(TOP)-groute
irdrop: $(PARTITION)-irdrop $(TOP)-irdrop

# CI: the partition through global placement, with the placement checks in every mode
ci-flow: $(PARTITION)-place $(PARTITION)-check

# Later stages, not yet written
STUB_TARGETS := $(foreach level,$(PARTITION) $(TOP),$(level)-cts $(level)-route $(level)-final) gds handoff signoff
.PHONY: $(STUB_TARGETS)
$(STUB_TARGETS):
	@echo "$@: this stage has no script yet"
	@exit 1

FORCE:
