# Netlist simulations in Poppy: scan shift through every chain, scan capture, and memory BIST
# through the TAP, on the top and partition netlists together, at zero delay and with the delays of
# the routed layouts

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

.PHONY: scan-shift scan-shift-bad scan-capture scan-capture-bad scan-capture-timed scan-capture-timed-bad scan-capture-timed-slow bist-netlist \
  bist-netlist-faulty bist-netlist-timed bist-netlist-timed-faulty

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

# The top's file holds each partition copy as one cell of the partition's timing view, with zero
# delays and the view's setup and hold at its pins. Those limits are negative by about the copy's
# clock latency, and the simulator meets a negative limit by delaying the copy's clock inside it,
# which moved the flops of a partition up to 0.24 ns later than its own file says (run 18). The
# copies' flops check their own timing from the partition's file, so the top's file goes to the
# simulator without the copies' timing checks.
GATESIM_SDF_TOP_CELLS := $(GATESIM_DIR)/sdf/$(TOP)_sim.sdf

$(GATESIM_SDF_TOP_CELLS): $(GATESIM_SDF_TOP) tests/gate/sdf_cells.py
	@python3 tests/gate/sdf_cells.py $< $@.new --cells $(PARTITION) > $(basename $@).log && mv $@.new $@ \
	  || { echo "FAIL delays: $$(tail -1 $(basename $@).log)"; rm -f $@.new; exit 1; }

# $(call gatesim_sdf_of,top file,file of the partition copy SCOPE,SCOPE). -sdf_port_wires lets the
# wire delays into a level's ports act at those ports.
gatesim_sdf_of = -sdf_port_wires -sdf max:ide_rx_gate_tb.dut=$(1) \
  $(foreach port,0 1 2 3,-sdf max:ide_rx_gate_tb.dut.u_port$(port)=$(if $(filter u_port$(port),$(3)),$(2),$(GATESIM_SDF_PARTITION)))
gatesim_sdf = $(call gatesim_sdf_of,$(GATESIM_SDF_TOP_CELLS),,)

# What a run annotated: each [sdf] line of the simulator names one file, its cells not found and of
# another type, and the IOPATH, INTERCONNECT and timing-check rows that it read and applied
define gatesim_annotation
unmatched=$$(grep '^\[sdf\]' $$log | grep -v -c '(0 not found, 0 CELLTYPE mismatch)'); \
annotated=$$(grep '^\[sdf\]' $$log | sed -E 's/.*IOPATH ([0-9]+) \(([0-9]+) applied\).*INTERCONNECT\/PORT ([0-9]+) \(([0-9]+) applied.*TIMINGCHECK ([0-9]+) \(([0-9]+) applied.*/\1 \2 \3 \4 \5 \6/' \
  | awk '{for (i = 1; i <= 6; i++) sum[i] += $$i} END {printf "IOPATH rows %d of %d, INTERCONNECT %d of %d, timing checks %d of %d applied", sum[2], sum[1], sum[4], sum[3], sum[6], sum[5]}'); \
violations=$$(grep -m1 '^\[tchk\]' $$log | sed 's/.*): //')
endef

# The macros' models take their delays and checks at their pins; the bench drives the inputs
# without delay or slew
GATESIM_ZERO_DELAY := the bench's inputs and the macro models inside their pins

# Capture by parallel load with the delays of both levels. The bench writes every scan flop's state
# SCAN_LOAD_SHIFT cycles before the end of a load and shifts those cycles at 200 MHz, so that the
# first launch comes from a shift edge. With scan_en low it pulses clk_core as often as
# SCAN_CAPTURE_CLOCKS names it, 1 ns apart, then clk_reg once. It reads every state, unloads
# SCAN_UNLOAD_SHIFT cycles and reads every state again. The patterns are those of the vector file.
SCAN_LOAD_SHIFT ?= 8
SCAN_UNLOAD_SHIFT ?= 16
SCAN_CAPTURE_CLOCKS ?= clk_core clk_core clk_reg
GATESIM_PARALLEL := $(GATESIM_DIR)/capture-timed/patterns
GATESIM_PARALLEL_OPTIONS := $(GATESIM_PARALLEL)/options.f

$(GATESIM_PARALLEL_OPTIONS): tests/gate/scan_expect.py tests/gate/liberty_cells.py $(GATESIM_CELLS) FORCE
	@mkdir -p $(dir $@)
	@{ echo $(SCAN_PATTERNS) $(SCAN_SEED) $(SCAN_LOAD_SHIFT) $(SCAN_UNLOAD_SHIFT) $(SCAN_CAPTURE_CLOCKS); sha256sum $(GATESIM_TOP) $(GATESIM_PARTITION) tests/gate/scan_expect.py tests/gate/liberty_cells.py; } > $@.sig.new
	@if [ -f $@ ] && cmp -s $@.sig.new $@.sig; then rm $@.sig.new; else \
	  python3 tests/gate/scan_expect.py --lib $(SLOW_LIBS) --top $(GATESIM_TOP) --partition $(GATESIM_PARTITION) \
	    --patterns $(SCAN_PATTERNS) --seed $(SCAN_SEED) --vectors $(dir $@)vectors.hex --options $(dir $@)vectors.f \
	    --parallel $(dir $@) --load-shift $(SCAN_LOAD_SHIFT) --unload-shift $(SCAN_UNLOAD_SHIFT) \
	    --capture-clocks $(SCAN_CAPTURE_CLOCKS) \
	    > $(dir $@)expect.log && mv $@.sig.new $@.sig || { tail -1 $(dir $@)expect.log; rm -f $@; exit 1; }; fi

# $(call gatesim_timed_run,folder,sources,test and plusargs[,delay options]): the simulator with both
# levels' delays and a report of every timing check violation, which does not stop the run
define gatesim_timed_run
	$(call gatesim_sources,$(1)/sources.f,$(2))
	@echo "$(1): annotating $(strip $(or $(4),$(gatesim_sdf)))"
	@start=$$(date +%s); log=$(1)/run.log; \
	$(gatesim_poppy) -f $(1)/sources.f --cache $(1)/poppy $(or $(4),$(gatesim_sdf)) -tchk_report $(1)/timing_checks.rpt \
	  $(3) > $$log 2>&1 < /dev/null; echo $$? > $(1)/status; echo $$(( $$(date +%s) - start )) > $(1)/seconds
endef

scan-capture-timed: $(GATESIM_PARALLEL_OPTIONS) $(GATESIM_SDF_TOP_CELLS) $(GATESIM_SDF_PARTITION)
	$(call gatesim_timed_run,$(GATESIM_DIR)/capture-timed,$(GATESIM_PARTITION) $(GATESIM_TOP) -f $(GATESIM_PARALLEL_OPTIONS),+test=scan_capture_parallel)
	@log=$(GATESIM_DIR)/capture-timed/run.log; status=$$(cat $(GATESIM_DIR)/capture-timed/status); \
	seconds=$$(cat $(GATESIM_DIR)/capture-timed/seconds); \
	$(gatesim_annotation); \
	if [ $$status -eq 0 ] && grep -qx 'GATE PASS scan_capture_parallel' $$log && [ $$(grep -c '^\[sdf\]' $$log) -eq 5 ] && [ $$unmatched -eq 0 ] && [ -n "$$violations" ]; then \
	  echo "PASS scan-capture-timed: every cell matched, $$annotated; zero delay: $(GATESIM_ZERO_DELAY); $$(grep -m1 '^TIMED [0-9]* patterns' $$log | sed 's/^TIMED //'); timing checks: $$violations ($$seconds s, log $$log)"; \
	else \
	  echo "FAIL scan-capture-timed (exit $$status, $$unmatched files not fully matched, $$seconds s): $$(grep -m1 -e '^FAIL' -e 'rror' $$log || tail -1 $$log)"; \
	  exit 1; \
	fi

# The changed gate of scan-capture-bad under the same delays must fail its own chain alone. The
# changed gate and its partition copy differ in type from their rows in the delay files, which
# the simulator reports as one mismatch in each file that names them.
scan-capture-timed-bad: $(GATESIM_PARALLEL_OPTIONS) $(GATESIM_SDF_TOP_CELLS) $(GATESIM_SDF_PARTITION)
	@python3 tests/gate/netlist_variant.py capture --partition $(GATESIM_PARTITION) --top $(GATESIM_TOP) \
	  --site $(SCAN_CAPTURE_SITE) --cells $(GATESIM_CELLS) --out-dir $(GATESIM_DIR)/capture-timed-bad/netlists
	$(call gatesim_timed_run,$(GATESIM_DIR)/capture-timed-bad,$(GATESIM_PARTITION) -f $(GATESIM_DIR)/capture-timed-bad/netlists/sources.f -f $(GATESIM_PARALLEL_OPTIONS),+test=scan_capture_parallel)
	@log=$(GATESIM_DIR)/capture-timed-bad/run.log; status=$$(cat $(GATESIM_DIR)/capture-timed-bad/status); \
	seconds=$$(cat $(GATESIM_DIR)/capture-timed-bad/seconds); \
	scope=$(word 1,$(subst :, ,$(SCAN_CAPTURE_SITE))); chain=$(word 2,$(subst :, ,$(SCAN_CAPTURE_SITE))); \
	if [ $$scope != top ]; then expected="$$(( 8 * $${scope#u_port} + chain )) "; else expected="$$chain "; fi; \
	chains=$$(grep -o '^FAIL chain [0-9]*' $$log | awk '{print $$3}' | sort -nu | tr '\n' ' '); \
	$(gatesim_annotation); \
	if [ $$scope != top ]; then changed="dut dut.$$scope"; else changed="dut"; fi; \
	mismatched=$$(grep '^\[sdf\]' $$log | grep -v '(0 not found, 0 CELLTYPE mismatch)' | grep '(0 not found, 1 CELLTYPE mismatch)' \
	  | sed -E 's/.*scope ide_rx_gate_tb\.([^)]*)\).*/\1/' | tr '\n' ' '); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'GATE FAIL scan_capture_parallel' $$log && [ "$$chains" = "$$expected" ] \
	  && [ $$(grep -c '^\[sdf\]' $$log) -eq 5 ] && [ $$unmatched -eq $$(echo $$changed | wc -w) ] && [ "$$mismatched" = "$$changed " ]; then \
	  echo "PASS scan-capture-timed-bad: the check failed on chain $$chains($$(grep -m1 '^FAIL chain' $$log | sed 's/^FAIL chain [0-9]*: //'); $$annotated, one cell of another type in $$mismatched; timing checks: $$violations; $$seconds s)"; \
	else \
	  echo "FAIL scan-capture-timed-bad: exit $$status, failing chains '$$chains', expected '$$expected' (log $$log)"; \
	  exit 1; \
	fi

# A capture path slower than the core period must fail the at-speed capture on its own chain alone.
# The pattern script names a gate that alone drives the D input of a flop of chain SCAN_SLOW_CHAIN
# whose D input changes between the last two core pulses. Every IOPATH row of that gate is raised
# to SCAN_SLOW_DELAY ps in the delays of its level or partition copy; the netlists stay as they are.
SCAN_SLOW_CHAIN ?= 19
SCAN_SLOW_DELAY ?= 2000
GATESIM_SLOW := $(GATESIM_DIR)/capture-timed-slow

scan-capture-timed-slow: $(GATESIM_PARALLEL_OPTIONS) $(GATESIM_SDF_TOP_CELLS) $(GATESIM_SDF_PARTITION)
	@mkdir -p $(GATESIM_SLOW)
	@python3 tests/gate/scan_expect.py --lib $(SLOW_LIBS) --top $(GATESIM_TOP) --partition $(GATESIM_PARTITION) \
	  --patterns $(SCAN_PATTERNS) --seed $(SCAN_SEED) --vectors $(GATESIM_SLOW)/vectors.hex --options $(GATESIM_SLOW)/vectors.f \
	  --parallel $(GATESIM_SLOW)/patterns --load-shift $(SCAN_LOAD_SHIFT) --unload-shift $(SCAN_UNLOAD_SHIFT) \
	  --capture-clocks $(SCAN_CAPTURE_CLOCKS) --slow-chain $(SCAN_SLOW_CHAIN) --slow-path $(GATESIM_SLOW)/gate.txt \
	  > $(GATESIM_SLOW)/expect.log || { echo "FAIL scan-capture-timed-slow: $$(tail -1 $(GATESIM_SLOW)/expect.log)"; exit 1; }
	@read gate scope place < $(GATESIM_SLOW)/gate.txt; \
	if [ $$scope = top ]; then source=$(GATESIM_SDF_TOP_CELLS); else source=$(GATESIM_SDF_PARTITION); fi; \
	python3 tests/gate/sdf_cells.py $$source $(GATESIM_SLOW)/delays.sdf --raise $$gate $(SCAN_SLOW_DELAY) > $(GATESIM_SLOW)/delays.log \
	  || { echo "FAIL scan-capture-timed-slow: $$(tail -1 $(GATESIM_SLOW)/delays.log)"; exit 1; }; \
	if [ $$scope = top ]; then echo -sdf_port_wires -sdf max:ide_rx_gate_tb.dut=$(GATESIM_SLOW)/delays.sdf; \
	else echo -sdf_port_wires -sdf max:ide_rx_gate_tb.dut=$(GATESIM_SDF_TOP_CELLS); fi > $(GATESIM_SLOW)/delays.f; \
	for port in 0 1 2 3; do \
	  if [ $$scope = u_port$$port ]; then file=$(GATESIM_SLOW)/delays.sdf; else file=$(GATESIM_SDF_PARTITION); fi; \
	  echo -sdf max:ide_rx_gate_tb.dut.u_port$$port=$$file; \
	done >> $(GATESIM_SLOW)/delays.f
	$(call gatesim_timed_run,$(GATESIM_SLOW),$(GATESIM_PARTITION) $(GATESIM_TOP) -f $(GATESIM_PARALLEL_OPTIONS),+test=scan_capture_parallel,-f $(GATESIM_SLOW)/delays.f)
	@log=$(GATESIM_SLOW)/run.log; status=$$(cat $(GATESIM_SLOW)/status); seconds=$$(cat $(GATESIM_SLOW)/seconds); \
	read gate scope place < $(GATESIM_SLOW)/gate.txt; expected="$(SCAN_SLOW_CHAIN) "; \
	chains=$$(grep -o '^FAIL chain [0-9]*' $$log | awk '{print $$3}' | sort -nu | tr '\n' ' '); \
	$(gatesim_annotation); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'GATE FAIL scan_capture_parallel' $$log && [ "$$chains" = "$$expected" ] \
	  && [ $$(grep -c '^\[sdf\]' $$log) -eq 5 ] && [ $$unmatched -eq 0 ]; then \
	  echo "PASS scan-capture-timed-slow: the check failed on chain $$chains($$(grep -m1 '^FAIL chain' $$log | sed 's/^FAIL chain [0-9]*: //'); gate $$gate of $$scope before flop $$place, $$(sed -n 's/^sdf_cells: //p' $(GATESIM_SLOW)/delays.log); timing checks: $$violations; $$seconds s)"; \
	else \
	  echo "FAIL scan-capture-timed-slow: exit $$status, failing chains '$$chains', expected '$$expected', gate $$gate of $$scope before flop $$place (log $$log)"; \
	  exit 1; \
	fi

# BIST through the TAP with the delays of both levels, the core clock at 1 GHz. On a time-out the
# line reports how far the run came. With two threads it took 2,317 s on the netlists of run 18.
bist-netlist-timed bist-netlist-timed-faulty: GATESIM_TIMEOUT = 5400

bist-netlist-timed: $(GATESIM_CELLS) $(GATESIM_SDF_TOP_CELLS) $(GATESIM_SDF_PARTITION)
	$(call gatesim_timed_run,$(GATESIM_DIR)/bist-timed,$(GATESIM_PARTITION) $(GATESIM_TOP),+test=bist +progress_ns=1000)
	@log=$(GATESIM_DIR)/bist-timed/run.log; status=$$(cat $(GATESIM_DIR)/bist-timed/status); \
	seconds=$$(cat $(GATESIM_DIR)/bist-timed/seconds); \
	$(gatesim_annotation); \
	if [ $$status -eq 0 ] && grep -qx 'GATE PASS bist' $$log && [ $$(grep -c '^\[sdf\]' $$log) -eq 5 ] && [ $$unmatched -eq 0 ] && [ -n "$$violations" ]; then \
	  echo "PASS bist-netlist-timed: 21 macros pass, $$(grep -m1 '^BIST done' $$log | sed 's/^BIST //'); every cell matched, $$annotated; zero delay: $(GATESIM_ZERO_DELAY); timing checks: $$violations ($$seconds s, log $$log)"; \
	else \
	  echo "FAIL bist-netlist-timed (exit $$status, $$unmatched files not fully matched, $$seconds s, last $$(grep '^PROGRESS' $$log | tail -1 | sed 's/^PROGRESS //')): $$(grep -m1 -e '^FAIL' -e 'rror' $$log || grep -v -e '^\[' -e '^poppy' $$log | tail -1)"; \
	  exit 1; \
	fi

# Macros of every type on their faulty models under the same delays. The faulty macros and the
# partition copies that hold them differ in type from their rows in the delay files, and the
# simulator leaves those rows out.
BIST_TIMED_FAULTS ?= $(BIST_FAULTS)

bist-netlist-timed-faulty: $(GATESIM_CELLS) $(GATESIM_SDF_TOP_CELLS) $(GATESIM_SDF_PARTITION)
	@python3 tests/gate/netlist_variant.py faulty --partition $(GATESIM_PARTITION) --top $(GATESIM_TOP) \
	  --faulty-models tests/models/faulty --faults $(BIST_TIMED_FAULTS) --out-dir $(GATESIM_DIR)/bist-timed-faulty/netlists
	$(call gatesim_timed_run,$(GATESIM_DIR)/bist-timed-faulty,$(GATESIM_PARTITION) -f $(GATESIM_DIR)/bist-timed-faulty/netlists/sources.f,+test=bist +progress_ns=1000)
	@log=$(GATESIM_DIR)/bist-timed-faulty/run.log; status=$$(cat $(GATESIM_DIR)/bist-timed-faulty/status); \
	seconds=$$(cat $(GATESIM_DIR)/bist-timed-faulty/seconds); \
	$(gatesim_annotation); \
	mismatches=$$(grep '^\[sdf\]' $$log | sed -n 's/.*(0 not found, \([0-9]*\) CELLTYPE mismatch).*/\1/p' | awk '{sum += $$1} END {print sum + 0}'); \
	if [ $$status -eq 0 ] && grep -qx 'GATE PASS bist' $$log && [ $$(grep -c '^\[sdf\]' $$log) -eq 5 ] \
	  && [ $$(grep '^\[sdf\]' $$log | grep -c '(0 not found, ') -eq 5 ]; then \
	  echo "PASS bist-netlist-timed-faulty: BIST flagged exactly the $(words $(BIST_TIMED_FAULTS)) faulty macros at their first faulty addresses, $$(grep -m1 '^BIST done' $$log | sed 's/^BIST //'); $$annotated, $$mismatches cells of another type; timing checks: $$violations ($$seconds s, log $$log)"; \
	else \
	  echo "FAIL bist-netlist-timed-faulty (exit $$status, $$seconds s, last $$(grep '^PROGRESS' $$log | tail -1 | sed 's/^PROGRESS //')): $$(grep -m1 -e '^FAIL' -e 'rror' $$log || grep -v -e '^\[' -e '^poppy' $$log | tail -1)"; \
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
