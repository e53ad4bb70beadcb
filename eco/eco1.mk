# ECO 1 of release 1.1, which runs at that release's commit b83be09
# The TAP's update registers on the falling edge of TCK, and new revision marks
#
# The patches apply to a copy of the 1.0 sources in the build folder, so that the 1.0 design stays
# whole and make still rebuilds its database. The ECO'd top starts from the 1.0 top's final database.

ECO := ide_rx_eco1
ECO_DIR := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO_COPIED := $(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(sort $(wildcard model/*.sv))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Patched copy
$(ECO_SRC)/sources.sig: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call signature,$(ECO_COPIED) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO_SRC)/sources.sig
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/patched ;

# Synthesis of the patched RTL, with the partition a black box as in 1.0: the reference of the
# ECO's equivalence
$(ECO_DIR)/synth.sig: $(ECO_SRC)/patched flow/sdc/$(TOP).sdc $(SYNTH_SCRIPT) tools/flow.mk FORCE
	$(call signature,$(ECO_RTL_FILES) flow/sdc/$(TOP).sdc $(SYNTH_SCRIPT) tools/flow.mk,$(PARTITION) $(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(TOOL_VERSIONS))

$(ECO_DIR)/synth.v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.sig
	@mkdir -p $(@D)/logs
	$(call synthesize,$(TOP),$(PARTITION),flow/sdc/$(TOP).sdc,$(ECO_DIR))
	@grep -m1 " cells$$" $(ECO_DIR)/synth_cells.rpt

.PHONY: $(ECO)-sources $(ECO)-synth
$(ECO)-sources: $(ECO_SRC)/patched
$(ECO)-synth: $(ECO_DIR)/synth.v

# The ECO on the 1.0 top's final database
# The stage first holds both levels' final DEF and netlist to the SHA-256 recorded with release
# 1.0 (eco/release_1.0.sha256, from the release run at THREADS=8), and stops on any difference, so
# that the ECO never starts from a 1.0 layout other than the signed-off one.
ECO_START := $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.spef
ECO_RELEASED := $(BUILD)/$(PARTITION)/final.def $(BUILD)/$(PARTITION)/final.v $(BUILD)/$(TOP)/final.def $(BUILD)/$(TOP)/final.v

# $(call released_check,folder with both levels' final files,log)
released_check = (cd $(1) && sha256sum --check --strict $(CURDIR)/eco/release_1.0.sha256) > $(2) 2>&1

$(ECO_DIR)/final.sig: $(ECO_START) $(ECO_RELEASED) FORCE
	$(call signature,$(ECO_START) $(ECO_RELEASED) eco/release_1.0.sha256 eco/eco1.tcl $(FLOW_COMMON) flow/$(TOP)/settings.tcl flow/lib/eco.tcl flow/sdc/$(TOP).sdc,$(FLOW_SETTINGS) $(FAST_LIBS))

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sig
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@$(call released_check,$(BUILD),$(CURDIR)/$(ECO_DIR)/logs/released.log) \
	  || { cat $(CURDIR)/$(ECO_DIR)/logs/released.log; echo "ECO stopped: the 1.0 layouts differ from the released ones"; exit 1; }
	@echo "ECO start: both levels' final DEF and netlist are those of release 1.0"
	$(call layout,eco/eco1.tcl,$(ECO_DIR)/logs/eco1.log,$($(TOP)_ENV) $($(TOP)_FAST_ENV) OUT_DIR=$(CURDIR)/$(ECO_DIR) \
	  START_DB=$(CURDIR)/$(BUILD)/$(TOP)/final.odb START_SPEF=$(CURDIR)/$(BUILD)/$(TOP)/final.spef)

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb ;

# The same comparison on a folder of links to the 1.0 files in which the top's netlist is a copy
# with one comment line added passes only if the comparison fails on that file alone
ECO_RELEASED_BAD := $(ECO_DIR)/released-bad
.PHONY: $(ECO)-released-bad
$(ECO)-released-bad:
	@rm -rf $(ECO_RELEASED_BAD)
	@mkdir -p $(ECO_RELEASED_BAD)/$(PARTITION) $(ECO_RELEASED_BAD)/$(TOP)
	@for file in $(PARTITION)/final.def $(PARTITION)/final.v $(TOP)/final.def; do \
	  ln -s $(CURDIR)/$(BUILD)/$$file $(ECO_RELEASED_BAD)/$$file; \
	done
	@{ cat $(BUILD)/$(TOP)/final.v; echo "// changed"; } > $(ECO_RELEASED_BAD)/$(TOP)/final.v
	@if $(call released_check,$(ECO_RELEASED_BAD),$(CURDIR)/$(ECO_RELEASED_BAD)/check.log); then \
	  echo "$@: the comparison passed a changed netlist"; exit 1; \
	elif grep -qx '$(TOP)/final.v: FAILED' $(ECO_RELEASED_BAD)/check.log && [ $$(grep -c ': OK$$' $(ECO_RELEASED_BAD)/check.log) -eq 3 ]; then \
	  echo "$@: the comparison fails the changed top netlist alone"; \
	else \
	  echo "$@: the comparison failed, but not on the changed file alone"; cat $(ECO_RELEASED_BAD)/check.log; exit 1; \
	fi

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(BUILD)/$(PARTITION)/final.gds
	$(PYTHON_EXE) flow/lib/gds.py --def $(ECO_DIR)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BUILD)/$(PARTITION)/views/$(PARTITION).lef --gds $(CELL_GDS) \
	  --block-gds $(BUILD)/$(PARTITION)/final.gds --blackbox 'fake*' \
	  --out $@ > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }

$(ECO_DIR)/layout.png: $(ECO_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(BUILD)/$(PARTITION)/views/$(PARTITION).lef" \
	  DEF=$(ECO_DIR)/final.def IMAGE=$@ WIDTH=1600 $(OPENROAD) -exit flow/lib/picture.tcl > $(ECO_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/picture.log; exit 1; }

.PHONY: $(ECO) $(ECO)-final
$(ECO)-final: $(ECO_DIR)/final.gds $(ECO_DIR)/layout.png
$(ECO): $(ECO)-final $(ECO_DIR)/synth.v

# Views of the ECO'd top for chip integration, one session a corner, from the constraints without
# set_driving_cell as for 1.0
$(ECO_DIR)/views/views.sig: $(ECO_DIR)/final.odb $(BUILD)/$(TOP)/views/views.sdc FORCE
	$(call signature,$(ECO_DIR)/final.odb $(BUILD)/$(TOP)/views/views.sdc $(FLOW_COMMON) flow/$(TOP)/settings.tcl flow/lib/abstract.tcl,$(FLOW_SETTINGS) $(TYPICAL_LIBS) $(FAST_LIBS))

ECO_VIEW_ENV = $($(TOP)_ENV) OUT_DIR=$(CURDIR)/$(ECO_DIR) SDC=$(CURDIR)/$(BUILD)/$(TOP)/views/views.sdc STAGE=final
$(ECO_DIR)/views/$(TOP).lef $(foreach corner,SS TT FF,$(ECO_DIR)/views/$(TOP)_$(corner).lib) &: $(ECO_DIR)/views/views.sig
	@mkdir -p $(ECO_DIR)/views
	$(call layout,flow/lib/abstract.tcl,$(ECO_DIR)/logs/views_SS.log,$(ECO_VIEW_ENV) CORNER=SS)
	$(call layout,flow/lib/abstract.tcl,$(ECO_DIR)/logs/views_TT.log,$(ECO_VIEW_ENV) CORNER=TT \
	  LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS)" BLOCK_LIBS="$(CURDIR)/$(BUILD)/$(PARTITION)/views/$(PARTITION)_TT.lib")
	$(call layout,flow/lib/abstract.tcl,$(ECO_DIR)/logs/views_FF.log,$(ECO_VIEW_ENV) CORNER=FF \
	  LIBS="$(FAST_LIBS) $(MACRO_LIBS)" BLOCK_LIBS="$(CURDIR)/$(BUILD)/$(PARTITION)/views/$(PARTITION)_FF.lib")

# Slack of the touched paths on the 1.0 top and on the ECO'd top, one session a mode and corner.
# It reads the final layouts as they stand and never rebuilds them.
ECO_PATHS_MODES := func tap
.PHONY: $(ECO)-paths
$(ECO)-paths:
	@for file in $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.spef; do \
	  test -f $$file || { echo "$@: no $$file"; exit 1; }; \
	done
	@mkdir -p $(ECO_DIR)/reports
	@for corner in SS FF; do \
	  for mode in $(ECO_PATHS_MODES); do \
	    for level in $(TOP) $(ECO); do \
	      report=$(ECO_DIR)/reports/paths_$${level}_$${mode}_$$corner.rpt; \
	      libs="$(SLOW_LIBS) $(MACRO_LIBS)"; views=$(CURDIR)/$(BUILD)/$(PARTITION)/views/$(PARTITION)_SS.lib; \
	      if [ $$corner = FF ]; then libs="$(FAST_LIBS) $(MACRO_LIBS)"; views=$(CURDIR)/$(BUILD)/$(PARTITION)/views/$(PARTITION)_FF.lib; fi; \
	      $($(TOP)_ENV) THREADS=4 LIBS="$$libs" BLOCK_LIBS="$$views" OUT_DIR=$(CURDIR)/$(ECO_DIR) DATABASE=$(BUILD)/$$level/final.odb \
	        SPEF=$(BUILD)/$$level/final.spef MODE=$$mode CORNER=$$corner LABEL=$$level \
	        $(LAYOUT) -exit eco/eco1_paths.tcl > $$report.log 2>&1 || { tail -5 $$report.log; exit 1; }; \
	      grep -E '^(#|to |from )' $$report.log > $$report; \
	      [ $$(grep -c -E '^(to|from) ' $$report) -eq 15 ] || { echo "$$report: not every path reported"; exit 1; }; \
	      cat $$report; \
	    done; \
	  done; \
	done
