# Netlist simulations in Poppy: scan shift through every chain, scan capture, memory BIST and the
# TAP's update edge through the TAP, and the four-state reset check, on the top and partition
# netlists together, at zero delay and with the delays of the routed layouts at SS and FF

NETLIST_TOP ?= $(BUILD)/ide_rx/final.v
NETLIST_PARTITION ?= $(BUILD)/ide_rx_port/final.v

# Each level's delays come from the final database and parasitics in its layout folder
NETLIST_TOP_DIR ?= $(patsubst %/,%,$(dir $(NETLIST_TOP)))
NETLIST_PARTITION_DIR ?= $(patsubst %/,%,$(dir $(NETLIST_PARTITION)))

# IDCODE and ID register that the bench expects of the release
GATESIM_IDENT := +idcode=21DE0001 +block_id=1DE00101
GATESIM_RESET_BENCH := tb/reset_x_tb.sv

GATESIM_DIR ?= $(BUILD)/gatesim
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
# Two patterns did not catch the gate that the failing case changes on release 1.2's partition (an
# OA22 made an AO22 before u_replay_check.reg_rsp_rdata[25]); four catch it on chain 19 (run 23).
SCAN_PATTERNS ?= 4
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
# the choice of netlists changes. Runs of both corners share them, so the check and the rewrite
# hold a lock.
GATESIM_TOP := $(GATESIM_DIR)/netlists/ide_rx.v
GATESIM_PARTITION := $(GATESIM_DIR)/netlists/ide_rx_port.v
GATESIM_PHYSICAL := ^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$

# $(call gatesim_copies,cells file,top netlist,partition netlist,top copy,partition copy)
define gatesim_copies
	@mkdir -p $(dir $(1)) $(dir $(4)) $(dir $(5))
	@exec 9> $(1).lock; flock 9; \
	{ echo $(2) $(3); sha256sum $(2) $(3) tests/gate/liberty_cells.py tools/gatesim.mk; } > $(1).sig.new; \
	if [ -f $(1) ] && [ -f $(4) ] && [ -f $(5) ] && cmp -s $(1).sig.new $(1).sig; then rm $(1).sig.new; else \
	  grep -Ev '$(GATESIM_PHYSICAL)' $(2) > $(4) && \
	  grep -Ev '$(GATESIM_PHYSICAL)' $(3) > $(5) && \
	  python3 tests/gate/liberty_cells.py --lib $(SLOW_LIBS) --netlist $(4) $(5) \
	    --skip $(basename $(notdir $(GATESIM_GOOD_MODELS))) --out $(1) && mv $(1).sig.new $(1).sig; fi
endef

$(GATESIM_CELLS): tests/gate/liberty_cells.py FORCE
	$(gatesim_netlists)
	$(call gatesim_copies,$@,$(NETLIST_TOP),$(NETLIST_PARTITION),$(GATESIM_TOP),$(GATESIM_PARTITION))

# $(call gatesim_sources,file list,netlists and models)
define gatesim_sources
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(GATESIM_CELLS) $(GATESIM_GOOD_MODELS) $(2) $(GATESIM_BENCH) > $(1)
endef

.PHONY: scan-shift scan-shift-bad scan-capture scan-capture-bad bist-netlist bist-netlist-faulty tap-edge-netlist \
  tap-edge-netlist-bad reset-x-netlist reset-x-netlist-bad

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

# Delays of each level at SS and FF, from the routed database and parasitics in its layout folder,
# each corner in a folder of its own, so that runs of the two corners can go side by side. The
# top's file holds the partitions as timing views, with their own delays zero; each partition copy
# takes the partition's file. The databases are named in the recipe and not as prerequisites, so
# that make never rebuilds a layout for a simulation; the files are remade when a database, its
# parasitics, a library or the script change. The macros have typical views only, which serve both
# corners.
GATESIM_CORNERS := SS FF
CORNER ?= SS
gatesim_corner_libs = $(if $(filter FF,$(1)),$(FAST_LIBS),$(SLOW_LIBS)) $(MACRO_LIBS)
gatesim_sdf_top = $(GATESIM_DIR)/$(1)/sdf/$(TOP).sdf
gatesim_sdf_partition = $(GATESIM_DIR)/$(1)/sdf/$(PARTITION).sdf
gatesim_sdf_top_cells = $(GATESIM_DIR)/$(1)/sdf/$(TOP)_sim.sdf

# $(call gatesim_delays,file,layout folder,extra libraries,corner,netlist). The netlist under test
# must be the one in the layout folder, or the delays would belong to another layout.
define gatesim_delays
	@database=$(2)/final.odb; parasitics=$(2)/final.spef; \
	for input in $$database $$parasitics $(3); do \
	  test -f $$input || { echo "FAIL delays: no $$input"; exit 1; }; \
	done; \
	cmp -s $(5) $(2)/final.v || { echo "FAIL delays: $(5) is not the netlist of $(2)"; exit 1; }; \
	mkdir -p $(dir $(1)); \
	{ echo $(4); ls -l --time-style=full-iso $$database $$parasitics $(3); sha256sum flow/check/sdf.tcl; } > $(1).sig.new; \
	if [ -f $(1) ] && cmp -s $(1).sig.new $(1).sig; then rm $(1).sig.new; else \
	  THREADS=$(GATESIM_THREADS) LIBS="$(call gatesim_corner_libs,$(4)) $(3)" DATABASE=$$database SPEF=$$parasitics SDF=$(1) \
	    $(LAYOUT) -exit flow/check/sdf.tcl > $(basename $(1)).log 2>&1 < /dev/null && mv $(1).sig.new $(1).sig \
	    || { echo "FAIL delays: $$(tail -1 $(basename $(1)).log)"; rm -f $(1); exit 1; }; \
	fi
endef

GATESIM_SDF_PARTITIONS := $(foreach corner,$(GATESIM_CORNERS),$(call gatesim_sdf_partition,$(corner)))
GATESIM_SDF_TOPS := $(foreach corner,$(GATESIM_CORNERS),$(call gatesim_sdf_top,$(corner)))
GATESIM_SDF_TOPS_CELLS := $(foreach corner,$(GATESIM_CORNERS),$(call gatesim_sdf_top_cells,$(corner)))

$(GATESIM_SDF_PARTITIONS): $(GATESIM_DIR)/%/sdf/$(PARTITION).sdf: flow/check/sdf.tcl FORCE
	$(call gatesim_delays,$@,$(NETLIST_PARTITION_DIR),,$*,$(NETLIST_PARTITION))

$(GATESIM_SDF_TOPS): $(GATESIM_DIR)/%/sdf/$(TOP).sdf: flow/check/sdf.tcl FORCE
	$(call gatesim_delays,$@,$(NETLIST_TOP_DIR),$(NETLIST_PARTITION_DIR)/views/$(PARTITION)_$*.lib,$*,$(NETLIST_TOP))

# The top's file holds each partition copy as one cell of the partition's timing view, with zero
# delays and the view's setup and hold at its pins. Those limits are negative by about the copy's
# clock latency, and the simulator meets a negative limit by delaying the copy's clock inside it,
# which moved the flops of a partition up to 0.24 ns later than its own file says (run 18). The
# copies' flops check their own timing from the partition's file, so the top's file goes to the
# simulator without the copies' timing checks.
$(GATESIM_SDF_TOPS_CELLS): $(GATESIM_DIR)/%/sdf/$(TOP)_sim.sdf: $(GATESIM_DIR)/%/sdf/$(TOP).sdf tests/gate/sdf_cells.py
	@python3 tests/gate/sdf_cells.py $< $@.new --cells $(PARTITION) > $(basename $@).log && mv $@.new $@ \
	  || { echo "FAIL delays: $$(tail -1 $(basename $@).log)"; rm -f $@.new; exit 1; }

# $(call gatesim_sdf_of,corner,top file,file of the partition copy SCOPE,SCOPE). -sdf_port_wires
# lets the wire delays into a level's ports act at those ports. Both corners take the larger value
# of each row, as the slow corner always has.
gatesim_sdf_of = -sdf_port_wires -sdf max:ide_rx_gate_tb.dut=$(2) \
  $(foreach port,0 1 2 3,-sdf max:ide_rx_gate_tb.dut.u_port$(port)=$(if $(filter u_port$(port),$(4)),$(3),$(call gatesim_sdf_partition,$(1))))
gatesim_sdf = $(call gatesim_sdf_of,$(1),$(call gatesim_sdf_top_cells,$(1)),,)
gatesim_delay_files = $(call gatesim_sdf_top_cells,$(1)) $(call gatesim_sdf_partition,$(1))

# What a run annotated: each [sdf] line of the simulator names one file, its cells not found and of
# another type, and the IOPATH, INTERCONNECT and timing-check rows that it read and applied
define gatesim_annotation
unmatched=$$(grep '^\[sdf\]' $$log | grep -v -c '(0 not found, 0 CELLTYPE mismatch)'); \
annotated=$$(grep '^\[sdf\]' $$log | sed -E 's/.*IOPATH ([0-9]+) \(([0-9]+) applied\).*INTERCONNECT\/PORT ([0-9]+) \(([0-9]+) applied.*TIMINGCHECK ([0-9]+) \(([0-9]+) applied.*/\1 \2 \3 \4 \5 \6/' \
  | awk '{for (i = 1; i <= 6; i++) sum[i] += $$i} END {printf "IOPATH rows %d of %d, INTERCONNECT %d of %d, timing checks %d of %d applied", sum[2], sum[1], sum[4], sum[3], sum[6], sum[5]}'); \
violations=$$(grep -m1 '^\[tchk\]' $$log | sed 's/.*): //')
endef

# The first failure of a timed run, past the simulator's [sdf] lines, which hold the word error
gatesim_failure = $$(grep -m1 '^FAIL' $$log || grep -v '^\[' $$log | grep -m1 'rror' || grep -v -e '^\[' -e '^poppy' $$log | tail -1)

# The macros' models take their delays and checks at their pins; the bench drives the inputs
# without delay or slew
GATESIM_ZERO_DELAY := the bench's inputs and the macro models inside their pins

# Capture by parallel load with the delays of both levels. The bench writes every scan flop's state
# SCAN_LOAD_SHIFT cycles before the end of a load and shifts those cycles at 200 MHz, so that the
# first launch comes from a shift edge. With scan_en low it pulses clk_core as often as
# SCAN_CAPTURE_CLOCKS names it, 1 ns apart, then clk_reg once. It reads every state, unloads
# SCAN_UNLOAD_SHIFT cycles and reads every state again. The patterns are those of the vector file,
# and both corners share them.
SCAN_LOAD_SHIFT ?= 8
SCAN_UNLOAD_SHIFT ?= 16
SCAN_CAPTURE_CLOCKS ?= clk_core clk_core clk_reg
GATESIM_PARALLEL := $(GATESIM_DIR)/capture-timed/patterns
GATESIM_PARALLEL_OPTIONS := $(GATESIM_PARALLEL)/options.f

$(GATESIM_PARALLEL_OPTIONS): tests/gate/scan_expect.py tests/gate/liberty_cells.py $(GATESIM_CELLS) FORCE
	@mkdir -p $(dir $@)
	@exec 9> $@.lock; flock 9; \
	{ echo $(SCAN_PATTERNS) $(SCAN_SEED) $(SCAN_LOAD_SHIFT) $(SCAN_UNLOAD_SHIFT) $(SCAN_CAPTURE_CLOCKS); sha256sum $(GATESIM_TOP) $(GATESIM_PARTITION) tests/gate/scan_expect.py tests/gate/liberty_cells.py; } > $@.sig.new; \
	if [ -f $@ ] && cmp -s $@.sig.new $@.sig; then rm $@.sig.new; else \
	  python3 tests/gate/scan_expect.py --lib $(SLOW_LIBS) --top $(GATESIM_TOP) --partition $(GATESIM_PARTITION) \
	    --patterns $(SCAN_PATTERNS) --seed $(SCAN_SEED) --vectors $(dir $@)vectors.hex --options $(dir $@)vectors.f \
	    --parallel $(dir $@) --load-shift $(SCAN_LOAD_SHIFT) --unload-shift $(SCAN_UNLOAD_SHIFT) \
	    --capture-clocks $(SCAN_CAPTURE_CLOCKS) \
	    > $(dir $@)expect.log && mv $@.sig.new $@.sig || { tail -1 $(dir $@)expect.log; rm -f $@; exit 1; }; fi

# $(call gatesim_timed_run,folder,sources,test and plusargs,corner[,delay options]): the simulator
# with both levels' delays and a report of every timing check violation, which does not stop the run
define gatesim_timed_run
	$(call gatesim_sources,$(1)/sources.f,$(2))
	@echo "$(1): annotating $(strip $(or $(5),$(call gatesim_sdf,$(4))))"
	@start=$$(date +%s); log=$(1)/run.log; \
	$(gatesim_poppy) -f $(1)/sources.f --cache $(1)/poppy $(or $(5),$(call gatesim_sdf,$(4))) -tchk_report $(1)/timing_checks.rpt \
	  $(3) > $$log 2>&1 < /dev/null; echo $$? > $(1)/status; echo $$(( $$(date +%s) - start )) > $(1)/seconds
endef

# Every timed target has one form for each corner, NAME-SS and NAME-FF, and NAME runs it at CORNER
GATESIM_TIMED := scan-capture-timed scan-capture-timed-bad scan-capture-timed-slow bist-netlist-timed \
  bist-netlist-timed-faulty tap-edge-netlist-timed
gatesim_at_corners = $(foreach corner,$(GATESIM_CORNERS),$(1)-$(corner))

.PHONY: $(GATESIM_TIMED) $(foreach target,$(GATESIM_TIMED),$(call gatesim_at_corners,$(target)))
scan-capture-timed: scan-capture-timed-$(CORNER)
scan-capture-timed-bad: scan-capture-timed-bad-$(CORNER)
scan-capture-timed-slow: scan-capture-timed-slow-$(CORNER)
bist-netlist-timed: bist-netlist-timed-$(CORNER)
bist-netlist-timed-faulty: bist-netlist-timed-faulty-$(CORNER)
tap-edge-netlist-timed: tap-edge-netlist-timed-$(CORNER)

# Identification that a BIST run read
gatesim_ident_read = $$(grep '^IDENT ' $$log | sed 's/^IDENT //' | paste -sd ';' - | sed 's/;/, /g')

$(call gatesim_at_corners,scan-capture-timed): scan-capture-timed-%: $(GATESIM_PARALLEL_OPTIONS) $(call gatesim_delay_files,%)
	$(call gatesim_timed_run,$(GATESIM_DIR)/$*/capture-timed,$(GATESIM_PARTITION) $(GATESIM_TOP) -f $(GATESIM_PARALLEL_OPTIONS),+test=scan_capture_parallel,$*)
	@log=$(GATESIM_DIR)/$*/capture-timed/run.log; status=$$(cat $(GATESIM_DIR)/$*/capture-timed/status); \
	seconds=$$(cat $(GATESIM_DIR)/$*/capture-timed/seconds); \
	$(gatesim_annotation); \
	if [ $$status -eq 0 ] && grep -qx 'GATE PASS scan_capture_parallel' $$log && [ $$(grep -c '^\[sdf\]' $$log) -eq 5 ] && [ $$unmatched -eq 0 ] && [ -n "$$violations" ]; then \
	  echo "PASS $@: every cell matched, $$annotated; zero delay: $(GATESIM_ZERO_DELAY); $$(grep -m1 '^TIMED [0-9]* patterns' $$log | sed 's/^TIMED //'); timing checks: $$violations ($$seconds s, log $$log)"; \
	else \
	  echo "FAIL $@ (exit $$status, $$unmatched files not fully matched, $$seconds s): $(gatesim_failure)"; \
	  exit 1; \
	fi

# The changed gate of scan-capture-bad under the same delays must fail its own chain, and no chain
# but those that hold a flop whose D cone the changed gate's flop feeds: the second core pulse can
# carry the change into those (the variant script names them; where it cannot trace them, the own
# chain alone is allowed). The changed gate and its partition copy differ in type from their rows
# in the delay files, which the simulator reports as one mismatch in each file that names them.
$(call gatesim_at_corners,scan-capture-timed-bad): scan-capture-timed-bad-%: $(GATESIM_PARALLEL_OPTIONS) $(call gatesim_delay_files,%)
	@mkdir -p $(GATESIM_DIR)/$*/capture-timed-bad
	@python3 tests/gate/netlist_variant.py capture --partition $(GATESIM_PARTITION) --top $(GATESIM_TOP) \
	  --site $(SCAN_CAPTURE_SITE) --cells $(GATESIM_CELLS) --out-dir $(GATESIM_DIR)/$*/capture-timed-bad/netlists \
	  > $(GATESIM_DIR)/$*/capture-timed-bad/variant.txt || { cat $(GATESIM_DIR)/$*/capture-timed-bad/variant.txt; exit 1; }
	@cat $(GATESIM_DIR)/$*/capture-timed-bad/variant.txt
	$(call gatesim_timed_run,$(GATESIM_DIR)/$*/capture-timed-bad,$(GATESIM_PARTITION) -f $(GATESIM_DIR)/$*/capture-timed-bad/netlists/sources.f -f $(GATESIM_PARALLEL_OPTIONS),+test=scan_capture_parallel,$*)
	@log=$(GATESIM_DIR)/$*/capture-timed-bad/run.log; status=$$(cat $(GATESIM_DIR)/$*/capture-timed-bad/status); \
	seconds=$$(cat $(GATESIM_DIR)/$*/capture-timed-bad/seconds); \
	scope=$(word 1,$(subst :, ,$(SCAN_CAPTURE_SITE))); chain=$(word 2,$(subst :, ,$(SCAN_CAPTURE_SITE))); \
	if [ $$scope != top ]; then expected="$$(( 8 * $${scope#u_port} + chain )) "; else expected="$$chain "; fi; \
	chains=$$(grep -o '^FAIL chain [0-9]*' $$log | awk '{print $$3}' | sort -nu | tr '\n' ' '); \
	second=$$(sed -n 's/^netlist_variant: second-pulse chains: //p' $(GATESIM_DIR)/$*/capture-timed-bad/variant.txt); \
	[ -n "$$second" ] || { echo "FAIL $@: the variant script named no second-pulse chains"; exit 1; }; \
	fits=yes; case " $$chains" in *" $$expected"*) ;; *) fits=no ;; esac; \
	for found in $$chains; do case " $$expected$$second " in *" $$found "*) ;; *) fits=no ;; esac; done; \
	$(gatesim_annotation); \
	if [ $$scope != top ]; then changed="dut dut.$$scope"; else changed="dut"; fi; \
	mismatched=$$(grep '^\[sdf\]' $$log | grep -v '(0 not found, 0 CELLTYPE mismatch)' | grep '(0 not found, 1 CELLTYPE mismatch)' \
	  | sed -E 's/.*scope ide_rx_gate_tb\.([^)]*)\).*/\1/' | tr '\n' ' '); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'GATE FAIL scan_capture_parallel' $$log && [ $$fits = yes ] \
	  && [ $$(grep -c '^\[sdf\]' $$log) -eq 5 ] && [ $$unmatched -eq $$(echo $$changed | wc -w) ] && [ "$$mismatched" = "$$changed " ]; then \
	  echo "PASS $@: the check failed on chains $$chains(own chain $$expected, second-pulse chains $$second; $$(grep -m1 '^FAIL chain' $$log | sed 's/^FAIL chain [0-9]*: //'); $$annotated, one cell of another type in $$mismatched; timing checks: $$violations; $$seconds s)"; \
	else \
	  echo "FAIL $@: exit $$status, failing chains '$$chains', expected chain $$expected with at most second-pulse chains '$$second' (log $$log)"; \
	  exit 1; \
	fi

# A capture path slower than the core period must fail the at-speed capture on its own chain alone.
# The pattern script names a gate that alone drives the D input of a flop of chain SCAN_SLOW_CHAIN
# whose D input changes between the last two core pulses. Every IOPATH row of that gate is raised
# to SCAN_SLOW_DELAY ps in the delays of its level or partition copy; the netlists stay as they are.
SCAN_SLOW_CHAIN ?= 19
SCAN_SLOW_DELAY ?= 2000

$(call gatesim_at_corners,scan-capture-timed-slow): scan-capture-timed-slow-%: $(GATESIM_PARALLEL_OPTIONS) $(call gatesim_delay_files,%)
	@slow=$(GATESIM_DIR)/$*/capture-timed-slow; mkdir -p $$slow; \
	python3 tests/gate/scan_expect.py --lib $(SLOW_LIBS) --top $(GATESIM_TOP) --partition $(GATESIM_PARTITION) \
	  --patterns $(SCAN_PATTERNS) --seed $(SCAN_SEED) --vectors $$slow/vectors.hex --options $$slow/vectors.f \
	  --parallel $$slow/patterns --load-shift $(SCAN_LOAD_SHIFT) --unload-shift $(SCAN_UNLOAD_SHIFT) \
	  --capture-clocks $(SCAN_CAPTURE_CLOCKS) --slow-chain $(SCAN_SLOW_CHAIN) --slow-path $$slow/gate.txt \
	  > $$slow/expect.log || { echo "FAIL $@: $$(tail -1 $$slow/expect.log)"; exit 1; }
	@slow=$(GATESIM_DIR)/$*/capture-timed-slow; read gate scope place < $$slow/gate.txt; \
	if [ $$scope = top ]; then source=$(call gatesim_sdf_top_cells,$*); else source=$(call gatesim_sdf_partition,$*); fi; \
	python3 tests/gate/sdf_cells.py $$source $$slow/delays.sdf --raise $$gate $(SCAN_SLOW_DELAY) > $$slow/delays.log \
	  || { echo "FAIL $@: $$(tail -1 $$slow/delays.log)"; exit 1; }; \
	if [ $$scope = top ]; then echo -sdf_port_wires -sdf max:ide_rx_gate_tb.dut=$$slow/delays.sdf; \
	else echo -sdf_port_wires -sdf max:ide_rx_gate_tb.dut=$(call gatesim_sdf_top_cells,$*); fi > $$slow/delays.f; \
	for port in 0 1 2 3; do \
	  if [ $$scope = u_port$$port ]; then file=$$slow/delays.sdf; else file=$(call gatesim_sdf_partition,$*); fi; \
	  echo -sdf max:ide_rx_gate_tb.dut.u_port$$port=$$file; \
	done >> $$slow/delays.f
	$(call gatesim_timed_run,$(GATESIM_DIR)/$*/capture-timed-slow,$(GATESIM_PARTITION) $(GATESIM_TOP) -f $(GATESIM_PARALLEL_OPTIONS),+test=scan_capture_parallel,$*,-f $(GATESIM_DIR)/$*/capture-timed-slow/delays.f)
	@slow=$(GATESIM_DIR)/$*/capture-timed-slow; log=$$slow/run.log; status=$$(cat $$slow/status); seconds=$$(cat $$slow/seconds); \
	read gate scope place < $$slow/gate.txt; expected="$(SCAN_SLOW_CHAIN) "; \
	chains=$$(grep -o '^FAIL chain [0-9]*' $$log | awk '{print $$3}' | sort -nu | tr '\n' ' '); \
	$(gatesim_annotation); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'GATE FAIL scan_capture_parallel' $$log && [ "$$chains" = "$$expected" ] \
	  && [ $$(grep -c '^\[sdf\]' $$log) -eq 5 ] && [ $$unmatched -eq 0 ]; then \
	  echo "PASS $@: the check failed on chain $$chains($$(grep -m1 '^FAIL chain' $$log | sed 's/^FAIL chain [0-9]*: //'); gate $$gate of $$scope before flop $$place, $$(sed -n 's/^sdf_cells: //p' $$slow/delays.log); timing checks: $$violations; $$seconds s)"; \
	else \
	  echo "FAIL $@: exit $$status, failing chains '$$chains', expected '$$expected', gate $$gate of $$scope before flop $$place (log $$log)"; \
	  exit 1; \
	fi

# BIST through the TAP with the delays of both levels, the core clock at 1 GHz. On a time-out the
# line reports how far the run came. With two threads it took 2,317 s at SS on the netlists of
# run 18.
$(call gatesim_at_corners,bist-netlist-timed) $(call gatesim_at_corners,bist-netlist-timed-faulty): GATESIM_TIMEOUT = 5400

$(call gatesim_at_corners,bist-netlist-timed): bist-netlist-timed-%: $(GATESIM_CELLS) $(call gatesim_delay_files,%)
	$(call gatesim_timed_run,$(GATESIM_DIR)/$*/bist-timed,$(GATESIM_PARTITION) $(GATESIM_TOP),+test=bist +progress_ns=1000 $(GATESIM_IDENT),$*)
	@log=$(GATESIM_DIR)/$*/bist-timed/run.log; status=$$(cat $(GATESIM_DIR)/$*/bist-timed/status); \
	seconds=$$(cat $(GATESIM_DIR)/$*/bist-timed/seconds); \
	$(gatesim_annotation); \
	if [ $$status -eq 0 ] && grep -qx 'GATE PASS bist' $$log && [ $$(grep -c '^\[sdf\]' $$log) -eq 5 ] && [ $$unmatched -eq 0 ] && [ -n "$$violations" ]; then \
	  echo "PASS $@: $(gatesim_ident_read), 21 macros pass, $$(grep -m1 '^BIST done' $$log | sed 's/^BIST //'); every cell matched, $$annotated; zero delay: $(GATESIM_ZERO_DELAY); timing checks: $$violations ($$seconds s, log $$log)"; \
	else \
	  echo "FAIL $@ (exit $$status, $$unmatched files not fully matched, $$seconds s, last $$(grep '^PROGRESS' $$log | tail -1 | sed 's/^PROGRESS //')): $(gatesim_failure)"; \
	  exit 1; \
	fi

# Macros of every type on their faulty models under the same delays. The faulty macros and the
# partition copies that hold them differ in type from their rows in the delay files, and the
# simulator leaves those rows out.
BIST_TIMED_FAULTS ?= $(BIST_FAULTS)

$(call gatesim_at_corners,bist-netlist-timed-faulty): bist-netlist-timed-faulty-%: $(GATESIM_CELLS) $(call gatesim_delay_files,%)
	@python3 tests/gate/netlist_variant.py faulty --partition $(GATESIM_PARTITION) --top $(GATESIM_TOP) \
	  --faulty-models tests/models/faulty --faults $(BIST_TIMED_FAULTS) --out-dir $(GATESIM_DIR)/$*/bist-timed-faulty/netlists
	$(call gatesim_timed_run,$(GATESIM_DIR)/$*/bist-timed-faulty,$(GATESIM_PARTITION) -f $(GATESIM_DIR)/$*/bist-timed-faulty/netlists/sources.f,+test=bist +progress_ns=1000 $(GATESIM_IDENT),$*)
	@log=$(GATESIM_DIR)/$*/bist-timed-faulty/run.log; status=$$(cat $(GATESIM_DIR)/$*/bist-timed-faulty/status); \
	seconds=$$(cat $(GATESIM_DIR)/$*/bist-timed-faulty/seconds); \
	$(gatesim_annotation); \
	mismatches=$$(grep '^\[sdf\]' $$log | sed -n 's/.*(0 not found, \([0-9]*\) CELLTYPE mismatch).*/\1/p' | awk '{sum += $$1} END {print sum + 0}'); \
	if [ $$status -eq 0 ] && grep -qx 'GATE PASS bist' $$log && [ $$(grep -c '^\[sdf\]' $$log) -eq 5 ] \
	  && [ $$(grep '^\[sdf\]' $$log | grep -c '(0 not found, ') -eq 5 ]; then \
	  echo "PASS $@: $(gatesim_ident_read), BIST flagged exactly the $(words $(BIST_TIMED_FAULTS)) faulty macros at their first faulty addresses, $$(grep -m1 '^BIST done' $$log | sed 's/^BIST //'); $$annotated, $$mismatches cells of another type; timing checks: $$violations ($$seconds s, log $$log)"; \
	else \
	  echo "FAIL $@ (exit $$status, $$seconds s, last $$(grep '^PROGRESS' $$log | tail -1 | sed 's/^PROGRESS //')): $(gatesim_failure)"; \
	  exit 1; \
	fi

bist-netlist: $(GATESIM_CELLS)
	$(call gatesim_sources,$(GATESIM_DIR)/bist/sources.f,$(GATESIM_PARTITION) $(GATESIM_TOP))
	@start=$$(date +%s); log=$(GATESIM_DIR)/bist/run.log; \
	$(gatesim_poppy) -f $(GATESIM_DIR)/bist/sources.f --cache $(GATESIM_DIR)/bist/poppy +test=bist $(GATESIM_IDENT) \
	  > $$log 2>&1 < /dev/null; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'GATE PASS bist' $$log; then \
	  echo "PASS bist-netlist: $(gatesim_ident_read), 21 macros pass, $$(grep -m1 '^BIST done' $$log | sed 's/^BIST //') ($$(( $$(date +%s) - start )) s, log $$log)"; \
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
	$(gatesim_poppy) -f $(GATESIM_DIR)/bist-faulty/sources.f --cache $(GATESIM_DIR)/bist-faulty/poppy +test=bist $(GATESIM_IDENT) \
	  > $$log 2>&1 < /dev/null; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'GATE PASS bist' $$log; then \
	  echo "PASS bist-netlist-faulty: $(gatesim_ident_read), BIST flagged exactly the $(words $(BIST_FAULTS)) faulty macros at their first faulty addresses ($$(( $$(date +%s) - start )) s, log $$log)"; \
	else \
	  echo "FAIL bist-netlist-faulty (exit $$status, $$(( $$(date +%s) - start )) s): $$(grep -m1 -e '^FAIL' -e 'rror' $$log || tail -1 $$log)"; \
	  exit 1; \
	fi

# TAP update edge. The bench loads IDCODE, TEST_MODE, BIST, BYPASS and IDCODE again into the
# instruction register and writes the TEST_MODE and BIST request bits 1 and then 0, with TCK at
# TAP_EDGE_TCK_NS. Each of the six update flops must keep its value up to the falling edge in
# Update-IR or Update-DR and show the new one before the rising edge that leaves the state.
TAP_EDGE_TCK_NS ?= 200

# $(call gatesim_tap_flops,folder,top netlist copy): the bench's names of the six flops
define gatesim_tap_flops
	@mkdir -p $(1)
	@python3 tests/gate/tap_flops.py --netlist $(2) --out $(1)/tap_flops.svh > $(1)/tap_flops.log \
	  || { echo "FAIL $@: $$(tail -1 $(1)/tap_flops.log)"; exit 1; }
	@printf '%s\n' +incdir+$(abspath $(1)) +define+TAP_FLOPS > $(1)/tap_flops.f
endef

gatesim_tap_clock = $$(grep -c '(falling edge)$$' $(1)/tap_flops.log) of 6 flops clocked from an inverted TCK

tap-edge-netlist: $(GATESIM_CELLS)
	$(call gatesim_tap_flops,$(GATESIM_DIR)/tap-edge,$(GATESIM_TOP))
	$(call gatesim_sources,$(GATESIM_DIR)/tap-edge/sources.f,$(GATESIM_PARTITION) $(GATESIM_TOP) -f $(GATESIM_DIR)/tap-edge/tap_flops.f)
	@start=$$(date +%s); log=$(GATESIM_DIR)/tap-edge/run.log; \
	$(gatesim_poppy) -f $(GATESIM_DIR)/tap-edge/sources.f --cache $(GATESIM_DIR)/tap-edge/poppy \
	  +test=tap_edge +tck_period_ns=$(TAP_EDGE_TCK_NS) $(GATESIM_IDENT) > $$log 2>&1 < /dev/null; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'GATE PASS tap_edge' $$log; then \
	  echo "PASS tap-edge-netlist: $$(grep -m1 '^EDGE [0-9]* updates' $$log | sed 's/^EDGE //'), $(call gatesim_tap_clock,$(GATESIM_DIR)/tap-edge), $(gatesim_ident_read) ($$(( $$(date +%s) - start )) s, log $$log)"; \
	else \
	  echo "FAIL tap-edge-netlist (exit $$status, $$(( $$(date +%s) - start )) s, $(call gatesim_tap_clock,$(GATESIM_DIR)/tap-edge)): $$(grep -m1 -e '^FAIL' -e 'rror' $$log || tail -1 $$log)"; \
	  exit 1; \
	fi

# The same with the delays of both levels at one corner
$(call gatesim_at_corners,tap-edge-netlist-timed): tap-edge-netlist-timed-%: $(GATESIM_CELLS) $(call gatesim_delay_files,%)
	$(call gatesim_tap_flops,$(GATESIM_DIR)/$*/tap-edge-timed,$(GATESIM_TOP))
	$(call gatesim_timed_run,$(GATESIM_DIR)/$*/tap-edge-timed,$(GATESIM_PARTITION) $(GATESIM_TOP) -f $(GATESIM_DIR)/$*/tap-edge-timed/tap_flops.f,+test=tap_edge +tck_period_ns=$(TAP_EDGE_TCK_NS) $(GATESIM_IDENT),$*)
	@log=$(GATESIM_DIR)/$*/tap-edge-timed/run.log; status=$$(cat $(GATESIM_DIR)/$*/tap-edge-timed/status); \
	seconds=$$(cat $(GATESIM_DIR)/$*/tap-edge-timed/seconds); \
	$(gatesim_annotation); \
	after=$$(sed -n 's/^EDGE .* \([0-9.]*\) ns after the falling edge$$/\1/p' $$log | sort -n | sed -n '1p;$$p' | paste -sd ' ' - | sed 's/ / to /'); \
	if [ $$status -eq 0 ] && grep -qx 'GATE PASS tap_edge' $$log && [ $$(grep -c '^\[sdf\]' $$log) -eq 5 ] && [ $$unmatched -eq 0 ] && [ -n "$$violations" ]; then \
	  echo "PASS $@: $$(grep -m1 '^EDGE [0-9]* updates' $$log | sed 's/^EDGE //'), $$after ns after the falling edge, $(call gatesim_tap_clock,$(GATESIM_DIR)/$*/tap-edge-timed); every cell matched, $$annotated; timing checks: $$violations ($$seconds s, log $$log)"; \
	else \
	  echo "FAIL $@ (exit $$status, $$unmatched files not fully matched, $$seconds s): $(gatesim_failure)"; \
	  exit 1; \
	fi

# The same check on a copy of the top netlist whose six update flops take TCK straight from the
# port, and so update on the rising edge that leaves Update-IR or Update-DR, passes only if it fails
# on all six flops for a late update and on nothing else
GATESIM_EDGE_BAD := $(GATESIM_DIR)/tap-edge-bad

define gatesim_rising_tap
import sys
sys.path.insert(0, "tests/gate")
from netlist_variant import instances, reconnect
from tap_flops import FLOPS, CLOCK_PORT

text = open(sys.argv[1]).read()
names = [name for _, _, name, pins in instances(text) if "CLK" in pins and name.split("$$")[0] in FLOPS]
if sorted(name.split("$$")[0] for name in names) != sorted(FLOPS):
    sys.exit("rising copy: update flops %s found, expected one each of %s" % (names, FLOPS))
for name in names:
    text, _ = reconnect(text, name, "CLK", CLOCK_PORT)
open(sys.argv[2], "w").write(text)
print("rising copy: %d update flops clocked from the %s port" % (len(names), CLOCK_PORT))
endef

tap-edge-netlist-bad: export GATESIM_RISING_TAP := $(gatesim_rising_tap)

tap-edge-netlist-bad: $(GATESIM_CELLS)
	@mkdir -p $(GATESIM_EDGE_BAD)
	@python3 -c "$$GATESIM_RISING_TAP" $(GATESIM_TOP) $(GATESIM_EDGE_BAD)/ide_rx.v > $(GATESIM_EDGE_BAD)/rising.log 2>&1 \
	  || { echo "FAIL $@: $$(tail -1 $(GATESIM_EDGE_BAD)/rising.log)"; exit 1; }
	$(call gatesim_tap_flops,$(GATESIM_EDGE_BAD),$(GATESIM_EDGE_BAD)/ide_rx.v)
	$(call gatesim_sources,$(GATESIM_EDGE_BAD)/sources.f,$(GATESIM_PARTITION) $(GATESIM_EDGE_BAD)/ide_rx.v -f $(GATESIM_EDGE_BAD)/tap_flops.f)
	@start=$$(date +%s); log=$(GATESIM_EDGE_BAD)/run.log; \
	$(gatesim_poppy) -f $(GATESIM_EDGE_BAD)/sources.f --cache $(GATESIM_EDGE_BAD)/poppy \
	  +test=tap_edge +tck_period_ns=$(TAP_EDGE_TCK_NS) $(GATESIM_IDENT) > $$log 2>&1 < /dev/null; status=$$?; \
	late='^FAIL tap edge [^:]*: [^ ]* reads .* before the rising edge that leaves Update'; \
	failures=$$(grep -c '^FAIL' $$log); \
	flops=$$(grep "$$late" $$log | sed -E 's/^FAIL tap edge [^:]*: ([^ ]*) reads.*/\1/' | sort -u | wc -l); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'GATE FAIL tap_edge' $$log && [ $$failures -gt 0 ] \
	  && [ $$(grep -c "$$late" $$log) -eq $$failures ] && [ $$flops -eq 6 ]; then \
	  echo "PASS tap-edge-netlist-bad: the check failed on all $$flops flops of the rising-edge copy of $(NETLIST_TOP), $$failures late updates and nothing else, $(call gatesim_tap_clock,$(GATESIM_EDGE_BAD)) ($$(( $$(date +%s) - start )) s, log $$log)"; \
	else \
	  echo "FAIL tap-edge-netlist-bad: exit $$status, $$failures failures, $$flops flops late, expected every failure a late update of all 6 flops (log $$log)"; \
	  exit 1; \
	fi

# Four-state reset check on the netlists. The signals that the bench reads inside the design are
# renamed to the netlists' cell pins, and each synchronized reset is rebuilt from its synchronizer's
# flop and the test-mode buffer. No two-state or initial-register option is given, so every flop and
# memory starts at X, and the bench holds scan_en and scan_in at 0. reset-x-netlist-bad leaves one
# domain unreset at a time, with TCK stopped, and passes only when the check reports an unknown
# output in each run.
GATESIM_RESET := $(GATESIM_DIR)/reset-x
gatesim_reset_command = timeout $(GATESIM_TIMEOUT) $(POPPY) sim -f $(GATESIM_RESET)/sources.f --top reset_x_tb --seed 1 \
  --cache $(GATESIM_RESET)/poppy --build-threads $(GATESIM_THREADS) --threads $(GATESIM_THREADS)

$(GATESIM_RESET)/sources.f: $(GATESIM_CELLS) tests/gate/reset_x_netlist.py FORCE
	@bench=$(GATESIM_RESET_BENCH); mkdir -p $(GATESIM_RESET); \
	test -f $$bench || { echo "FAIL reset bench: no $$bench"; exit 1; }; \
	python3 tests/gate/reset_x_netlist.py --bench $$bench --top $(GATESIM_TOP) --partition $(GATESIM_PARTITION) \
	  --out $(GATESIM_RESET)/reset_x_netlist_tb.sv > $(GATESIM_RESET)/bench.log \
	  || { echo "FAIL reset bench: $$(tail -1 $(GATESIM_RESET)/bench.log)"; exit 1; }
	@printf '%s\n' $(GATESIM_CELLS) $(GATESIM_GOOD_MODELS) $(GATESIM_PARTITION) $(GATESIM_TOP) \
	  $(GATESIM_RESET)/reset_x_netlist_tb.sv > $@

reset-x-netlist: $(GATESIM_RESET)/sources.f
	@failed=0; \
	for tck in stopped running; do \
	  log=$(GATESIM_RESET)/tck-$$tck.log; \
	  start=$$(date +%s); \
	  $(gatesim_reset_command) +tck=$$tck > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'RESET X PASS' $$log && ! grep -q 'RESET X FAIL' $$log; then \
	    echo "PASS reset-x-netlist tck=$$tck: $$(grep -m1 '^RESET X [0-9]* samples' $$log | sed 's/^RESET X //') ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "FAIL reset-x-netlist tck=$$tck (exit $$status, $$(( $$(date +%s) - start )) s): $$(grep -m1 'RESET X FAIL' $$log || tail -1 $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	echo "bench $(GATESIM_RESET_BENCH) on $(NETLIST_TOP) and $(NETLIST_PARTITION), logs in $(GATESIM_RESET)"; \
	[ $$failed -eq 0 ]

reset-x-netlist-bad: $(GATESIM_RESET)/sources.f
	@failed=0; \
	for domain in tap core reg; do \
	  log=$(GATESIM_RESET)/skip-$$domain.log; \
	  start=$$(date +%s); \
	  $(gatesim_reset_command) +tck=stopped +skip_reset=$$domain > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^RESET X unknown' $$log && grep -q '^RESET X FAIL' $$log \
	      && ! grep -q 'RESET X PASS' $$log; then \
	    echo "PASS reset-x-netlist-bad skip=$$domain, the check failed as it must ($$(( $$(date +%s) - start )) s): $$(grep -m1 '^RESET X FAIL' $$log)"; \
	  else \
	    echo "FAIL reset-x-netlist-bad skip=$$domain, no unknown output reported (exit $$status, $$(( $$(date +%s) - start )) s)"; \
	    failed=1; \
	  fi; \
	done; \
	echo "logs in $(GATESIM_RESET)"; \
	[ $$failed -eq 0 ]
