# Netlist simulations in Poppy: scan shift through every chain, and memory BIST through the TAP,
# on the top and partition netlists together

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

.PHONY: scan-shift scan-shift-bad bist-netlist bist-netlist-faulty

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
