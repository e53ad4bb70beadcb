# TAP update edge in Poppy's four states, on the sources of tests/tap_edge.mk

include tests/tap_edge.mk

tap_edge_poppy = $(POPPY) sim -f $(TAP_EDGE_DIR)/$(1)/sources.f --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) \
  --cache $(TAP_EDGE_DIR)/$(1)/poppy --build-threads $(THREADS) --seed 1

.PHONY: tap-edge-poppy tap-edge-bad-poppy
tap-edge-poppy: $(TAP_EDGE_DIR)/falling/sources.f $(tap_edge_rtl.falling) $(TAP_EDGE_BENCH) $(TAP_EDGE_CHECKS)
	@$(call tap_edge_verdict,$(call tap_edge_poppy,falling),$(TAP_EDGE_DIR)/falling/poppy-tap.log)

tap-edge-bad-poppy: $(TAP_EDGE_DIR)/rising/sources.f $(tap_edge_rtl.rising) $(TAP_EDGE_BENCH) $(TAP_EDGE_CHECKS)
	@$(call tap_edge_bad_verdict,$(call tap_edge_poppy,rising),$(TAP_EDGE_DIR)/rising/poppy-tap.log)
