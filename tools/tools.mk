# ============================================================================
# tools.mk  Synthesis, layout, simulation and equivalence commands
# ============================================================================

THREADS := 4

# ----------------------------------------------------------------------------
# Installed tools
# ----------------------------------------------------------------------------
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,OUT_DIR,SDC,INCLUDE_DIR,FILES[,BLACKBOX,BLACKBOX_LIB[,PARAMETER]])
synthesize = gatesyn tools/synth.tcl -top $(1) -out $(2) -sdc $(3) -include $(4) \
             $(if $(6),-blackbox $(6) -blackbox_lib $(7)) $(if $(8),-parameter $(8)) $(5)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# Step scripts source the router's own options from the hooks folder.
# $(call layout,SCRIPT,LOG)
layout = LAYOUT_HOOKS=tools/hooks laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate,TOP,FILES,INCLUDE_DIRS,PLUSARGS,LOG[,DEFINES])
simulate = poppy sim --threads $(THREADS) --top $(1) $(addprefix -I,$(3)) $(addprefix -D,$(6)) \
           -y tb/cells +libext+.v $(2) $(4) > $(5) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIVALENCE = eqcheck
