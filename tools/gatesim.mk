# Netlist simulations in Poppy: scan shift through every chain, scan capture, and memory BIST
# through the TAP, on the top and partition netlists together

NETLIST_TOP ?= $(BUILD)/ide_rx/final.v
NETLIST_PARTITION ?= $(BUILD)/ide_rx_port/final.v
GATESIM_DIR := $(BUILD)/gatesim
GATESIM_THREADS ?= 4
GATESIM_TIMEOUT ?= 1800
POPPY ?= poppy

# The zeros shifted ahead of the pattern must outnumber the flops of the longest chain, which had
# 2,815 in the first routed layout
SCAN_FLUSH ?= 4000

# Failing cases. The cut leaves one flop's scan input undriven, CHAIN:FLOP counted from the
# partition's scan_in, and so breaks that segment in all four partitions. The swap exchanges the
# scan inputs of two top flops, so two chains exchange their tails.
SCAN_CUT ?= 5:1000
SCAN_SWAP ?= 3:100 20:50
# Scan capture. SCAN_CAPTURE_SITE names the scan flop, SCOPE:CHAIN:FLOP counted from the level's
# scan_in, near whose D input the failing case changes one gate, in one partition copy or the top.
SCAN_PATTERNS ?= 2
SCAN_SEED ?= 1
SCAN_CAPTURE_SITE ?= u_port2:3:212
BIST_FAULTS ?= u_port0:u_replay_check.u_replay_ram.u_macro u_port1:u_stream_cfg.u_cfg_ram.u_macro \
  u_port2:u_release_buf.u_release_ram_odd.u_macro u_port3:u_release_buf.u_release_ram_even.u_macro \
  top:u_key_table.u_key_rf_b1_hi.u_macro top:u_event_log.u_log_ram.u_macro

GATESIM_BENCH := tests/gate/ide_rx_gate_tb.sv
GATESIM_GOOD_MODELS := $(wildcard tests/models/*.v)
GATESIM_CELLS := $(GATESIM_DIR)/cells.v

gatesim_poppy = timeout $(GATESIM_TIMEOUT) $(POPPY) sim --top ide_rx_gate_tb --seed 1 \
  --build-threads $(GATESIM_THREADS) --threads $(GATESIM_THREADS)

# A missing netlist is a failed check
define gatesim_netlists
	@for netlist in $(NETLIST_TOP) $(NETLIST_PARTITION); do \
	  test -f $$netlist || { echo "FAIL gate simulation: no netlist $$netlist"; exit 1; }; \
	done
endef

# Copies of the two netlists without the fill, tap and decap cells, which have no pins, and models
# of the cells that they use, written from the kit's Liberty. Both are remade when either netlist or
# the choice of netlists changes.
GATESIM_TOP := $(GATESIM_DIR)/netlists/ide_rx.v
GATESIM_PARTITION := $(GATESIM_DIR)/netlists/ide_rx_port.v
GATESIM_PHYSICAL := ^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$

$(GATESIM_CELLS): tests/gate/liberty_cells.py FORCE
	$(gatesim_netlists)
	@mkdir -p $(GATESIM_DIR)/netlists
	@{ echo $(NETLIST_TOP) $(NETLIST_PARTITION); sha256sum $(NETLIST_TOP) $(NETLIST_PARTITION) $< tools/gatesim.mk; } > $@.sig.new
	@if [ -f $@ ] && [ -f $(GATESIM_TOP) ] && [ -f $(GATESIM_PARTITION) ] && cmp -s $@.sig.new $@.sig; then rm $@.sig.new; else \
	  grep -Ev '$(GATESIM_PHYSICAL)' $(NETLIST_TOP) > $(GATESIM_TOP) && \
	  grep -Ev '$(GATESIM_PHYSICAL)' $(NETLIST_PARTITION) > $(GATESIM_PARTITION) && \
	  python3 tests/gate/liberty_cells.py --lib $(SLOW_LIBS) --netlist $(GATESIM_TOP) $(GATESIM_PARTITION) \
	    --skip $(basename $(notdir $(GATESIM_GOOD_MODELS))) --out $@ && mv $@.sig.new $@.sig; fi

# $(call gatesim_sources,file list,netlists and models)
define gatesim_sources
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(GATESIM_CELLS) $(GATESIM_GOOD_MODELS) $(2) $(GATESIM_BENCH) > $(1)
endef

.PHONY: scan-shift scan-shift-bad scan-capture scan-capture-bad scan-capture-sdf bist-netlist bist-netlist-faulty

scan-shift: $(GATESIM_CELLS)
	$(call gatesim_sources,$(GATESIM_DIR)/scan/sources.f,$(GATESIM_PARTITION) $(GATESIM_TOP))
	@start=$$(date +%s); log=$(GATESIM_DIR)/scan/run.log; \
	$(gatesim_poppy) -f $(GATESIM_DIR)/scan/sources.f --cache $(GATESIM_DIR)/scan/poppy \
	  +test=scan_shift +flush=$(SCAN_FLUSH) > $$log 2>&1 < /dev/null; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'GATE PASS scan_shift' $$log; then \
	  echo "PASS scan-shift: $$(grep -m1 '^SCAN lengths' $$log | sed 's/^SCAN //') ($$(( $$(date +%s) - start )) s, log $$log)"; \
	else \
	  echo "FAIL scan-shift (exit $$status, $$(( $$(date +%s) - start )) s): $$(grep -m1 -e '^FAIL' -e 'rror' $$log || tail -1 $$log)"; \
	  exit 1; \
	fi

# Each broken netlist must fail the check on exactly the chains that pass the broken link
scan-shift-bad: $(GATESIM_CELLS)
	@mkdir -p $(GATESIM_DIR)/scan-bad
	@python3 tests/gate/netlist_variant.py scan --netlist $(GATESIM_PARTITION) --mode cut \
	  --first $(SCAN_CUT) --out $(GATESIM_DIR)/scan-bad/cut_partition.v
	@python3 tests/gate/netlist_variant.py scan --netlist $(GATESIM_TOP) --mode swap \
	  --first $(word 1,$(SCAN_SWAP)) --second $(word 2,$(SCAN_SWAP)) --out $(GATESIM_DIR)/scan-bad/swap_top.v
	$(call gatesim_sources,$(GATESIM_DIR)/scan-bad/cut.f,$(GATESIM_DIR)/scan-bad/cut_partition.v $(GATESIM_TOP))
	$(call gatesim_sources,$(GATESIM_DIR)/scan-bad/swap.f,$(GATESIM_PARTITION) $(GATESIM_DIR)/scan-bad/swap_top.v)
	@segment=$(firstword $(subst :, ,$(SCAN_CUT))); \
	swap_first=$(firstword $(subst :, ,$(word 1,$(SCAN_SWAP)))); \
	swap_second=$(firstword $(subst :, ,$(word 2,$(SCAN_SWAP)))); \
	failed=0; \
	for case in cut swap; do \
	  if [ $$case = cut ]; then \
	    expected=$$(for port in 0 1 2 3; do echo $$((8 * port + segment)); done | sort -n | tr '\n' ' '); \
	  else \
	    expected=$$(printf '%s\n' $$swap_first $$swap_second | sort -n | tr '\n' ' '); \
	  fi; \
	  log=$(GATESIM_DIR)/scan-bad/$$case.log; \
	  start=$$(date +%s); \
	  $(gatesim_poppy) -f $(GATESIM_DIR)/scan-bad/$$case.f --cache $(GATESIM_DIR)/scan-bad/poppy-$$case \
	    +test=scan_shift +flush=$(SCAN_FLUSH) > $$log 2>&1 < /dev/null; status=$$?; \
	  chains=$$(grep -o '^FAIL chain [0-9]*' $$log | awk '{print $$3}' | sort -nu | tr '\n' ' '); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'GATE FAIL scan_shift' $$log && [ "$$chains" = "$$expected" ]; then \
	    echo "PASS scan-shift-bad $$case: the check failed on chains $$chains($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "FAIL scan-shift-bad $$case: exit $$status, failing chains '$$chains', expected '$$expected' (log $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Patterns and their expected response, evaluated from the netlist copies and the Liberty cell
# functions; remade when the netlists, the scripts or the pattern settings change
GATESIM_VECTORS := $(GATESIM_DIR)/capture/vectors.hex
GATESIM_VECTOR_OPTIONS := $(GATESIM_DIR)/capture/options.f

$(GATESIM_VECTORS): tests/gate/scan_expect.py tests/gate/liberty_cells.py $(GATESIM_CELLS) FORCE
	@mkdir -p $(dir $@)
	@{ echo $(SCAN_PATTERNS) $(SCAN_SEED); sha256sum $(GATESIM_TOP) $(GATESIM_PARTITION) tests/gate/scan_expect.py tests/gate/liberty_cells.py; } > $@.sig.new
	@if [ -f $@ ] && [ -f $(GATESIM_VECTOR_OPTIONS) ] && cmp -s $@.sig.new $@.sig; then rm $@.sig.new; else \
	  python3 tests/gate/scan_expect.py --lib $(SLOW_LIBS) --top $(GATESIM_TOP) --partition $(GATESIM_PARTITION) \
	    --patterns $(SCAN_PATTERNS) --seed $(SCAN_SEED) --vectors $@ --options $(GATESIM_VECTOR_OPTIONS) \
	    > $(dir $@)expect.log && mv $@.sig.new $@.sig || { tail -1 $(dir $@)expect.log; rm -f $@; exit 1; }; fi

# The bench loads every chain, pulses each capture clock once with scan_en low, and compares the
# unload with the expected response
scan-capture: $(GATESIM_VECTORS)
	$(call gatesim_sources,$(GATESIM_DIR)/capture/sources.f,$(GATESIM_PARTITION) $(GATESIM_TOP) -f $(GATESIM_VECTOR_OPTIONS))
	@start=$$(date +%s); log=$(GATESIM_DIR)/capture/run.log; \
	$(gatesim_poppy) -f $(GATESIM_DIR)/capture/sources.f --cache $(GATESIM_DIR)/capture/poppy \
	  +test=scan_capture > $$log 2>&1 < /dev/null; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'GATE PASS scan_capture' $$log; then \
	  echo "PASS scan-capture: $$(grep -m1 '^EXPECT [0-9]* patterns' $(GATESIM_DIR)/capture/expect.log | sed 's/^EXPECT //'), $$(grep -m1 'bits compared,' $$log | sed 's/^CAPTURE [0-9]* bits compared, //') ($$(( $$(date +%s) - start )) s, log $$log)"; \
	else \
	  echo "FAIL scan-capture (exit $$status, $$(( $$(date +%s) - start )) s): $$(grep -m1 -e '^FAIL' -e 'rror' $$log || tail -1 $$log)"; \
	  exit 1; \
	fi

# The changed gate must fail the check on its own chain alone, a partition's segment S of port P
# being chain 8P + S
scan-capture-bad: $(GATESIM_VECTORS)
	@python3 tests/gate/netlist_variant.py capture --partition $(GATESIM_PARTITION) --top $(GATESIM_TOP) \
	  --site $(SCAN_CAPTURE_SITE) --cells $(GATESIM_CELLS) --out-dir $(GATESIM_DIR)/capture-bad/netlists
	$(call gatesim_sources,$(GATESIM_DIR)/capture-bad/sources.f,$(GATESIM_PARTITION) \
	  -f $(GATESIM_DIR)/capture-bad/netlists/sources.f -f $(GATESIM_VECTOR_OPTIONS))
	@scope=$(word 1,$(subst :, ,$(SCAN_CAPTURE_SITE))); chain=$(word 2,$(subst :, ,$(SCAN_CAPTURE_SITE))); \
	if [ $$scope != top ]; then expected="$$(( 8 * $${scope#u_port} + chain )) "; else expected="$$chain "; fi; \
	start=$$(date +%s); log=$(GATESIM_DIR)/capture-bad/run.log; \
	$(gatesim_poppy) -f $(GATESIM_DIR)/capture-bad/sources.f --cache $(GATESIM_DIR)/capture-bad/poppy \
	  +test=scan_capture > $$log 2>&1 < /dev/null; status=$$?; \
	chains=$$(grep -o '^FAIL chain [0-9]*' $$log | awk '{print $$3}' | sort -nu | tr '\n' ' '); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'GATE FAIL scan_capture' $$log && [ "$$chains" = "$$expected" ]; then \
	  echo "PASS scan-capture-bad: the check failed on chain $$chains($$(grep -m1 '^FAIL chain' $$log | sed 's/^FAIL chain [0-9]*: //'), $$(( $$(date +%s) - start )) s)"; \
	else \
	  echo "FAIL scan-capture-bad: exit $$status, failing chains '$$chains', expected '$$expected' (log $$log)"; \
	  exit 1; \
	fi

# Delays of each level at the slow corner, from the routed database beside its netlist. The top's
# file holds the partitions as timing views, with their own delays zero; each partition copy takes
# the partition's file. The databases are named in the recipe and not as prerequisites, so that
# make never rebuilds a layout for a simulation; the files are remade when a database, its
# parasitics or the script change.
GATESIM_SDF_TOP := $(GATESIM_DIR)/sdf/$(TOP).sdf
GATESIM_SDF_PARTITION := $(GATESIM_DIR)/sdf/$(PARTITION).sdf

# $(call gatesim_delays,file,netlist,extra libraries)
define gatesim_delays
	@database=$(dir $(2))final.odb; parasitics=$(dir $(2))final.spef; \
	for input in $$database $$parasitics $(3); do \
	  test -f $$input || { echo "FAIL delays: no $$input"; exit 1; }; \
	done; \
	mkdir -p $(dir $(1)); \
	{ ls -l --time-style=full-iso $$database $$parasitics $(3); sha256sum flow/check/sdf.tcl; } > $(1).sig.new; \
	if [ -f $(1) ] && cmp -s $(1).sig.new $(1).sig; then rm $(1).sig.new; else \
	  THREADS=$(GATESIM_THREADS) LIBS="$(SLOW_LIBS) $(MACRO_LIBS) $(3)" DATABASE=$$database SPEF=$$parasitics SDF=$(1) \
	    $(LAYOUT) -exit flow/check/sdf.tcl > $(basename $(1)).log 2>&1 < /dev/null && mv $(1).sig.new $(1).sig \
	    || { echo "FAIL delays: $$(tail -1 $(basename $(1)).log)"; rm -f $(1); exit 1; }; \
	fi
endef

$(GATESIM_SDF_PARTITION): flow/check/sdf.tcl FORCE
	$(call gatesim_delays,$@,$(NETLIST_PARTITION),)

$(GATESIM_SDF_TOP): flow/check/sdf.tcl FORCE
	$(call gatesim_delays,$@,$(NETLIST_TOP),$(dir $(NETLIST_PARTITION))views/$(PARTITION)_SS.lib)

gatesim_sdf = -sdf max:ide_rx_gate_tb.dut=$(GATESIM_SDF_TOP) \
  $(foreach port,0 1 2 3,-sdf max:ide_rx_gate_tb.dut.u_port$(port)=$(GATESIM_SDF_PARTITION))

# The capture test with the delays of both levels. Every cell of both files must be matched; timing
# check violations are written to a report and counted, and do not stop the run.
scan-capture-sdf: $(GATESIM_VECTORS) $(GATESIM_SDF_TOP) $(GATESIM_SDF_PARTITION)
	$(call gatesim_sources,$(GATESIM_DIR)/capture-sdf/sources.f,$(GATESIM_PARTITION) $(GATESIM_TOP) -f $(GATESIM_VECTOR_OPTIONS))
	@start=$$(date +%s); log=$(GATESIM_DIR)/capture-sdf/run.log; \
	$(gatesim_poppy) -f $(GATESIM_DIR)/capture-sdf/sources.f --cache $(GATESIM_DIR)/capture-sdf/poppy \
	  $(gatesim_sdf) -tchk_report $(GATESIM_DIR)/capture-sdf/timing_checks.rpt \
	  +test=scan_capture > $$log 2>&1 < /dev/null; status=$$?; \
	unmatched=$$(grep '^\[sdf\]' $$log | grep -v -c '(0 not found, 0 CELLTYPE mismatch)'); \
	if [ $$status -eq 0 ] && grep -qx 'GATE PASS scan_capture' $$log && [ $$(grep -c '^\[sdf\]' $$log) -eq 5 ] && [ $$unmatched -eq 0 ]; then \
	  annotated=$$(grep '^\[sdf\]' $$log | sed -E 's/.*IOPATH ([0-9]+) \(([0-9]+) applied\).*INTERCONNECT\/PORT ([0-9]+) \(([0-9]+) applied.*TIMINGCHECK ([0-9]+) \(([0-9]+) applied.*/\1 \2 \3 \4 \5 \6/' \
	    | awk '{for (i = 1; i <= 6; i++) sum[i] += $$i} END {printf "IOPATH rows %d of %d, INTERCONNECT %d of %d, timing checks %d of %d applied", sum[2], sum[1], sum[4], sum[3], sum[6], sum[5]}'); \
	  echo "PASS scan-capture-sdf: every cell matched, $$annotated; $$(grep -m1 'bits compared,' $$log | sed 's/^CAPTURE //'), $$(grep -m1 '^\[tchk\]' $$log | sed 's/.*): //') ($$(( $$(date +%s) - start )) s, log $$log)"; \
	else \
	  echo "FAIL scan-capture-sdf (exit $$status, $$unmatched files not fully matched, $$(( $$(date +%s) - start )) s): $$(grep -m1 -e '^FAIL' -e 'rror' $$log || tail -1 $$log)"; \
	  exit 1; \
	fi

bist-netlist: $(GATESIM_CELLS)
	$(call gatesim_sources,$(GATESIM_DIR)/bist/sources.f,$(GATESIM_PARTITION) $(GATESIM_TOP))
	@start=$$(date +%s); log=$(GATESIM_DIR)/bist/run.log; \
	$(gatesim_poppy) -f $(GATESIM_DIR)/bist/sources.f --cache $(GATESIM_DIR)/bist/poppy +test=bist \
	  > $$log 2>&1 < /dev/null; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'GATE PASS bist' $$log; then \
	  echo "PASS bist-netlist: 21 macros pass, $$(grep -m1 '^BIST done' $$log | sed 's/^BIST //') ($$(( $$(date +%s) - start )) s, log $$log)"; \
	else \
	  echo "FAIL bist-netlist (exit $$status, $$(( $$(date +%s) - start )) s): $$(grep -m1 -e '^FAIL' -e 'rror' $$log || tail -1 $$log)"; \
	  exit 1; \
	fi

# The bench expects a fail at the faulty model's first faulty address in exactly the macros that
# the netlist copies put on faulty models, and a pass everywhere else
bist-netlist-faulty: $(GATESIM_CELLS)
	@python3 tests/gate/netlist_variant.py faulty --partition $(GATESIM_PARTITION) --top $(GATESIM_TOP) \
	  --faulty-models tests/models/faulty --faults $(BIST_FAULTS) --out-dir $(GATESIM_DIR)/bist-faulty/netlists
	$(call gatesim_sources,$(GATESIM_DIR)/bist-faulty/sources.f,$(GATESIM_PARTITION) -f $(GATESIM_DIR)/bist-faulty/netlists/sources.f)
	@start=$$(date +%s); log=$(GATESIM_DIR)/bist-faulty/run.log; \
	$(gatesim_poppy) -f $(GATESIM_DIR)/bist-faulty/sources.f --cache $(GATESIM_DIR)/bist-faulty/poppy +test=bist \
	  > $$log 2>&1 < /dev/null; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'GATE PASS bist' $$log; then \
	  echo "PASS bist-netlist-faulty: BIST flagged exactly the $(words $(BIST_FAULTS)) faulty macros at their first faulty addresses ($$(( $$(date +%s) - start )) s, log $$log)"; \
	else \
	  echo "FAIL bist-netlist-faulty (exit $$status, $$(( $$(date +%s) - start )) s): $$(grep -m1 -e '^FAIL' -e 'rror' $$log || tail -1 $$log)"; \
	  exit 1; \
	fi
