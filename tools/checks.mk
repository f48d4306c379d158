# ============================================================================
# checks.mk  Four-state reset check and layout targets
# ============================================================================

CHECKS := build/checks

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
# The netlists run from the synthesis Liberty's own cell functions. Clock
# gates get no model there and use the one in tb/cells.
FOUR_STATE_TILE_NETLIST ?= $(TILE)/1_synth.v
FOUR_STATE_TOP_NETLIST  ?= $(or $(TOP),build/smelt_fpu)/1_synth.v

four_state = SIMULATE='poppy sim --threads $(THREADS) --seed 1 --top {top} -f {list}' \
             CELL_MODELS=$(CHECKS)/cell_models.v scripts/four_state.sh

$(CHECKS)/cell_models.v: $(SS_LIBS)
	@mkdir -p $(@D)
	@gatesyn models $(addprefix --lib ,$(SS_LIBS)) -o $@ > $(CHECKS)/cell_models.log 2>&1 \
	    || { tail -5 $(CHECKS)/cell_models.log; exit 1; }

.PHONY: four-state four-state-tile four-state-top
four-state: four-state-tile four-state-top

four-state-tile: $(FOUR_STATE_TILE_NETLIST) $(CHECKS)/cell_models.v tb/four_state_tb.v
	@$(four_state) fpu_tile $(CHECKS)/four_state $(FOUR_STATE_TILE_NETLIST)

four-state-top: $(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_TILE_NETLIST) $(CHECKS)/cell_models.v tb/four_state_tb.v
	@$(four_state) smelt_fpu $(CHECKS)/four_state $(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_TILE_NETLIST)

# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------
# Each level is measured on the last database of its flow. The top's run
# reads the tile's instance count and insertion delay from the tile's run.
TARGETS_TILE_DB ?= $(TILE)/10_final.odb
TARGETS_TOP_DB  ?= $(or $(TOP),build/smelt_fpu)/$(or $(TOP_LAST_STAGE),5_place).odb

# $(call measure_targets,LEVEL,DATABASE,SETTINGS)
measure_targets = TARGETS_LEVEL=$(1) TARGETS_DB=$(2) TARGETS_FIGURES=$(CHECKS)/targets_$(1).txt $(3) \
                  $(call layout,scripts/targets.tcl,$(CHECKS)/targets_$(1).log); \
                  echo $$? > $(CHECKS)/targets_$(1).status

# $(call show_targets,LEVEL)
show_targets = grep -E '^(TARGET|FIGURE)' $(CHECKS)/targets_$(1).log; \
               status=$$(cat $(CHECKS)/targets_$(1).status); \
               if [ $$status -ne 0 ] && ! grep -q '^TARGETS ' $(CHECKS)/targets_$(1).log; then \
                   tail -5 $(CHECKS)/targets_$(1).log; fi; \
               exit $$status

$(CHECKS)/targets_fpu_tile.txt: $(TARGETS_TILE_DB) scripts/targets.tcl $(TILE_SDC)
	@mkdir -p $(@D)
	@$(call measure_targets,fpu_tile,$<,TARGETS_SDC=$(TILE_SDC) TARGETS_SITES=$(TILE)/reports/6_bitslice_sites.tsv)

$(CHECKS)/targets_smelt_fpu.txt: $(TARGETS_TOP_DB) $(CHECKS)/targets_fpu_tile.txt scripts/targets.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	@$(call measure_targets,smelt_fpu,$<,TARGETS_SDC=$(TOP_SDC) TILE_LIB=$(TILE_LIB) \
	    TARGETS_TILE_FIGURES=$(CHECKS)/targets_fpu_tile.txt)

.PHONY: targets targets-tile targets-top
targets: targets-tile targets-top

targets-tile: $(CHECKS)/targets_fpu_tile.txt
	@$(call show_targets,fpu_tile)

targets-top: $(CHECKS)/targets_smelt_fpu.txt
	@$(call show_targets,smelt_fpu)
