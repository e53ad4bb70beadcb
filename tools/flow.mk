# Tools of the flow: synthesis with gatesyn, layout with laypnr

SYNTH := gatesyn
LAYOUT := laypnr
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1) $(shell $(LAYOUT) --version 2>&1 | head -1)

# Cells that synthesis may not use: the kit's thin cells, scan flops (layout swaps them in), and
# the Q-output flops that have no scan twin
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# $(call synthesize,top,blackboxes,constraints,output folder)
define synthesize
	TMPDIR=/tmp SYNTH_TOP=$(1) SYNTH_BLACKBOXES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT_DIR=$(4) \
	  SYNTH_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(4)/logs/synth.log 2>&1 || { tail -20 $(4)/logs/synth.log; exit 1; }
endef

# $(call layout,stage script,log,variables)
define layout
	$(3) $(LAYOUT) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef
