# ============================================================================
# units.mk  Synthesis with modules kept, cells by unit
# ============================================================================

UNITS          := build/units
UNITS_TILE_LIB ?= $(or $(TILE_LIB),$(TILE)/fpu_tile_ss.lib)
UNITS_MODES    := across apart

# $(call synth_units,TOP,MODE,SDC,FILES[,BLACKBOX,BLACKBOX_LIB])
synth_units = UNITS_HIERARCHY=$(2) gatesyn tools/synth_units.tcl -top $(1) -out $(UNITS)/$(1)_$(2) \
              -sdc $(3) -include rtl $(if $(5),-blackbox $(5) -blackbox_lib $(6)) $(4) \
              > $(UNITS)/$(1)_$(2).log 2>&1 || { tail -5 $(UNITS)/$(1)_$(2).log; status=1; }; \
              python3 tools/units.py $(UNITS)/$(1)_$(2)/reports/1_synth_cells_by_module.rpt $(1) \
              > $(UNITS)/$(1)_$(2).txt || status=1; tail -1 $(UNITS)/$(1)_$(2).txt;

# "across" gives the flat build's totals split by module, "apart" the
# modules built alone, whose split of a unit into its parts is sharper.
.PHONY: synth-units
synth-units: $(TILE_RTL) $(TOP_RTL) tools/synth.tcl tools/synth_units.tcl tools/units.py $(UNITS_TILE_LIB)
	@mkdir -p $(UNITS)
	@status=0; \
	$(foreach mode,$(UNITS_MODES),$(call synth_units,fpu_tile,$(mode),$(TILE_SDC),$(TILE_RTL)) \
	    $(call synth_units,smelt_fpu,$(mode),$(TOP_SDC),$(TOP_RTL),fpu_tile,$(UNITS_TILE_LIB))) \
	exit $$status
