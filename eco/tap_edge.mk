# TAP update edge: the ECO bench's tap run with tap_edge_checks bound into the TAP

TAP_EDGE_DIR ?= $(ECO_DIR)/tap-edge
TAP_EDGE_RUN := +test=tap +seed=9
TAP_EDGE_CHECKS := tests/tap_edge_checks.sv
TAP_EDGE_BENCH := $(ECO_SRC)/model/ide_rx_ref_pkg.sv $(ECO_SRC)/tb/ide_rx_tb.sv

$(TAP_EDGE_BENCH): $(ECO_SRC)/patched ;

tap_edge_rtl.eco := $(ECO_RTL_FILES)
tap_edge_rtl.bad := $(RTL_FILES)

# The checker follows the bench, whose package counts its misses
define tap_edge_rules
$(TAP_EDGE_DIR)/$(1)/sources.f: $(ECO_SRC)/patched $(BENCH_MODELS) FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_MODELS) $(tap_edge_rtl.$(1)) $(TAP_EDGE_BENCH) \
	  $(TAP_EDGE_CHECKS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TAP_EDGE_DIR)/$(1)/obj/V$(BENCH_TOP): $(TAP_EDGE_DIR)/$(1)/sources.f $(tap_edge_rtl.$(1)) $(TAP_EDGE_BENCH) \
    $(TAP_EDGE_CHECKS) $(BENCH_MODELS)
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale $(BENCH_TIMESCALE) \
	  --top-module $(BENCH_TOP) -Mdir $(TAP_EDGE_DIR)/$(1)/obj -f $(TAP_EDGE_DIR)/$(1)/sources.f \
	  > $(TAP_EDGE_DIR)/$(1)/build.log 2>&1 || { tail -20 $(TAP_EDGE_DIR)/$(1)/build.log; exit 1; }
endef

$(eval $(call tap_edge_rules,eco))
$(eval $(call tap_edge_rules,bad))

# Verdicts, for $(1) the simulator's command and $(2) the log. The checker's summary comes after
# the bench's verdict, so it is left out of the last line.
TAP_EDGE_SEEN := instruction [1-9][0-9]* changes [1-9][0-9]* holds, test_mode [1-9][0-9]* changes [1-9][0-9]* holds, \
  bist_request [1-9][0-9]* changes [1-9][0-9]* holds, 0 misses$$

define tap_edge_verdict
log=$(2); \
timeout $(BENCH_TIMEOUT) $(1) $(TAP_EDGE_RUN) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
status=$$?; \
last=$$(grep -v -e '^\s*$$' -e '^- ' -e '^TAP EDGE checked' $$log | tail -1); \
summary=$$(grep -m1 '^TAP EDGE checked' $$log | sed 's/.*: //'); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'TAP EDGE FAIL' $$log \
    && echo "$$summary" | grep -q '$(TAP_EDGE_SEEN)'; then \
  echo "PASS $@ on the patched RTL: $$summary"; \
else \
  echo "FAIL $@ on the patched RTL (exit $$status): $$(grep -m1 -e 'TAP EDGE FAIL' -e 'BENCH FAIL' $$log \
    || echo "$$last; $${summary:-no summary}")"; \
  echo "log in $$log"; \
  exit 1; \
fi
endef

define tap_edge_bad_verdict
log=$(2); \
timeout $(BENCH_TIMEOUT) $(1) $(TAP_EDGE_RUN) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
status=$$?; \
missed=0; \
for register in instruction test_mode bist_request; do \
  grep -q "^TAP EDGE FAIL $$register " $$log || { echo "no miss of $$register reported"; missed=1; }; \
done; \
if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ $$missed -eq 0 ] && ! grep -qx 'BENCH PASS' $$log; then \
  echo "PASS $@ on the 1.0 RTL, the checker failed as it must:"; \
  for register in instruction test_mode bist_request; do \
    grep -m1 "^TAP EDGE FAIL $$register " $$log; \
  done; \
else \
  echo "FAIL $@ on the 1.0 RTL, the checker did not report each register (exit $$status)"; \
  echo "log in $$log"; \
  exit 1; \
fi
endef

# tap-edge passes when the run on the patched RTL passes, the checker reports no miss and it saw
# each register change and hold. tap-edge-bad passes only when the checker reports a miss of each
# of the three registers on the 1.0 RTL, which updates on the rising edge. The bind stays out of
# the sign-off bench, which reaches the design only at its ports.
.PHONY: tap-edge tap-edge-bad
tap-edge: $(TAP_EDGE_DIR)/eco/obj/V$(BENCH_TOP)
	@$(call tap_edge_verdict,$< +verilator+quiet,$(TAP_EDGE_DIR)/eco/tap.log)

tap-edge-bad: $(TAP_EDGE_DIR)/bad/obj/V$(BENCH_TOP)
	@$(call tap_edge_bad_verdict,$< +verilator+quiet,$(TAP_EDGE_DIR)/bad/tap.log)
