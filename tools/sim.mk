# Simulation: the bench runs of design.json in Verilator or Poppy, with or without the port checks,
# the BIST run on faulty macro models in both, and the protocol models

BENCH_SIM ?= verilator
BENCH_DIR := $(BUILD)/bench-make
BENCH_TIMEOUT ?= 300
VERILATOR ?= verilator
POPPY ?= poppy

# Bench, sources and runs as design.json gives them
design_field = $(shell python3 -c 'import json; design = json.load(open("design.json")); print($(1))')
BENCH_TOP := $(call design_field,design["bench"]["top"])
BENCH_SOURCES := $(call design_field," ".join(design["files"] + design["bench"]["files"]))
BENCH_TIMESCALE := $(call design_field,design["bench"].get("timescale") or "1ns/1ps")
BENCH_PERIOD := $(call design_field,design["clocks"][0]["period_ns"])

# The project's own macro models, and the kit's models of the cells that the RTL instantiates
BENCH_MODELS := $(wildcard tests/models/*.v)
BENCH_CELLS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

# With BENCH_CHECKS=1 the bench is built with port_test_checks bound into every partition and
# reg_answer_checks into the register port's core side. The sign-off bench may not reach inside the
# design, so these binds are written into the build folder and never enter the bench of design.json.
BENCH_CHECKS ?= 0
ifeq ($(BENCH_CHECKS),1)
BENCH_DIR := $(BUILD)/bench-checks
BENCH_BIND := $(BENCH_DIR)/bind.sv
endif

$(BENCH_DIR)/bind.sv: tools/sim.mk
	@mkdir -p $(@D)
	@printf '%s\n' 'bind ide_rx_port port_test_checks u_port_test_checks (' \
	  '  .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .bist_mode (bist_mode), .bist_start (bist_start),' \
	  '  .cfg_req_valid (cfg_req_valid), .cfg_rsp_valid (cfg_rsp_valid));' \
	  'bind reg_core reg_answer_checks u_reg_answer_checks (' \
	  '  .clk (clk), .rst_n (rst_n), .request_seen (request_seen), .cross_ack (cross_ack),' \
	  '  .cross_rdata (cross_rdata), .cross_err (cross_err));' > $@

$(BENCH_DIR)/sources.f: design.json $(BENCH_MODELS) $(BENCH_BIND) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_BIND) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One plusargs entry a line; a run is named after its plusargs, as in sign-off
$(BENCH_DIR)/runs.txt: design.json
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

# Verilator builds once; warnings stop nothing
$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_DIR)/sources.f $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_BIND)
	@mkdir -p $(BENCH_DIR)/logs
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale $(BENCH_TIMESCALE) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -f $(BENCH_DIR)/sources.f \
	  > $(BENCH_DIR)/logs/build.log 2>&1 || { tail -20 $(BENCH_DIR)/logs/build.log; exit 1; }

bench_command.verilator = $(BENCH_DIR)/obj/V$(BENCH_TOP) +verilator+quiet
bench_command.poppy = $(POPPY) sim -f $(BENCH_DIR)/sources.f --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) \
  --cache $(BENCH_DIR)/poppy --build-threads $(THREADS) --seed 1
bench_needs.verilator = $(BENCH_DIR)/obj/V$(BENCH_TOP)
bench_needs.poppy = $(BENCH_DIR)/sources.f

# A run passes when it ends without error and its last line is BENCH PASS, with no BENCH FAIL before;
# Verilator's own report lines, which begin with a dash, are not the bench's
.PHONY: bench bist-faulty
bench: $(bench_needs.$(BENCH_SIM)) $(BENCH_DIR)/runs.txt
	@test -n "$(bench_command.$(BENCH_SIM))" || { echo "BENCH_SIM is $(BENCH_SIM), not verilator or poppy"; exit 1; }
	@mkdir -p $(BENCH_DIR)/runs
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/runs/$(BENCH_SIM)-$$name.log; \
	  start=$$(date +%s); \
	  timeout $(BENCH_TIMEOUT) $(bench_command.$(BENCH_SIM)) $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  last=$$(grep -v -e '^\s*$$' -e '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$name ($$(( $$(date +%s) - start )) s)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name (exit $$status, $$(( $$(date +%s) - start )) s): $$last"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench on $(BENCH_SIM): $$passed passed, $$failed failed, logs in $(BENCH_DIR)/runs"; \
	[ $$failed -eq 0 ]

# Bad cases of the port checks, with BENCH_CHECKS=1. Each passes only when its run fails on a
# port check's message and never reaches BENCH PASS. All but test_mode_clock drive a copy of the
# checks from the bench, because no legal stimulus moves the design's pins that way.
# answer_across_reset gives the copy of the answer check what release 1.0 answers across a core reset.
BENCH_BAD_CASES := bist_start_early bist_mode_fall bist_start_alone cfg_two_requests cfg_two_responses \
  answer_across_reset test_mode_clock

.PHONY: bench-checks-bad
bench-checks-bad: $(bench_needs.$(BENCH_SIM))
	@test "$(BENCH_CHECKS)" = 1 || { echo "bench-checks-bad needs BENCH_CHECKS=1"; exit 1; }
	@mkdir -p $(BENCH_DIR)/bad
	@failed=0; \
	for bad_case in $(BENCH_BAD_CASES); do \
	  log=$(BENCH_DIR)/bad/$(BENCH_SIM)-$$bad_case.log; \
	  timeout $(BENCH_TIMEOUT) $(bench_command.$(BENCH_SIM)) +test=bad +bad_case=$$bad_case +seed=1 \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'BENCH FAIL port check' $$log && ! grep -q 'BENCH PASS' $$log; then \
	    echo "PASS bench-checks-bad $$bad_case, the check failed as it must: $$(grep -m1 'BENCH FAIL port check' $$log | sed 's/.*check_failed: //')"; \
	  else \
	    echo "FAIL bench-checks-bad $$bad_case, no port check failed (exit $$status)"; \
	    failed=1; \
	  fi; \
	done; \
	echo "logs in $(BENCH_DIR)/bad"; \
	[ $$failed -eq 0 ]

# BIST on the faulty macro models, once in Verilator and once in Poppy's four states
BIST_FAULTY_DIR := $(BENCH_DIR)/bist_faulty
BIST_FAULTY_MODELS := $(wildcard tests/models/faulty/*.v)
bist_faulty_poppy = $(POPPY) sim -f $(BIST_FAULTY_DIR)/sources.f --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) \
  --cache $(BIST_FAULTY_DIR)/poppy --build-threads $(THREADS) --seed 1

$(BIST_FAULTY_DIR)/sources.f: design.json $(BIST_FAULTY_MODELS) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix -v ,$(BENCH_CELLS)) $(BIST_FAULTY_MODELS) $(BENCH_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

bist-faulty: $(BIST_FAULTY_DIR)/sources.f
	@failed=0; \
	if BUILD_DIR=$(CURDIR)/$(BENCH_DIR) FLOW_HOME=$(FLOW_HOME) sh tests/bist_faulty.sh > $(BIST_FAULTY_DIR)/verilator.out 2>&1; then \
	  echo "PASS bist-faulty in verilator: $$(grep -m1 'BIST done' $(BIST_FAULTY_DIR)/run.log)"; \
	else \
	  echo "FAIL bist-faulty in verilator: $$(grep -m1 'BENCH FAIL' $(BIST_FAULTY_DIR)/verilator.out || tail -1 $(BIST_FAULTY_DIR)/verilator.out)"; \
	  failed=1; \
	fi; \
	log=$(BIST_FAULTY_DIR)/poppy.log; \
	timeout $(BENCH_TIMEOUT) $(bist_faulty_poppy) +test=bist +bist_faulty +seed=1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	status=$$?; \
	last=$$(grep -v -e '^\s*$$' $$log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "PASS bist-faulty in poppy: $$(grep -m1 'BIST done' $$log)"; \
	else \
	  echo "FAIL bist-faulty in poppy (exit $$status): $$(grep -m1 'BENCH FAIL' $$log || echo $$last)"; \
	  failed=1; \
	fi; \
	echo "logs in $(BIST_FAULTY_DIR)"; \
	[ $$failed -eq 0 ]

include model/model.mk

# Four-state reset check with the resets at their minimum lengths: once with TCK stopped and once
# with it running. No two-state or initial-register option is given, so every flop and memory starts
# at X. reset-x-bad leaves one domain unreset at a time, with TCK stopped, and passes only when the
# check reports an unknown output in each run.
RESET_X_DIR := $(BUILD)/resetx
RESET_X_TIMEOUT ?= 300
RESET_X_SOURCES := $(call design_field," ".join(design["files"])) tb/reset_x_tb.sv
reset_x_command = $(POPPY) sim -f $(RESET_X_DIR)/sources.f --top reset_x_tb --cache $(RESET_X_DIR)/poppy \
  --build-threads $(THREADS) --seed 1

$(RESET_X_DIR)/sources.f: design.json $(BENCH_MODELS) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_MODELS) $(RESET_X_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: reset-x reset-x-bad
reset-x: $(RESET_X_DIR)/sources.f
	@failed=0; \
	for tck in stopped running; do \
	  log=$(RESET_X_DIR)/tck-$$tck.log; \
	  start=$$(date +%s); \
	  timeout $(RESET_X_TIMEOUT) $(reset_x_command) +tck=$$tck > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'RESET X PASS' $$log && ! grep -q 'RESET X FAIL' $$log; then \
	    echo "PASS reset-x tck=$$tck ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "FAIL reset-x tck=$$tck (exit $$status, $$(( $$(date +%s) - start )) s): $$(grep -m1 'RESET X FAIL' $$log || tail -1 $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	echo "logs in $(RESET_X_DIR)"; \
	[ $$failed -eq 0 ]

reset-x-bad: $(RESET_X_DIR)/sources.f
	@failed=0; \
	for domain in tap core reg; do \
	  log=$(RESET_X_DIR)/skip-$$domain.log; \
	  start=$$(date +%s); \
	  timeout $(RESET_X_TIMEOUT) $(reset_x_command) +tck=stopped +skip_reset=$$domain > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^RESET X unknown' $$log && grep -q '^RESET X FAIL' $$log \
	      && ! grep -q 'RESET X PASS' $$log; then \
	    echo "PASS reset-x-bad skip=$$domain, the check failed as it must ($$(( $$(date +%s) - start )) s): $$(grep -m1 '^RESET X FAIL' $$log)"; \
	  else \
	    echo "FAIL reset-x-bad skip=$$domain, no unknown output reported (exit $$status, $$(( $$(date +%s) - start )) s)"; \
	    failed=1; \
	  fi; \
	done; \
	echo "logs in $(RESET_X_DIR)"; \
	[ $$failed -eq 0 ]
