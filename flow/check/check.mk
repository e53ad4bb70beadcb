# Flat timing across both levels, and the layout figures that sign-off does not measure

FLAT_DIR = $(BUILD)/flat

# Final files of each level; a copy kept elsewhere can be named on the command line
FINAL_DIR_$(TOP) ?= $(BUILD)/$(TOP)
FINAL_DIR_$(PARTITION) ?= $(BUILD)/$(PARTITION)
FLAT_INPUTS = $(foreach level,$(TOP) $(PARTITION),$(FINAL_DIR_$(level))/final.v $(FINAL_DIR_$(level))/final.spef)
FLAT_LIBS_SS = $(SLOW_LIBS) $(MACRO_LIBS)
FLAT_LIBS_FF = $(FAST_LIBS) $(MACRO_LIBS)
FLAT_FAULTS = tests/cases/flat_timing_slow_partition.tcl

# $(call flat_timing_corner,corner,output folder,modes,faults)
# One session a mode, then the corner's report from their lines. A mode whose session did not
# finish gets a failed item of its own.
define flat_timing_corner
	@rm -rf $(2)/$(1)
	@mkdir -p $(2)/$(1)
	@for mode in $(3); do \
	  echo "flat timing at $(1) in $$mode, log in $(2)/$(1)/$$mode.log"; \
	  LIBS="$(FLAT_LIBS_$(1))" CORNER=$(1) MODE=$$mode TOP=$(TOP) PARTITION=$(PARTITION) SDC=flow/sdc/$(TOP).sdc \
	    TOP_NETLIST=$(FINAL_DIR_$(TOP))/final.v TOP_SPEF=$(FINAL_DIR_$(TOP))/final.spef \
	    PARTITION_NETLIST=$(FINAL_DIR_$(PARTITION))/final.v PARTITION_SPEF=$(FINAL_DIR_$(PARTITION))/final.spef \
	    FAULTS=$(4) THREADS=$(THREADS) REPORT=$(2)/$(1)/$$mode.rpt \
	    $(LAYOUT) -exit flow/check/flat_timing.tcl > $(2)/$(1)/$$mode.log 2>&1 < /dev/null \
	    || echo "flat timing at $(1) in $$mode: exit $$?"; \
	done
	@report=$(2)/flat_timing_$(1).rpt; \
	{ \
	  echo "# flat timing of $(TOP) at $(1), one session a mode"; \
	  grep -h '^input ' $(2)/$(1)/$(firstword $(3)).rpt 2>/dev/null; \
	  for mode in $(3); do \
	    grep -hE '^(PASS|FAIL|note) ' $(2)/$(1)/$$mode.rpt 2>/dev/null; \
	    grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(2)/$(1)/$$mode.rpt 2>/dev/null \
	      || echo "FAIL run/$$mode not finished, see $(2)/$(1)/$$mode.log"; \
	  done; \
	} > $$report; \
	echo "$$(grep -c '^PASS ' $$report) passed, $$(grep -c '^FAIL ' $$report) failed" >> $$report
endef

# Each mode gives three items (parasitics, setup, hold) and the main mode one more (skew)
.PHONY: flat-timing flat-timing-bad
flat-timing: $(FLAT_INPUTS)
	$(call flat_timing_corner,SS,$(FLAT_DIR),$(MODES_$(TOP)),)
	$(call flat_timing_corner,FF,$(FLAT_DIR),$(MODES_$(TOP)),)
	@status=0; \
	items=$$(( 3 * $(words $(MODES_$(TOP))) + 1 )); \
	for corner in SS FF; do \
	  cat $(FLAT_DIR)/flat_timing_$$corner.rpt; \
	  echo; \
	  grep -qx "$$items passed, 0 failed" $(FLAT_DIR)/flat_timing_$$corner.rpt || status=1; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "$@: setup, hold and skew met in every mode at SS and FF"; \
	else \
	  echo "$@: missed, or not measured in full"; \
	fi; \
	exit $$status

# The same check with the last partition copy timed at twice its cell delays passes only if it runs
# to its end and fails setup, hold and skew
flat-timing-bad: $(FLAT_INPUTS) $(FLAT_FAULTS)
	$(call flat_timing_corner,SS,$(FLAT_DIR)/bad,func,$(FLAT_FAULTS))
	@report=$(FLAT_DIR)/bad/flat_timing_SS.rpt; \
	cat $$report; \
	missed=""; \
	for item in setup/func hold/func skew/clk_core; do \
	  grep -q "^FAIL $$item " $$report || missed="$$missed $$item"; \
	done; \
	if [ -z "$$missed" ] && ! grep -qE 'not (finished|measured)' $$report; then \
	  echo "$@: the check fails the slowed partition on setup, hold and skew"; \
	else \
	  echo "$@: the check passed a planted fault or did not finish (not failed:$${missed:- none})"; \
	  exit 1; \
	fi

# $(call measure_level,level,database,output folder): the level's report; a session that did not
# finish gets a failed item
define measure_level
	@mkdir -p $(3)
	@rm -f $(3)/$(1).rpt
	@DATABASE=$(2) LEVEL=$(1) REPORT=$(3)/$(1).rpt $(LAYOUT) -exit flow/check/measures.tcl > $(3)/$(1).log 2>&1 < /dev/null; \
	grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(3)/$(1).rpt 2>/dev/null \
	  || echo "FAIL run/$(1) not finished, see $(3)/$(1).log" >> $(3)/$(1).rpt
endef

# Items of each level; the top's utilization is recorded without a verdict
MEASURES_ITEMS_$(PARTITION) := utilization slvt hold_buffers
MEASURES_ITEMS_$(TOP) := slvt hold_buffers

.PHONY: measures measures-bad
measures: $(FINAL_DIR_$(PARTITION))/final.odb $(FINAL_DIR_$(TOP))/final.odb
	$(call measure_level,$(PARTITION),$(FINAL_DIR_$(PARTITION))/final.odb,$(FLAT_DIR)/measures)
	$(call measure_level,$(TOP),$(FINAL_DIR_$(TOP))/final.odb,$(FLAT_DIR)/measures)
	@status=0; \
	$(foreach level,$(PARTITION) $(TOP), \
	  cat $(FLAT_DIR)/measures/$(level).rpt; \
	  echo; \
	  grep -q '^FAIL ' $(FLAT_DIR)/measures/$(level).rpt && status=1; \
	  for item in $(MEASURES_ITEMS_$(level)); do \
	    grep -q "^PASS $$item/$(level) " $(FLAT_DIR)/measures/$(level).rpt || status=1; \
	  done;) \
	if [ $$status -eq 0 ]; then \
	  echo "$@: utilization, SLVT share and hold-buffer area within their limits at both levels"; \
	else \
	  echo "$@: a figure is over its limit, or was not measured"; \
	fi; \
	exit $$status

# The partition's final database with SLVT twins swapped in and hold buffers added passes only if
# the measures run to their end and fail all three items
MEASURES_BAD = $(FLAT_DIR)/bad/$(PARTITION)_excess.odb

measures-bad: $(FINAL_DIR_$(PARTITION))/final.odb tests/cases/measures_excess.tcl
	@mkdir -p $(dir $(MEASURES_BAD))
	@GOOD_DATABASE=$< BAD_DATABASE=$(MEASURES_BAD) $(LAYOUT) -exit tests/cases/measures_excess.tcl \
	  > $(FLAT_DIR)/bad/excess.log 2>&1 < /dev/null || { tail -20 $(FLAT_DIR)/bad/excess.log; exit 1; }
	$(call measure_level,$(PARTITION),$(MEASURES_BAD),$(FLAT_DIR)/bad)
	@report=$(FLAT_DIR)/bad/$(PARTITION).rpt; \
	cat $$report; \
	missed=""; \
	for item in $(MEASURES_ITEMS_$(PARTITION)); do \
	  grep -q "^FAIL $$item/$(PARTITION) " $$report || missed="$$missed $$item"; \
	done; \
	if [ -z "$$missed" ] && ! grep -q '^FAIL run/' $$report; then \
	  echo "$@: the measures fail the planted excess on all three items"; \
	else \
	  echo "$@: the measures passed a planted excess or did not finish (not failed:$${missed:- none})"; \
	  exit 1; \
	fi

# Pin positions and clock arrivals of the routed top at each corner, for the integration notes.
# The layout is named in the recipe and not as a prerequisite, so that no layout is rebuilt here.
INTERFACE_LIBS_SS = $(SLOW_LIBS)
INTERFACE_LIBS_TT = $(TYPICAL_LIBS)
INTERFACE_LIBS_FF = $(FAST_LIBS)

.PHONY: interface
interface:
	@mkdir -p $(BUILD)/interface
	@for input in $(FINAL_DIR_$(TOP))/final.odb $(FINAL_DIR_$(TOP))/final.spef; do \
	  test -f $$input || { echo "FAIL interface: no $$input"; exit 1; }; \
	done
	@for corner in SS TT FF; do \
	  libs="$(INTERFACE_LIBS_SS) $(MACRO_LIBS) $(FINAL_DIR_$(PARTITION))/views/$(PARTITION)_SS.lib"; \
	  [ $$corner = TT ] && libs="$(INTERFACE_LIBS_TT) $(MACRO_LIBS) $(FINAL_DIR_$(PARTITION))/views/$(PARTITION)_TT.lib"; \
	  [ $$corner = FF ] && libs="$(INTERFACE_LIBS_FF) $(MACRO_LIBS) $(FINAL_DIR_$(PARTITION))/views/$(PARTITION)_FF.lib"; \
	  LIBS="$$libs" CORNER=$$corner DATABASE=$(FINAL_DIR_$(TOP))/final.odb SPEF=$(FINAL_DIR_$(TOP))/final.spef \
	    SDC=flow/sdc/$(TOP).sdc THREADS=$(THREADS) REPORT=$(BUILD)/interface/$$corner.rpt \
	    $(LAYOUT) -exit flow/check/interface.tcl > $(BUILD)/interface/$$corner.log 2>&1 < /dev/null \
	    || { echo "FAIL interface at $$corner: $$(tail -1 $(BUILD)/interface/$$corner.log)"; exit 1; }; \
	  cat $(BUILD)/interface/$$corner.rpt; \
	done

# The scan_en window that the tester must keep around each capture edge, at SS and FF, both levels
# linked cell by cell (no layout is rebuilt here)
.PHONY: scan-enable
scan-enable:
	@mkdir -p $(BUILD)/interface
	@for input in $(FLAT_INPUTS); do \
	  test -f $$input || { echo "FAIL scan-enable: no $$input"; exit 1; }; \
	done
	@for corner in SS FF; do \
	  libs="$(FLAT_LIBS_SS)"; [ $$corner = FF ] && libs="$(FLAT_LIBS_FF)"; \
	  LIBS="$$libs" CORNER=$$corner TOP=$(TOP) PARTITION=$(PARTITION) SDC=flow/sdc/$(TOP).sdc \
	    TOP_NETLIST=$(FINAL_DIR_$(TOP))/final.v TOP_SPEF=$(FINAL_DIR_$(TOP))/final.spef \
	    PARTITION_NETLIST=$(FINAL_DIR_$(PARTITION))/final.v PARTITION_SPEF=$(FINAL_DIR_$(PARTITION))/final.spef \
	    THREADS=$(THREADS) REPORT=$(BUILD)/interface/scan_enable_$$corner.rpt \
	    $(LAYOUT) -exit flow/check/scan_enable.tcl > $(BUILD)/interface/scan_enable_$$corner.log 2>&1 < /dev/null \
	    || { echo "FAIL scan-enable at $$corner: $$(grep -m1 -i error $(BUILD)/interface/scan_enable_$$corner.log || tail -1 $(BUILD)/interface/scan_enable_$$corner.log)"; exit 1; }; \
	  cat $(BUILD)/interface/scan_enable_$$corner.rpt; \
	done
