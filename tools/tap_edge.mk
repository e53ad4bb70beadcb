# TAP update edge in Poppy's four states: the runs of eco/tap_edge.mk, which must be included first

tap_edge_poppy = $(POPPY) sim -f $(TAP_EDGE_DIR)/$(1)/sources.f --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) \
  --cache $(TAP_EDGE_DIR)/$(1)/poppy --build-threads $(THREADS) --seed 1

.PHONY: tap-edge-poppy tap-edge-bad-poppy
tap-edge-poppy: $(TAP_EDGE_DIR)/eco/sources.f $(ECO_RTL_FILES) $(TAP_EDGE_BENCH) $(TAP_EDGE_CHECKS)
	@$(call tap_edge_verdict,$(call tap_edge_poppy,eco),$(TAP_EDGE_DIR)/eco/poppy-tap.log)

tap-edge-bad-poppy: $(TAP_EDGE_DIR)/bad/sources.f $(TAP_EDGE_BENCH) $(TAP_EDGE_CHECKS)
	@$(call tap_edge_bad_verdict,$(call tap_edge_poppy,bad),$(TAP_EDGE_DIR)/bad/poppy-tap.log)
