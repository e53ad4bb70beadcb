# Equivalence of a level's placed netlist with its RTL, with eqcheck

EQCHECK := eqcheck
EQCHECK_BUDGET_S ?= 900

# The netlist is the placed layout after scan swap and stitching; the reference is the RTL as
# gatesyn reads it, with the macros as cells of their Liberty, so they are compared at their pins.
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder behind the build link, with its inputs in in/.
# Only exit 0 is a proof: 1 is a difference, and 2 no answer within the budget.
# $(1) level, $(2) clocks, $(3) inputs held as name and value, $(4) outputs that scan adds
define eqcheck_rules
.PHONY: $(1)-equivalence
$(1)-equivalence: $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/synth.v
	@rm -rf $(BUILD)/$(1)/eqcheck
	@mkdir -p $(BUILD)/$(1)/eqcheck/in
	DATABASE=$(BUILD)/$(1)/place.odb NETLIST=$(BUILD)/$(1)/eqcheck/netlist.v \
	  COMPARED_NETLIST=$(BUILD)/$(1)/eqcheck/in/net.v REMOVE_PORTS='$(4)' \
	  $$(LAYOUT) -exit tools/eqcheck_netlist.tcl > $(BUILD)/$(1)/eqcheck/netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/eqcheck/netlist.log; exit 1; }
	$$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(SLOW_LIBS) $$(MACRO_LIBS)) \
	  $(addprefix --remove-port ,$(subst *,,$(4))) --findings $(BUILD)/$(1)/eqcheck/in/ref.findings \
	  -o $(BUILD)/$(1)/eqcheck/in/ref.v $$(RTL_FILES) > $(BUILD)/$(1)/eqcheck/ref.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/eqcheck/ref.log; exit 1; }
	cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/eqcheck/in/stages
	tclsh tools/eqcheck_job.tcl -top $(1) -reference in/ref.v -netlist in/net.v \
	  -libs "$$(SLOW_LIBS) $$(MACRO_LIBS)" -clocks "$(2)" -constants "$(3)" -hints in/stages \
	  -findings in/ref.findings -budget $$(EQCHECK_BUDGET_S) -threads $$(THREADS) \
	  $(BUILD)/$(1)/eqcheck/job.yaml
	@cd $$$$(cd $(BUILD)/$(1)/eqcheck && pwd -P) && start=$$$$(date +%s) && \
	  { $$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; } ; \
	  grep -h "Verdict" run.log | tail -1 | cut -c1-400; \
	  echo "$(1)-equivalence: exit $$$$status after $$$$(( $$$$(date +%s) - start )) s, log in $(BUILD)/$(1)/eqcheck/run.log"; \
	  exit $$$$status
endef

$(eval $(call eqcheck_rules,$(PARTITION),clk,scan_en 0,scan_out*))
