# TAP update edge: the bench's tap run with tap_edge_checks bound into the TAP

TAP_EDGE_DIR ?= $(BUILD)/tap-edge
TAP_EDGE_RUN := +test=tap +seed=9
TAP_EDGE_CHECKS := tests/tap_edge_checks.sv
TAP_EDGE_RTL := $(filter rtl/%,$(BENCH_SOURCES))
TAP_EDGE_BENCH := $(filter-out rtl/%,$(BENCH_SOURCES))

# Rising-edge copy of the RTL, for the bad case
TAP_EDGE_RISING := $(TAP_EDGE_DIR)/rising
TAP_EDGE_PATCHES := tests/faults/tap_instruction_rising.patch tests/faults/tap_update_rising.patch

$(TAP_EDGE_RISING)/sources.sig: $(TAP_EDGE_RTL) $(TAP_EDGE_PATCHES) FORCE
	$(call signature,$(TAP_EDGE_RTL) $(TAP_EDGE_PATCHES),)

$(TAP_EDGE_RISING)/patched: $(TAP_EDGE_RISING)/sources.sig
	rm -rf $(TAP_EDGE_RISING)/rtl
	cp -r rtl $(TAP_EDGE_RISING)/
	for patch in $(TAP_EDGE_PATCHES); do patch -p1 -s -d $(TAP_EDGE_RISING) < $$patch || exit 1; done
	@touch $@

tap_edge_rtl.falling := $(TAP_EDGE_RTL)
tap_edge_rtl.rising := $(addprefix $(TAP_EDGE_RISING)/,$(TAP_EDGE_RTL))

$(tap_edge_rtl.rising): $(TAP_EDGE_RISING)/patched ;

# The checker follows the bench, whose package counts its misses
define tap_edge_rules
$(TAP_EDGE_DIR)/$(1)/sources.f: $(BENCH_MODELS) FORCE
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

$(eval $(call tap_edge_rules,falling))
$(eval $(call tap_edge_rules,rising))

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
  echo "PASS $@ on the falling-edge RTL: $$summary"; \
else \
  echo "FAIL $@ on the falling-edge RTL (exit $$status): $$(grep -m1 -e 'TAP EDGE FAIL' -e 'BENCH FAIL' $$log \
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
  echo "PASS $@ on the rising-edge copy, the checker failed as it must:"; \
  for register in instruction test_mode bist_request; do \
    grep -m1 "^TAP EDGE FAIL $$register " $$log; \
  done; \
else \
  echo "FAIL $@ on the rising-edge copy, the checker did not report each register (exit $$status)"; \
  echo "log in $$log"; \
  exit 1; \
fi
endef

# tap-edge passes when the run on rtl/ passes, the checker reports no miss and it saw each register
# change and hold. tap-edge-bad passes only when the checker reports a miss of each of the three
# registers on the rising-edge copy. The bind stays out of the sign-off bench, which reaches the
# design only at its ports.
.PHONY: tap-edge tap-edge-bad
tap-edge: $(TAP_EDGE_DIR)/falling/obj/V$(BENCH_TOP)
	@$(call tap_edge_verdict,$< +verilator+quiet,$(TAP_EDGE_DIR)/falling/tap.log)

tap-edge-bad: $(TAP_EDGE_DIR)/rising/obj/V$(BENCH_TOP)
	@$(call tap_edge_bad_verdict,$< +verilator+quiet,$(TAP_EDGE_DIR)/rising/tap.log)
