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

# The partition's final database with SLVT twins swapped in and cells added passes only if the
# measures run to their end and fail all three items. The hold item fails there only if the ECO
# stage's delay cells count as hold cells.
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

# Setup slack of the top at its register endpoints and output ports, at SS, TT and FF in every mode,
# one session a mode and corner. The scan chains' exit lockup latches borrow time, so the top's own
# worst slack reads 0.0 ps in every mode with a 1 ns core clock; their D pins are listed apart.
# The layouts are named in the recipes and not as prerequisites, so that no layout is rebuilt here.
ENDPOINT_FINAL_DIR ?= $(FINAL_DIR_$(TOP))
ENDPOINT_DIR ?= $(BUILD)/endpoint_slack/$(notdir $(ENDPOINT_FINAL_DIR))
ENDPOINT_CORNERS := SS TT FF
ENDPOINT_LIBS_SS = $(SLOW_LIBS) $(MACRO_LIBS) $(FINAL_DIR_$(PARTITION))/views/$(PARTITION)_SS.lib
ENDPOINT_LIBS_TT = $(TYPICAL_LIBS) $(MACRO_LIBS) $(FINAL_DIR_$(PARTITION))/views/$(PARTITION)_TT.lib
ENDPOINT_LIBS_FF = $(FAST_LIBS) $(MACRO_LIBS) $(FINAL_DIR_$(PARTITION))/views/$(PARTITION)_FF.lib
ENDPOINT_INPUTS = $(ENDPOINT_FINAL_DIR)/final.v $(ENDPOINT_FINAL_DIR)/final.spef \
  $(foreach corner,$(ENDPOINT_CORNERS),$(FINAL_DIR_$(PARTITION))/views/$(PARTITION)_$(corner).lib)

# OCV of the specification each way, and each clock's uncertainty in the mode (name:hold:setup, ps)
# from the limits, which the constraints must carry
ENDPOINT_OCV := 0.05
ENDPOINT_LIMITS := signoff/$(TOP).limits.toml
ENDPOINT_UNCERTAINTY := import sys, tomllib; \
  limits = tomllib.load(open(sys.argv[1], "rb")); \
  print(" ".join("%s:%g:%g" % (clock["name"], 1000 * clock["uncertainty_ns"][0], 1000 * clock["uncertainty_ns"][1]) \
    for clock in limits["timing"]["clock"] if sys.argv[2] in clock.get("modes", [sys.argv[2]])))

# $(call endpoint_slack_session,mode,corner,output folder,constraints,limits,parasitics): a shell
# command
define endpoint_slack_session
mkdir -p $(3)/$(1); \
rm -f $(3)/$(1)/$(2).rpt; \
libs="$(ENDPOINT_LIBS_SS)"; \
[ $(2) = TT ] && libs="$(ENDPOINT_LIBS_TT)"; \
[ $(2) = FF ] && libs="$(ENDPOINT_LIBS_FF)"; \
uncertainty=$$(python3 -c '$(ENDPOINT_UNCERTAINTY)' $(5) $(1)) || uncertainty=""; \
echo "endpoint slack at $(2) in $(1), log in $(3)/$(1)/$(2).log"; \
LIBS="$$libs" CORNER=$(2) MODE=$(1) TOP=$(TOP) SDC=$(4) \
  NETLIST=$(ENDPOINT_FINAL_DIR)/final.v SPEF=$(6) \
  UNCERTAINTY="$$uncertainty" OCV=$(ENDPOINT_OCV) THREADS=$(THREADS) REPORT=$(3)/$(1)/$(2).rpt \
  $(LAYOUT) -exit flow/check/endpoint_slack.tcl > $(3)/$(1)/$(2).log 2>&1 < /dev/null \
  || echo "endpoint slack at $(2) in $(1): exit $$?"
endef

# $(call endpoint_slack_table,output folder,modes,corners): a shell command that prints a row for
# each session with its worst paths, and fails on a failed item and on a report or line that is
# missing or not parsed
define endpoint_slack_table
status=0; \
printf "%-8s %-6s %14s %14s %14s\n" mode corner "registers ps" "outputs ps" "clock gates ps"; \
for mode in $(2); do \
  for corner in $(3); do \
    report=$(1)/$$mode/$$corner.rpt; \
    if [ ! -s $$report ]; then echo "FAIL $$report: no report"; status=1; continue; fi; \
    awk -v mode=$$mode -v corner=$$corner ' \
      function fail(text) { print "FAIL " FILENAME ": " text; bad = 1 } \
      function setup(kind) { \
        if (!(kind in figure)) { fail("no line setup/" kind "/" mode "/" corner); return "-" } \
        return figure[kind] \
      } \
      /^# endpoint slack of / { head = ($$0 ~ ("^# endpoint slack of [^ ]+ at " corner " in " mode "$$")); next } \
      /^note setup\/latches\// { paths["latches"] = "  " $$0; next } \
      /^(# |input |note )/ { next } \
      /^[0-9]+ passed, [0-9]+ failed$$/ { summary = ($$3 == "0") ? "pass" : "fail"; next } \
      /^(PASS|FAIL) / { \
        if ($$1 == "FAIL") failed = 1; \
        split($$2, item, "/"); \
        if (item[1] ~ /^(constraints|parasitics|endpoints)$$/ && $$2 == item[1] "/" mode "/" corner) { \
          passes[item[1]] = ($$1 == "PASS"); \
          if ($$1 == "FAIL") failures = failures "  " $$0 "\n"; \
          next \
        } \
        if ($$2 ~ /^setup\/(registers|outputs|clock_gates)\// && item[3] == mode && item[4] == corner) { \
          if (NF != 13 || $$3 !~ /^-?[0-9]+\.[0-9]$$/ || $$4 != "ps," || $$5 !~ /^[0-9]+$$/ || $$6 != "of" \
              || $$7 !~ /^[0-9]+$$/ || $$8 != "endpoints" || $$9 != "timed," || $$10 != "from" || $$12 != "to") { \
            fail("not parsed: " $$0); next \
          } \
          figure[item[2]] = sprintf("%+.1f", $$3); \
          paths[item[2]] = sprintf("  %s %s %s %s %+.1f ps from %s to %s", $$1, mode, corner, item[2], $$3, $$11, $$13); \
          next \
        } \
        if ($$2 == "run/" mode "/" corner) { fail("session not finished: " $$0); next } \
      } \
      { fail("not parsed: " $$0) } \
      END { \
        if (!head) fail("no heading for " mode " at " corner); \
        split("constraints parasitics endpoints", items, " "); \
        for (k = 1; k <= 3; k++) if (!(items[k] in passes)) fail("no line " items[k] "/" mode "/" corner); \
        if (summary == "") fail("no count of items"); \
        printf "%-8s %-6s %14s %14s %14s\n", mode, corner, setup("registers"), setup("outputs"), setup("clock_gates"); \
        split("registers outputs clock_gates latches", kinds, " "); \
        for (k = 1; k <= 4; k++) if (kinds[k] in paths) print paths[kinds[k]]; \
        printf "%s", failures; \
        exit (bad || failed || summary != "pass" || !passes["constraints"] || !passes["parasitics"] || !passes["endpoints"]) \
      }' $$report || status=1; \
  done; \
done; \
test $$status -eq 0
endef

define endpoint_slack_inputs
for input in $(ENDPOINT_INPUTS); do \
  test -f $$input || { echo "FAIL $@: no $$input"; exit 1; }; \
done
endef

.PHONY: endpoint-slack endpoint-slack-bad
endpoint-slack:
	@$(endpoint_slack_inputs)
	@for mode in $(MODES_$(TOP)); do \
	  for corner in $(ENDPOINT_CORNERS); do \
	    $(call endpoint_slack_session,$$mode,$$corner,$(ENDPOINT_DIR),flow/sdc/$(TOP).sdc,$(ENDPOINT_LIMITS),$(ENDPOINT_FINAL_DIR)/final.spef); \
	  done; \
	done
	@{ $(call endpoint_slack_table,$(ENDPOINT_DIR),$(MODES_$(TOP)),$(ENDPOINT_CORNERS)); } > $(ENDPOINT_DIR)/endpoint_slack.rpt; \
	status=$$?; \
	cat $(ENDPOINT_DIR)/endpoint_slack.rpt; \
	if [ $$status -eq 0 ]; then \
	  echo "$@: setup met at the registers, outputs and clock gates of $(ENDPOINT_FINAL_DIR) in every mode at $(ENDPOINT_CORNERS)"; \
	else \
	  echo "$@: missed, or not measured in full"; \
	fi; \
	exit $$status

# The check must fail six inputs: the core clock at 600 ps in a scratch copy of the constraints, a
# setup uncertainty of 40 ps in a scratch copy of the limits, parasitics without the first net of
# their name map (a loaded one), a good report with its register line garbled, the same without its
# outputs line, and no report. The good func session at SS is run beside them and must pass.
ENDPOINT_BAD_DIR = $(ENDPOINT_DIR)/bad

endpoint-slack-bad:
	@$(endpoint_slack_inputs)
	@rm -rf $(ENDPOINT_BAD_DIR)
	@mkdir -p $(ENDPOINT_BAD_DIR)/fast $(ENDPOINT_BAD_DIR)/uncertain $(ENDPOINT_BAD_DIR)/unextracted
	@sed 's/^  set core_period 1000$$/  set core_period 600/' flow/sdc/$(TOP).sdc > $(ENDPOINT_BAD_DIR)/fast/$(TOP).sdc
	@sed 's/^uncertainty_ns = \[0.010, 0.030\]$$/uncertainty_ns = [0.010, 0.040]/' $(ENDPOINT_LIMITS) \
	  > $(ENDPOINT_BAD_DIR)/uncertain/limits.toml
	@sed '/^\*D_NET \*1 /,/^\*END/d' $(ENDPOINT_FINAL_DIR)/final.spef > $(ENDPOINT_BAD_DIR)/unextracted/final.spef
	@grep -q '^  set core_period 600$$' $(ENDPOINT_BAD_DIR)/fast/$(TOP).sdc \
	  || { echo "$@: the core period was not found in flow/sdc/$(TOP).sdc"; exit 1; }
	@grep -q '^uncertainty_ns = \[0.010, 0.040\]$$' $(ENDPOINT_BAD_DIR)/uncertain/limits.toml \
	  || { echo "$@: no clock uncertainty was found in $(ENDPOINT_LIMITS)"; exit 1; }
	@$(call endpoint_slack_session,func,SS,$(ENDPOINT_BAD_DIR)/good,flow/sdc/$(TOP).sdc,$(ENDPOINT_LIMITS),$(ENDPOINT_FINAL_DIR)/final.spef)
	@$(call endpoint_slack_session,func,SS,$(ENDPOINT_BAD_DIR)/fast,$(ENDPOINT_BAD_DIR)/fast/$(TOP).sdc,$(ENDPOINT_LIMITS),$(ENDPOINT_FINAL_DIR)/final.spef)
	@$(call endpoint_slack_session,func,SS,$(ENDPOINT_BAD_DIR)/uncertain,flow/sdc/$(TOP).sdc,$(ENDPOINT_BAD_DIR)/uncertain/limits.toml,$(ENDPOINT_FINAL_DIR)/final.spef)
	@$(call endpoint_slack_session,func,SS,$(ENDPOINT_BAD_DIR)/unextracted,flow/sdc/$(TOP).sdc,$(ENDPOINT_LIMITS),$(ENDPOINT_BAD_DIR)/unextracted/final.spef)
	@mkdir -p $(ENDPOINT_BAD_DIR)/garbled/func $(ENDPOINT_BAD_DIR)/short/func $(ENDPOINT_BAD_DIR)/missing
	@sed '/^PASS setup\/registers\//s/ ps, / ns, /' $(ENDPOINT_BAD_DIR)/good/func/SS.rpt > $(ENDPOINT_BAD_DIR)/garbled/func/SS.rpt
	@sed '/ setup\/outputs\//d' $(ENDPOINT_BAD_DIR)/good/func/SS.rpt > $(ENDPOINT_BAD_DIR)/short/func/SS.rpt
	@missed=""; \
	for case in good fast uncertain unextracted garbled short missing; do \
	  echo "== $$case"; \
	  { $(call endpoint_slack_table,$(ENDPOINT_BAD_DIR)/$$case,func,SS); }; \
	  status=$$?; \
	  if [ $$case = good ]; then \
	    [ $$status -eq 0 ] || missed="$$missed good(failed)"; \
	  else \
	    [ $$status -ne 0 ] || missed="$$missed $$case"; \
	  fi; \
	done; \
	grep -qE '^FAIL setup/registers/func/SS -[0-9]+\.[0-9] ps, ' $(ENDPOINT_BAD_DIR)/fast/func/SS.rpt \
	  || missed="$$missed fast(no negative register slack)"; \
	grep -q '^FAIL constraints/func/SS ' $(ENDPOINT_BAD_DIR)/uncertain/func/SS.rpt \
	  || missed="$$missed uncertain(constraints not failed)"; \
	grep -q '^FAIL parasitics/func/SS ' $(ENDPOINT_BAD_DIR)/unextracted/func/SS.rpt \
	  || missed="$$missed unextracted(parasitics not failed)"; \
	if [ -z "$$missed" ]; then \
	  echo "$@: the check fails the 600 ps core clock, the 40 ps uncertainty, the missing parasitics, a garbled line, a missing line and a missing report"; \
	else \
	  echo "$@: the check passed a bad input or failed the good one:$$missed"; \
	  exit 1; \
	fi

# DRC of the top on further draws of its windows, by the sign-off command, two draws side by side,
# and what their reports give. The command names no window in its report, only how many it drew
# ("the deck ran on 311 of the die's 1552 windows"), and numbers the clips in its drc folder by draw
# (window0.gds up). A window is therefore told apart by the content of its clip, dates left out, to
# count the distinct windows over the main run and the draws. Nothing here judges DRC.
DRC_CONFIG ?= ide_rx
DRC_SEEDS ?= 1 2 3 4
DRC_DRAW_CORES ?= 4
DRC_DRAWS_DIR ?= $(BUILD)/signoff
DRC_MAIN_DIR ?= $(BUILD)/signoff/$(DRC_CONFIG)

define drc_draws_reader
import glob, hashlib, json, os, re, sys

failures = []

def fail(text):
    failures.append(text)
    print("FAIL " + text)

# The BGNLIB and BGNSTR records carry the dates of writing, which are zeroed, so that one window
# gives one key in every run
def clip_key(path):
    data = bytearray(open(path, "rb").read())
    for record in (b"\x00\x1c\x01\x02", b"\x00\x1c\x05\x02"):
        at = data.find(record)
        while at >= 0:
            data[at + 4:at + 28] = bytes(24)
            at = data.find(record, at + 28)
    return hashlib.sha256(data).hexdigest()

def read_run(name, folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail("%s: no report %s" % (name, path))
        return None
    try:
        report = json.load(open(path))
        drc = report["checks"]["drc"]
        verdict = report["verdict"]
        items = drc["items"]
        judged = drc["figures"]["drc_violations"]["value"]
        stock = drc["figures"]["drc_stock_markers"]["value"]
    except (ValueError, KeyError, TypeError) as error:
        fail("%s: report %s not parsed (%s)" % (name, path, error))
        return None
    found = [re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
    found = [match for match in found if match]
    if len(found) != 1:
        fail("%s: no window count in the notes of %s" % (name, path))
        return None
    drawn, total = int(found[0].group(1)), int(found[0].group(2))
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    keys = set(clip_key(clip) for clip in clips)
    if len(clips) != drawn or len(keys) != drawn:
        fail("%s: %d window clips, %d of them distinct, for %d windows drawn" % (name, len(clips), len(keys), drawn))
        return None

    # every marker of a rule with an item of its own is judged; the others are the stock rules
    rules = set(item["name"][5:] for item in items if item["name"].startswith("rule/"))
    markers = {}
    listed = []
    violations = os.path.join(folder, "drc", "violations.txt")
    for line in (open(violations) if os.path.isfile(violations) else []):
        fields = line.split()
        if len(fields) != 5:
            fail("%s: marker not parsed in %s: %s" % (name, violations, line.strip()))
            return None
        markers[fields[0]] = markers.get(fields[0], 0) + 1
        if fields[0] in rules:
            listed.append(line.strip())
    if sum(count for rule, count in markers.items() if rule not in rules) != stock or len(listed) != judged:
        fail("%s: %d judged and %d stock markers in %s, the report counts %d and %d"
             % (name, len(listed), sum(markers.values()) - len(listed), violations, judged, stock))
        return None

    print("%s: verdict %s, drc %s, %d of %d windows, %d judged markers, %d stock markers in %d rules (not judged)"
          % (name, verdict, drc["status"], drawn, total, judged, stock, len(markers) - len(rules & set(markers))))
    for item in items:
        print("  %s %s: %s" % (item["status"].upper(), item["name"], item["text"]))
    for line in listed:
        print("  marker " + line)
    if drc["status"] != "pass":
        fail("%s: the command's drc check ends %s" % (name, drc["status"]))
    return total, keys

runs = [("main run " + sys.argv[1], sys.argv[1])]
runs += [("seed " + seed, os.path.join(sys.argv[2], "drc-seed-" + seed)) for seed in sys.argv[3:]]
totals = set()
union = set()
for name, folder in runs:
    result = read_run(name, folder)
    if result:
        totals.add(result[0])
        union |= result[1]
if len(totals) > 1:
    fail("the runs give different window totals: %s" % sorted(totals))
if failures:
    print("%d failed, so the windows are not counted in full" % len(failures))
    sys.exit(1)
total = totals.pop()
print("distinct windows over the main run and %d draws: %d of %d (%.1f%%)"
      % (len(runs) - 1, len(union), total, 100.0 * len(union) / total))
endef

drc-draws drc-draws-report drc-draws-bad: export DRC_DRAWS_READER := $(drc_draws_reader)

.PHONY: drc-draws drc-draws-report drc-draws-bad
drc-draws:
	@test -f signoff/$(DRC_CONFIG).toml || { echo "FAIL $@: no signoff/$(DRC_CONFIG).toml"; exit 1; }
	@mkdir -p $(DRC_DRAWS_DIR)
	@printf '%s\n' $(DRC_SEEDS) | xargs -P 2 -I SEED sh -c \
	  'signoff run signoff/$(DRC_CONFIG).toml --only drc --seed SEED -j $(DRC_DRAW_CORES) --out $(DRC_DRAWS_DIR)/drc-seed-SEED \
	     > $(DRC_DRAWS_DIR)/drc-seed-SEED.log 2>&1; \
	   echo "drc draw SEED: exit $$?, $$(tail -1 $(DRC_DRAWS_DIR)/drc-seed-SEED.log)"' || true
	@python3 -c "$$DRC_DRAWS_READER" $(DRC_MAIN_DIR) $(DRC_DRAWS_DIR) $(DRC_SEEDS)

# The reports of draws already made
drc-draws-report:
	@python3 -c "$$DRC_DRAWS_READER" $(DRC_MAIN_DIR) $(DRC_DRAWS_DIR) $(DRC_SEEDS)

# The reader must fail four copies of the main run's DRC results, taken as draw 1 beside the main
# run: without its report, with the window count cut from its notes, with one window clip missing and
# with a marker line cut short. The plain copy must pass. The clips are linked, not copied.
DRC_BAD_DIR = $(DRC_DRAWS_DIR)/drc-draws-bad

drc-draws-bad:
	@test -f $(DRC_MAIN_DIR)/report.json || { echo "FAIL $@: no $(DRC_MAIN_DIR)/report.json"; exit 1; }
	@rm -rf $(DRC_BAD_DIR)
	@for case in good unreported uncounted unclipped garbled; do \
	  draw=$(DRC_BAD_DIR)/$$case/drc-seed-1; \
	  mkdir -p $$draw/drc; \
	  cp $(DRC_MAIN_DIR)/report.json $$draw/report.json; \
	  cp $(DRC_MAIN_DIR)/drc/violations.txt $$draw/drc/violations.txt; \
	  for clip in $(abspath $(DRC_MAIN_DIR))/drc/window*.gds; do ln -s $$clip $$draw/drc/; done; \
	done
	@rm $(DRC_BAD_DIR)/unreported/drc-seed-1/report.json
	@sed -i 's/the deck ran on \([0-9]*\) of the die/the deck ran on some of the die/' $(DRC_BAD_DIR)/uncounted/drc-seed-1/report.json
	@rm $(DRC_BAD_DIR)/unclipped/drc-seed-1/drc/window0.gds
	@sed -i '1s/ [^ ]*$$//' $(DRC_BAD_DIR)/garbled/drc-seed-1/drc/violations.txt
	@missed=""; \
	for case in good unreported uncounted unclipped garbled; do \
	  echo "== $$case"; \
	  python3 -c "$$DRC_DRAWS_READER" $(DRC_MAIN_DIR) $(DRC_BAD_DIR)/$$case 1; \
	  status=$$?; \
	  if [ $$case = good ]; then \
	    [ $$status -eq 0 ] || missed="$$missed good(failed)"; \
	  else \
	    [ $$status -ne 0 ] || missed="$$missed $$case"; \
	  fi; \
	done; \
	if [ -z "$$missed" ]; then \
	  echo "$@: the reader fails a missing report, a missing window count, a missing clip and a cut marker line"; \
	else \
	  echo "$@: the reader passed a bad input or failed the good one:$$missed"; \
	  exit 1; \
	fi
