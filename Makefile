# Synthesis and layout of the port partition and the top

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# Threads of every tool run; the layouts repeat exactly only at the same count, and runs/ used 8
THREADS ?= 8
BUILD := build
PARTITION := ide_rx_port
TOP := ide_rx
MODES_ide_rx_port := func shift capture bist
MODES_ide_rx := func shift capture bist tap
.DEFAULT_GOAL := place

include tools/flow.mk
include tools/eqcheck.mk
include tools/sim.mk
include flow/check/check.mk
include tools/gatesim.mk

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

# Open tools for the GDS merge (KLayout's Python module) and the layout picture
PYTHON_EXE ?= python3
OPENROAD ?= openroad

# Physical views of the kit, for the GDS
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x21 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Scripts and settings that every layout stage reads
FLOW_COMMON := flow/lib/setup.tcl tools/flow.mk
FLOW_SETTINGS := $(THREADS) $(SLOW_LIBS) $(MACRO_LIBS) $(TOOL_VERSIONS)

# A level's own routing script, where it has one
route_script = $(if $(wildcard flow/$(1)/route.tcl),flow/$(1)/route.tcl,flow/lib/route.tcl)

# Stage signatures
# A stage is redone when the content of its inputs or its settings changes: each stage's output
# depends on a signature file that is rewritten only when the hash of those inputs differs. Every
# timing stage of a level counts its blocks' views among its inputs, since a new partition can leave
# the top's floorplan unchanged while its timing moves.
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Partition views for the top, written from this stage of the partition
VIEW_STAGE ?= final
PARTITION_VIEWS := $(BUILD)/$(PARTITION)/views/$(PARTITION).lef $(foreach corner,SS TT FF,$(BUILD)/$(PARTITION)/views/$(PARTITION)_$(corner).lib)

# Per level: $(1) level, $(2) hardened blocks, $(3) their LEF, $(4) their slow Liberty, $(5) their
# typical Liberty, $(6) their power from the drop analysis, $(7) their GDS
define level_rules
$(1)_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) LEVEL=$(1) TOP=$(1) \
  OUT_DIR=$(CURDIR)/$(BUILD)/$(1) NETLIST=$(CURDIR)/$(BUILD)/$(1)/synth.v SDC=$(CURDIR)/flow/sdc/$(1).sdc \
  LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" BLOCK_LEFS="$(addprefix $(CURDIR)/,$(3))" BLOCK_LIBS="$(addprefix $(CURDIR)/,$(4))"
$(1)_FAST_ENV := FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" FAST_BLOCK_LIBS="$(addprefix $(CURDIR)/,$(subst _SS.lib,_FF.lib,$(4)))"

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
	$$(call signature,$(BUILD)/$(1)/floorplan.odb $(3) $(4) $(subst _SS.lib,_FF.lib,$(4)) $(FLOW_COMMON) flow/$(1)/settings.tcl flow/lib/place.tcl flow/scan/stitch.tcl flow/sdc/$(1).sdc,$(FLOW_SETTINGS))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sig
	$$(call layout,flow/lib/place.tcl,$(BUILD)/$(1)/logs/place.log,$$($(1)_ENV))

$(BUILD)/$(1)/groute.sig: $(BUILD)/$(1)/place.odb FORCE
	$$(call signature,$(BUILD)/$(1)/place.odb $(3) $(4) $(subst _SS.lib,_FF.lib,$(4)) $(FLOW_COMMON) flow/$(1)/settings.tcl flow/lib/groute.tcl flow/sdc/$(1).sdc,$(FLOW_SETTINGS))

$(BUILD)/$(1)/groute.odb: $(BUILD)/$(1)/groute.sig
	$$(call layout,flow/lib/groute.tcl,$(BUILD)/$(1)/logs/groute.log,$$($(1)_ENV))

# Clock tree and timing repair at both corners
$(BUILD)/$(1)/cts.sig: $(BUILD)/$(1)/place.odb FORCE
	$$(call signature,$(BUILD)/$(1)/place.odb $(3) $(4) $(subst _SS.lib,_FF.lib,$(4)) $(FLOW_COMMON) flow/$(1)/settings.tcl flow/lib/clock.tcl $(wildcard flow/$(1)/clock*.tcl) flow/$(1)/cts.tcl flow/sdc/$(1).sdc,$(FLOW_SETTINGS) $(FAST_LIBS))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sig
	$$(call layout,flow/$(1)/cts.tcl,$(BUILD)/$(1)/logs/cts.log,$$($(1)_ENV) $$($(1)_FAST_ENV))

# Global and detailed route
$(BUILD)/$(1)/route.sig: $(BUILD)/$(1)/cts.odb FORCE
	$$(call signature,$(BUILD)/$(1)/cts.odb $(3) $(4) $(subst _SS.lib,_FF.lib,$(4)) $(FLOW_COMMON) flow/$(1)/settings.tcl $(call route_script,$(1)) flow/sdc/$(1).sdc,$(FLOW_SETTINGS) $(FAST_LIBS))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sig
	@mkdir -p $(BUILD)/$(1)/reports
	$$(call layout,$(call route_script,$(1)),$(BUILD)/$(1)/logs/route.log,$$($(1)_ENV) $$($(1)_FAST_ENV))

# Hold repair on the extracted routes
$(BUILD)/$(1)/eco.sig: $(BUILD)/$(1)/route.odb FORCE
	$$(call signature,$(BUILD)/$(1)/route.odb $(3) $(4) $(subst _SS.lib,_FF.lib,$(4)) $(FLOW_COMMON) flow/$(1)/settings.tcl flow/lib/eco.tcl $(wildcard flow/$(1)/clock*.tcl) flow/$(1)/eco.tcl flow/sdc/$(1).sdc,$(FLOW_SETTINGS) $(FAST_LIBS))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sig
	$$(call layout,flow/$(1)/eco.tcl,$(BUILD)/$(1)/logs/eco.log,$$($(1)_ENV) $$($(1)_FAST_ENV))

# Final database, netlist and parasitics, then the GDS with the cells' and blocks' layouts and a picture
$(BUILD)/$(1)/final.sig: $(BUILD)/$(1)/eco.odb $(7) FORCE
	$$(call signature,$(BUILD)/$(1)/eco.odb $(7) $(FLOW_COMMON) flow/$(1)/settings.tcl flow/lib/final.tcl flow/lib/gds.py flow/lib/picture.tcl,$(FLOW_SETTINGS) $(CELL_GDS))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.sig
	$$(call layout,flow/lib/final.tcl,$(BUILD)/$(1)/logs/final.log,$$($(1)_ENV))

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb ;

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb
	$(PYTHON_EXE) flow/lib/gds.py --def $(BUILD)/$(1)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(3) --gds $(CELL_GDS) $(if $(7),--block-gds $(7)) --blackbox 'fake*' \
	  --out $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

$(BUILD)/$(1)/layout.png: $(BUILD)/$(1)/final.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(3)" DEF=$(BUILD)/$(1)/final.def \
	  IMAGE=$$@ WIDTH=1600 $(OPENROAD) -exit flow/lib/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }

# Routed timing and figures, one session a corner with every mode
$(foreach corner,SS FF,
$(BUILD)/$(1)/reports/final_$(corner).sig: $(BUILD)/$(1)/final.odb FORCE
	$$(call signature,$(BUILD)/$(1)/final.odb $(3) $(4) $(subst _SS.lib,_FF.lib,$(4)) $(FLOW_COMMON) flow/$(1)/settings.tcl flow/lib/final_report.tcl flow/sdc/$(1).sdc,$(corner) $(FLOW_SETTINGS) $(FAST_LIBS))

$(BUILD)/$(1)/reports/final_$(corner).rpt: $(BUILD)/$(1)/reports/final_$(corner).sig
	$$(call layout,flow/lib/final_report.tcl,$(BUILD)/$(1)/logs/report_final_$(corner).log,$$($(1)_ENV) CORNER=$(corner) \
	  $(if $(filter FF,$(corner)),LIBS="$(FAST_LIBS) $(MACRO_LIBS)" BLOCK_LIBS="$(addprefix $(CURDIR)/,$(subst _SS.lib,_FF.lib,$(4)))"))
)

# Timing reports, one session a mode
$(foreach stage,place groute,$(foreach mode,$(MODES_$(1)),
$(BUILD)/$(1)/reports/$(stage)_$(mode).sig: $(BUILD)/$(1)/$(stage).odb FORCE
	$$(call signature,$(BUILD)/$(1)/$(stage).odb $(3) $(4) $(subst _SS.lib,_FF.lib,$(4)) $(FLOW_COMMON) flow/$(1)/settings.tcl flow/lib/report.tcl flow/sdc/$(1).sdc,$(mode) $(FLOW_SETTINGS))

$(BUILD)/$(1)/reports/$(stage)_$(mode).rpt: $(BUILD)/$(1)/reports/$(stage)_$(mode).sig
	$$(call layout,flow/lib/report.tcl,$(BUILD)/$(1)/logs/report_$(stage)_$(mode).log,$$($(1)_ENV) STAGE=$(stage) MODE=$(mode))
))

# Checks of the placed stage, one session a mode
$(foreach mode,$(MODES_$(1)),
$(BUILD)/$(1)/logs/check_place_$(mode).sig: $(BUILD)/$(1)/place.odb FORCE
	$$(call signature,$(BUILD)/$(1)/place.odb $(3) $(4) $(subst _SS.lib,_FF.lib,$(4)) $(FLOW_COMMON) flow/$(1)/settings.tcl flow/lib/check.tcl flow/sdc/$(1).sdc,$(mode) $(FLOW_SETTINGS))

$(BUILD)/$(1)/logs/check_place_$(mode).pass: $(BUILD)/$(1)/logs/check_place_$(mode).sig
	$$(call layout,flow/lib/check.tcl,$(BUILD)/$(1)/logs/check_place_$(mode).log,$$($(1)_ENV) STAGE=place MODE=$(mode))
	@touch $$@
)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-groute $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-reports $(1)-check
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-final: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/layout.png $(foreach corner,SS FF,$(BUILD)/$(1)/reports/final_$(corner).rpt)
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

$(eval $(call level_rules,$(PARTITION),,,,,,))
$(eval $(call level_rules,$(TOP),$(PARTITION),$(BUILD)/$(PARTITION)/views/$(PARTITION).lef,$(BUILD)/$(PARTITION)/views/$(PARTITION)_SS.lib,\
  $(BUILD)/$(PARTITION)/views/$(PARTITION)_TT.lib,$(BUILD)/$(PARTITION)/reports/place_power.txt,$(BUILD)/$(PARTITION)/final.gds))

$(BUILD)/$(PARTITION)/reports/place_power.txt: $(BUILD)/$(PARTITION)/reports/place_irdrop.rpt ;

# Update edge of the TAP on RTL
include tools/tap_edge.mk

# Views of a level: constraints without set_driving_cell, then one session a corner
define view_rules
$(BUILD)/$(1)/views/views.sdc: flow/sdc/$(1).sdc
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

$(BUILD)/$(1)/views/views.sig: $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/views/views.sdc FORCE
	$$(call signature,$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/views/views.sdc $(3) $(subst _SS.lib,_TT.lib,$(3)) $(subst _SS.lib,_FF.lib,$(3)) $(FLOW_COMMON) flow/$(1)/settings.tcl flow/lib/abstract.tcl,$(FLOW_SETTINGS) $(TYPICAL_LIBS) $(FAST_LIBS))

$(BUILD)/$(1)/views/$(1).lef $(foreach corner,SS TT FF,$(BUILD)/$(1)/views/$(1)_$(corner).lib) &: $(BUILD)/$(1)/views/views.sig
	$$(call layout,flow/lib/abstract.tcl,$(BUILD)/$(1)/logs/views_SS.log,$$($(1)_ENV) SDC=$(CURDIR)/$(BUILD)/$(1)/views/views.sdc STAGE=$(2) CORNER=SS)
	$$(call layout,flow/lib/abstract.tcl,$(BUILD)/$(1)/logs/views_TT.log,$$($(1)_ENV) SDC=$(CURDIR)/$(BUILD)/$(1)/views/views.sdc STAGE=$(2) CORNER=TT \
	  LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS)" BLOCK_LIBS="$(addprefix $(CURDIR)/,$(subst _SS.lib,_TT.lib,$(3)))")
	$$(call layout,flow/lib/abstract.tcl,$(BUILD)/$(1)/logs/views_FF.log,$$($(1)_ENV) SDC=$(CURDIR)/$(BUILD)/$(1)/views/views.sdc STAGE=$(2) CORNER=FF \
	  LIBS="$(FAST_LIBS) $(MACRO_LIBS)" BLOCK_LIBS="$(addprefix $(CURDIR)/,$(subst _SS.lib,_FF.lib,$(3)))")
endef

$(eval $(call view_rules,$(PARTITION),$(VIEW_STAGE),))
$(eval $(call view_rules,$(TOP),final,$(BUILD)/$(PARTITION)/views/$(PARTITION)_SS.lib))

# Hand-off to chip integration, for each level: the routed database, GDS, LEF, Liberty at each
# corner, netlist, parasitics and the constraints of each sign-off mode, with a manifest
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVEL_FILES = $(1).odb $(1).gds $(1).lef $(foreach corner,SS TT FF,$(1)_$(corner).lib) $(1).v $(1).spef \
  $(foreach mode,$(MODES_$(1)),$(1)_$(mode).sdc)
HANDOFF_FILES := $(foreach level,$(TOP) $(PARTITION),$(call HANDOFF_LEVEL_FILES,$(level)))

define copy_rule
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(TOP) $(PARTITION),\
  $(eval $(call copy_rule,$(level).odb,$(BUILD)/$(level)/final.odb))\
  $(eval $(call copy_rule,$(level).gds,$(BUILD)/$(level)/final.gds))\
  $(eval $(call copy_rule,$(level).lef,$(BUILD)/$(level)/views/$(level).lef))\
  $(foreach corner,SS TT FF,$(eval $(call copy_rule,$(level)_$(corner).lib,$(BUILD)/$(level)/views/$(level)_$(corner).lib)))\
  $(eval $(call copy_rule,$(level).v,$(BUILD)/$(level)/final.v))\
  $(eval $(call copy_rule,$(level).spef,$(BUILD)/$(level)/final.spef)))

# $(call handoff_sdc_rule,level,mode)
define handoff_sdc_rule
$(HANDOFF)/$(1)_$(2).sdc: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/sdc/$(1).sdc flow/lib/handoff_sdc.tcl
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	$$(call layout,flow/lib/handoff_sdc.tcl,$(BUILD)/$(1)/logs/handoff_$(2).log,$$($(1)_ENV) MODE=$(2) SDC_OUT=$(CURDIR)/$$@)
endef
$(foreach mode,$(MODES_$(TOP)),$(eval $(call handoff_sdc_rule,$(TOP),$(mode))))
$(foreach mode,$(MODES_$(PARTITION)),$(eval $(call handoff_sdc_rule,$(PARTITION),$(mode))))

$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@cd $(HANDOFF) && { echo "# ide_rx release 1.2 hand-off: file, bytes, SHA-256"; \
	  for file in $(HANDOFF_FILES); do echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; done; } > MANIFEST
	@echo "Hand-off: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"

.PHONY: views synth floorplan place groute cts route eco final gds handoff irdrop ci-flow FORCE
views: $(PARTITION_VIEWS)
synth: $(PARTITION)-synth $(TOP)-synth
floorplan: $(PARTITION)-floorplan $(TOP)-floorplan
place: $(PARTITION)-place $(TOP)-place
groute: $(PARTITION)-groute $(TOP)-groute
cts: $(PARTITION)-cts $(TOP)-cts
route: $(PARTITION)-route $(TOP)-route
eco: $(PARTITION)-eco $(TOP)-eco
final: $(PARTITION)-final $(TOP)-final
gds: $(BUILD)/$(PARTITION)/final.gds $(BUILD)/$(TOP)/final.gds
handoff: $(HANDOFF)/MANIFEST
irdrop: $(PARTITION)-irdrop $(TOP)-irdrop

# CI: the partition through global placement, with the placement checks in every mode
ci-flow: $(PARTITION)-place $(PARTITION)-check

# Sign-off of release 1.2: both levels to GDS with the hand-off views, the sign-off command on the
# partition and then on the top, and the project's own checks of what the command does not measure,
# each with the bad case that it must fail. The partition's run starts as soon as its layout is
# final and goes on while the top is laid out and the own checks run. The top's run starts once the
# partition's has ended, since its levels check reads the partition's report. The timed netlist
# simulations run in two lanes, one a corner, beside the own checks and the top's run. Every step
# runs and is reported, and the target fails if any step fails. SIGNOFF OPEN (all misses pending)
# exits 0 and is reported as such, not as signed off.
# SIGNOFF_FLAGS: --record writes each level's figures to runs/signoff.csv; the release run
# (make release) gives --release instead, whose bars compare the figures with that file.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_FLAGS ?= --record
# Cores for each level's sign-off run; the partition's runs take more memory per core
SIGNOFF_JOBS_PARTITION ?= 6
SIGNOFF_JOBS_TOP_ALONE ?= 10
SIGNOFF_CHECKS := targets check-targets-bad scan-wire scan-wire-bad flat-timing flat-timing-bad measures measures-bad \
  endpoint-slack endpoint-slack-bad scan-shift scan-shift-bad scan-capture scan-capture-bad bist-netlist bist-netlist-faulty \
  reset-x reset-x-bad reset-x-netlist reset-x-netlist-bad tap-edge tap-edge-bad tap-edge-poppy tap-edge-bad-poppy \
  tap-edge-netlist tap-edge-netlist-bad \
  port-checks port-checks-bad
SIGNOFF_TIMED_SS := scan-capture-timed-SS bist-netlist-timed-SS bist-netlist-timed-faulty-SS
SIGNOFF_TIMED_FF := scan-capture-timed-FF bist-netlist-timed-FF bist-netlist-timed-faulty-FF

# The bench's twelve runs with the port checks bound into every partition, and their bad inputs
.PHONY: port-checks port-checks-bad
port-checks:
	$(MAKE) --no-print-directory bench BENCH_CHECKS=1
port-checks-bad:
	$(MAKE) --no-print-directory bench-checks-bad BENCH_CHECKS=1

# One level's sign-off run, its verdict line, and a status of 0 only for SIGNOFF PASS
define SIGNOFF_LEVEL
signoff run -j $(2) $(SIGNOFF_FLAGS) signoff/$(1).toml --out $(SIGNOFF_DIR)/$(1) > $(SIGNOFF_DIR)/$(1).log 2>&1; \
code=$$?; \
verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_DIR)/$(1).log | tail -1); \
echo "$${verdict:-SIGNOFF ERROR $(1): no verdict} (exit $$code, log $(SIGNOFF_DIR)/$(1).log)"; \
case "$$verdict" in "SIGNOFF PASS"*) exit 0 ;; *) exit 1 ;; esac
endef

# One lane of checks, one after the other, each reported with PASS or FAIL; a status of 0 only if all pass
define CHECK_LANE
status=0; \
for check in $(1); do \
  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1 < /dev/null; then \
    echo "PASS $$check"; \
  else \
    echo "FAIL $$check, see $(SIGNOFF_DIR)/$$check.log"; \
    status=1; \
  fi; \
done; \
exit $$status
endef

.PHONY: signoff release
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	$(MAKE) --no-print-directory $(PARTITION)-final > $(SIGNOFF_DIR)/layout-$(PARTITION).log 2>&1 \
	  || { echo "FAIL layout of $(PARTITION), see $(SIGNOFF_DIR)/layout-$(PARTITION).log"; \
	       tail -20 $(SIGNOFF_DIR)/layout-$(PARTITION).log; exit 1; }; \
	echo "PASS layout of $(PARTITION): final GDS"; \
	( $(call SIGNOFF_LEVEL,$(PARTITION),$(SIGNOFF_JOBS_PARTITION)) ) > $(SIGNOFF_DIR)/verdict-$(PARTITION).txt & \
	partition_run=$$!; \
	if $(MAKE) --no-print-directory final handoff > $(SIGNOFF_DIR)/layout.log 2>&1 < /dev/null; then \
	  echo "PASS layout: both levels to GDS, hand-off in $(HANDOFF)"; \
	else \
	  echo "FAIL layout, see $(SIGNOFF_DIR)/layout.log"; tail -20 $(SIGNOFF_DIR)/layout.log; \
	  wait $$partition_run; cat $(SIGNOFF_DIR)/verdict-$(PARTITION).txt; exit 1; \
	fi; \
	( $(call CHECK_LANE,$(SIGNOFF_TIMED_SS)) ) > $(SIGNOFF_DIR)/lane-SS.txt 2>&1 & \
	lane_ss=$$!; \
	( $(call CHECK_LANE,$(SIGNOFF_TIMED_FF)) ) > $(SIGNOFF_DIR)/lane-FF.txt 2>&1 & \
	lane_ff=$$!; \
	( $(call CHECK_LANE,$(SIGNOFF_CHECKS)) ) || status=1; \
	wait $$partition_run || status=1; \
	cat $(SIGNOFF_DIR)/verdict-$(PARTITION).txt; \
	( $(call SIGNOFF_LEVEL,$(TOP),$(SIGNOFF_JOBS_TOP_ALONE)) ) || status=1; \
	wait $$lane_ss || status=1; \
	wait $$lane_ff || status=1; \
	cat $(SIGNOFF_DIR)/lane-SS.txt $(SIGNOFF_DIR)/lane-FF.txt; \
	exit $$status

# The project's own checks alone, as make signoff runs them; the layouts are brought up to date
# first, so that the lanes never build them side by side
.PHONY: own-checks
own-checks:
	@mkdir -p $(SIGNOFF_DIR)
	@$(MAKE) --no-print-directory final > $(SIGNOFF_DIR)/layout.log 2>&1 < /dev/null \
	  || { echo "FAIL layout, see $(SIGNOFF_DIR)/layout.log"; tail -20 $(SIGNOFF_DIR)/layout.log; exit 1; }
	@status=0; \
	( $(call CHECK_LANE,$(SIGNOFF_TIMED_SS)) ) > $(SIGNOFF_DIR)/lane-SS.txt 2>&1 & \
	lane_ss=$$!; \
	( $(call CHECK_LANE,$(SIGNOFF_TIMED_FF)) ) > $(SIGNOFF_DIR)/lane-FF.txt 2>&1 & \
	lane_ff=$$!; \
	( $(call CHECK_LANE,$(SIGNOFF_CHECKS)) ) || status=1; \
	wait $$lane_ss || status=1; \
	wait $$lane_ff || status=1; \
	cat $(SIGNOFF_DIR)/lane-SS.txt $(SIGNOFF_DIR)/lane-FF.txt; \
	exit $$status

# Release: the same run with the release bars (nothing may be open, figures as recorded)
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

FORCE:

# Floorplan and scan targets of the placed partition
TARGETS_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow LEVEL=$(PARTITION) CHECK_LAYOUT=$(1) \
  openroad -exit -no_init -no_splash -threads 2 flow/check/targets.tcl
BAD_LAYOUT := $(BUILD)/check/bad/$(PARTITION).def

$(BUILD)/$(PARTITION)/place.def: $(BUILD)/$(PARTITION)/place.odb ;

.PHONY: check-targets check-targets-bad
check-targets: $(BUILD)/$(PARTITION)/place.def
	$(call TARGETS_CHECK,$<)

# The same targets on both levels' final layouts
.PHONY: targets
targets: $(FINAL_DIR_$(PARTITION))/final.def $(FINAL_DIR_$(TOP))/final.def
	@mkdir -p $(BUILD)/check
	@status=0; \
	for level in $(PARTITION) $(TOP); do \
	  lefs=""; \
	  blocks=""; \
	  layout=$(FINAL_DIR_$(PARTITION))/final.def; \
	  if [ $$level = $(TOP) ]; then \
	    lefs=$(BUILD)/$(PARTITION)/views/$(PARTITION).lef; blocks=$(FINAL_DIR_$(PARTITION))/final.def; layout=$(FINAL_DIR_$(TOP))/final.def; \
	  fi; \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow LEVEL=$$level CHECK_LAYOUT=$$layout BLOCK_LEFS="$$lefs" \
	    CHECK_BLOCK_DEFS="$$blocks" \
	    openroad -exit -no_init -no_splash -threads 2 flow/check/targets.tcl > $(BUILD)/check/targets_$$level.log 2>&1 || status=1; \
	  grep -E '^(Checking|PASS|FAIL|[0-9]+ passed)' $(BUILD)/check/targets_$$level.log; \
	done; \
	exit $$status

# The same check on a copy with four planted faults passes only if it runs to its end and fails
# each of the four items
check-targets-bad: $(BUILD)/$(PARTITION)/place.def
	@mkdir -p $(dir $(BAD_LAYOUT))
	PLATFORM_DIR=$(PLATFORM_DIR) GOOD_LAYOUT=$< BAD_LAYOUT=$(BAD_LAYOUT) \
	  openroad -exit -no_init -no_splash tests/cases/targets_bad_partition.tcl > $(BUILD)/check/bad/faults.log 2>&1 \
	  || { tail -20 $(BUILD)/check/bad/faults.log; exit 1; }
	@$(call TARGETS_CHECK,$(BAD_LAYOUT)) > $(BUILD)/check/bad/check.log 2>&1; \
	status=$$?; \
	cat $(BUILD)/check/bad/check.log; \
	missed=""; \
	for item in pin_sides macro_orientation scan_chains routing_layers; do \
	  grep -q "^FAIL $$item " $(BUILD)/check/bad/check.log || missed="$$missed $$item"; \
	done; \
	if [ $$status -ne 0 ] && [ -z "$$missed" ] && grep -Eqx '[0-9]+ passed, [1-9][0-9]* failed' $(BUILD)/check/bad/check.log; then \
	  echo "$@: the check fails the bad layout on all four planted faults"; \
	else \
	  echo "$@: the check passed a planted fault or did not finish (exit $$status, not failed:$${missed:- none})"; \
	  exit 1; \
	fi

# Scan wire of the die on both routed levels: the partition's run gives its figures, and the top's
# run judges the die with them; and the same check with a partition whose chains were rethreaded to
# cross the block, which passes only if the check fails the die on its figure
SCAN_WIRE_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LAYOUT=$(1) CHECK_GUIDE=$(2) BLOCK_LEFS="$(3)" $(4) \
  openroad -exit -no_init -no_splash -threads 2 flow/check/scan_wire.tcl
SCAN_WIRE_BAD := $(BUILD)/check/scan_wire_bad
# The figures line of a block's run, as MASTER scan_um signal_um; empty if the run printed none
scan_wire_figures = $$(sed -n 's/^figures scan_wire \([^ ]*\) \([0-9.]*\) \([0-9.]*\)$$/\1 \2 \3/p' $(1))

.PHONY: scan-wire scan-wire-bad
scan-wire: $(FINAL_DIR_$(PARTITION))/final.def $(FINAL_DIR_$(TOP))/final.def
	@mkdir -p $(BUILD)/check
	@status=0; \
	$(call SCAN_WIRE_CHECK,$(FINAL_DIR_$(PARTITION))/final.def,$(BUILD)/$(PARTITION)/route.guide,,BLOCK_ONLY=1) \
	  > $(BUILD)/check/scan_wire_$(PARTITION).log 2>&1 || status=1; \
	figures="$(call scan_wire_figures,$(BUILD)/check/scan_wire_$(PARTITION).log)"; \
	if [ -z "$$figures" ]; then echo "FAIL scan_wire: no figures from $(PARTITION), see $(BUILD)/check/scan_wire_$(PARTITION).log"; status=1; fi; \
	$(call SCAN_WIRE_CHECK,$(FINAL_DIR_$(TOP))/final.def,$(BUILD)/$(TOP)/route.guide,$(BUILD)/$(PARTITION)/views/$(PARTITION).lef,BLOCK_FIGURES="$$figures") \
	  > $(BUILD)/check/scan_wire_$(TOP).log 2>&1 || status=1; \
	grep -h -E '^(Checking|note scan_wire|PASS|FAIL|[0-9]+ passed)' $(BUILD)/check/scan_wire_$(PARTITION).log $(BUILD)/check/scan_wire_$(TOP).log; \
	exit $$status

scan-wire-bad: $(BUILD)/$(PARTITION)/groute.def $(FINAL_DIR_$(TOP))/final.def
	@mkdir -p $(SCAN_WIRE_BAD)
	PLATFORM_DIR=$(PLATFORM_DIR) GOOD_LAYOUT=$< BAD_LAYOUT=$(SCAN_WIRE_BAD)/$(PARTITION).def BAD_GUIDE=$(SCAN_WIRE_BAD)/$(PARTITION).guide \
	  openroad -exit -no_init -no_splash -threads 2 tests/cases/scan_wire_bad.tcl > $(SCAN_WIRE_BAD)/layout.log 2>&1 \
	  || { tail -20 $(SCAN_WIRE_BAD)/layout.log; exit 1; }
	@$(call SCAN_WIRE_CHECK,$(SCAN_WIRE_BAD)/$(PARTITION).def,$(SCAN_WIRE_BAD)/$(PARTITION).guide,,BLOCK_ONLY=1) > $(SCAN_WIRE_BAD)/block.log 2>&1; \
	figures="$(call scan_wire_figures,$(SCAN_WIRE_BAD)/block.log)"; \
	grep -E '^(Checking|note scan_wire|FAIL)' $(SCAN_WIRE_BAD)/block.log; \
	if [ -z "$$figures" ]; then echo "$@: no figures from the rethreaded partition"; exit 1; fi; \
	$(call SCAN_WIRE_CHECK,$(FINAL_DIR_$(TOP))/final.def,$(BUILD)/$(TOP)/route.guide,$(BUILD)/$(PARTITION)/views/$(PARTITION).lef,BLOCK_FIGURES="$$figures") \
	  > $(SCAN_WIRE_BAD)/check.log 2>&1; \
	status=$$?; \
	grep -E '^(Checking|note scan_wire|PASS|FAIL|[0-9]+ passed)' $(SCAN_WIRE_BAD)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL scan_wire [0-9.]*% of the die .* because scan wire' $(SCAN_WIRE_BAD)/check.log; then \
	  echo "$@: the check fails the die with the rethreaded chains on its scan wire"; \
	else \
	  echo "$@: the check passed the die with the rethreaded chains or did not measure it (exit $$status)"; \
	  exit 1; \
	fi

$(BUILD)/$(PARTITION)/groute.def: $(BUILD)/$(PARTITION)/groute.odb ;

# Constraints and taps of each level before routing: the partition as CI places it, the top on its
# placed layout where that is newer than its netlist, else on the netlist. SIGNOFF PARTIAL is the
# best verdict of such a run and exits 0.
.PHONY: early early-$(PARTITION) early-$(TOP)
early: early-$(PARTITION) early-$(TOP)

early-$(PARTITION): $(BUILD)/$(PARTITION)/place.def
	signoff run -j $(THREADS) signoff/$(PARTITION).toml --early $< --out $(BUILD)/signoff/early-$(PARTITION)

early-$(TOP): $(BUILD)/$(TOP)/synth.v
	layout=$<; \
	if [ $(BUILD)/$(TOP)/place.def -nt $< ]; then layout=$(BUILD)/$(TOP)/place.def; fi; \
	signoff run -j $(THREADS) signoff/$(TOP).toml --early $$layout --out $(BUILD)/signoff/early-$(TOP)

# CI: every step runs and is judged, whatever the others give; independent steps run side by side
# (CI_JOBS=1 runs them one after the other). The steps that read the placed partition run after the
# flow and never rebuild it, so a failed flow fails them at once. Each step's own make runs its
# stages one at a time.
CI_DIR := $(BUILD)/ci
CI_JOBS ?= 4
CI_THREADS ?= 4
CI_KEEP_LAYOUT := -o $(BUILD)/$(PARTITION)/place.odb -o $(BUILD)/$(PARTITION)/synth.v
CI_STEPS := lock signoff-$(PARTITION) signoff-$(TOP) flow equivalence early-$(PARTITION) early-$(TOP) \
  check-targets check-targets-bad reset-x docs
CI_AFTER_FLOW := equivalence early-$(PARTITION) check-targets check-targets-bad

ci_command.lock = signoff lock
ci_command.signoff-$(PARTITION) = signoff run -j $(THREADS) signoff/$(PARTITION).toml --only lock,design,bench,coverage,mutants \
  --out $(BUILD)/signoff/ci-$(PARTITION)
ci_command.signoff-$(TOP) = signoff run -j $(THREADS) signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-$(TOP) \
  && MAKEFLAGS= $(MAKE) tap-edge-poppy tap-edge-bad-poppy
ci_command.flow = MAKEFLAGS= $(MAKE) ci-flow
ci_command.equivalence = MAKEFLAGS= $(MAKE) $(CI_KEEP_LAYOUT) $(PARTITION)-equivalence
ci_command.early-$(PARTITION) = MAKEFLAGS= $(MAKE) $(CI_KEEP_LAYOUT) early-$(PARTITION)
ci_command.early-$(TOP) = MAKEFLAGS= $(MAKE) early-$(TOP)
ci_command.check-targets = MAKEFLAGS= $(MAKE) $(CI_KEEP_LAYOUT) check-targets
ci_command.check-targets-bad = MAKEFLAGS= $(MAKE) $(CI_KEEP_LAYOUT) check-targets-bad
ci_command.reset-x = MAKEFLAGS= $(MAKE) reset-x reset-x-bad
ci_command.docs = for document in doc/*.rst; do echo $$document; python3 -m docutils --halt=warning $$document /dev/null || exit 1; done

define ci_step
.PHONY: ci-step-$(1)
ci-step-$(1): $(if $(filter $(1),$(CI_AFTER_FLOW)),ci-step-flow)
	@mkdir -p $(CI_DIR)
	@echo "ci: $(1) started, log in $(CI_DIR)/$(1).log"
	@start=$$$$(date +%s); \
	{ $$(ci_command.$(1)); } > $(CI_DIR)/$(1).log 2>&1 < /dev/null; \
	status=$$$$?; \
	if [ $$$$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$$$verdict $(1)" > $(CI_DIR)/$(1).result; \
	echo "ci: $(1) $$$$verdict (exit $$$$status) after $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach step,$(CI_STEPS),$(eval $(call ci_step,$(step))))

.PHONY: ci ci-steps
ci-steps: $(addprefix ci-step-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.result
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) THREADS=$(CI_THREADS) ci-steps; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	passed=0; \
	failed=0; \
	for step in $(CI_STEPS); do \
	  result=$$(cat $(CI_DIR)/$$step.result 2>/dev/null || echo "FAIL $$step"); \
	  echo "$$result"; \
	  case "$$result" in PASS*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
