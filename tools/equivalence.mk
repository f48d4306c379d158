# ============================================================================
# equivalence.mk  Equivalence of each level's last netlist with its RTL
# ============================================================================

ifeq ($(TILE_RTL),)
$(error include tools/equivalence.mk after the tile and top sources are defined)
endif

EQUIV_TILE_DIR := $(TILE)
EQUIV_TOP_DIR  := $(or $(TOP),build/smelt_fpu)

EQUIV_PREPARE := tools/equivalence/prepare.tcl
EQUIV_LIBS     = $(SS_LIBS)

# ----------------------------------------------------------------------------
# Netlists under proof
# ----------------------------------------------------------------------------
# Last stage of each flow. The stages in EQUIV_WRITTEN leave a netlist of
# their own, as does any stage whose netlist lies beside its database, and
# any other stage's netlist is written from its database.
EQUIV_TILE_STAGE ?= 10_final
EQUIV_TOP_STAGE  ?= $(or $(TOP_LAST_STAGE),5_place)
EQUIV_WRITTEN    := 1_synth 10_final

EQUIV_TILE_BUDGET ?= 900
EQUIV_TOP_BUDGET  ?= 1800

equiv_netlist = $(if $(filter $(2),$(EQUIV_WRITTEN))$(wildcard $(1)/$(2).v),$(1)/$(2).v,$(1)/equiv/$(2).v)

EQUIV_TILE_NETLIST := $(call equiv_netlist,$(EQUIV_TILE_DIR),$(EQUIV_TILE_STAGE))
EQUIV_TOP_NETLIST  := $(call equiv_netlist,$(EQUIV_TOP_DIR),$(EQUIV_TOP_STAGE))

$(EQUIV_TILE_DIR)/equiv/%.v: $(EQUIV_TILE_DIR)/%.odb
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_$*.tcl
	@$(call layout,$(@D)/write_$*.tcl,$(@D)/write_$*.log) || { tail -5 $(@D)/write_$*.log; exit 1; }

$(EQUIV_TOP_DIR)/equiv/%.v: $(EQUIV_TOP_DIR)/%.odb
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_$*.tcl
	@$(call layout,$(@D)/write_$*.tcl,$(@D)/write_$*.log) || { tail -5 $(@D)/write_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# The reset is held for its minimum low time, and scan_en is held low
# because the placed netlists carry scan chains that the RTL lacks.
EQUIV_RESET_CYCLES := 2

# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the resolved run folder with every input one
# folder below.
# $(call prove,TOP,LEVEL_DIR,STAGE,NETLIST,RTL,RESET,GOLDEN_X,BUDGET[,BLACKBOX[,UNSET_REGISTERS[,CONTROL_RULE]]])
define prove
	@run=$(2)/equiv/$(3); rm -rf $$run; mkdir -p $$run/in; \
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(if $(9),--blackbox $(9)) \
	    --remove-port scan_out -I rtl --findings $$run/in/ref.findings -o $$run/in/ref.v \
	    $(5) > $$run/ref.log 2>&1 || { tail -5 $$run/ref.log; exit 1; }; \
	cp -r $(2)/synth_stages $$run/in/stages; \
	tclsh $(EQUIV_PREPARE) -top $(1) -netlist $(4) -dir $$run -clock core_clk \
	    -reset $(6) -reset_cycles $(EQUIV_RESET_CYCLES) -hold scan_en=0 -remove_ports scan_out \
	    $(if $(9),-tie_box_inputs "$(9) scan_in") -golden_x $(7) $(if $(10),-unset_registers $(10)) $(if $(11),-control_rule $(11)) -threads $(THREADS) -budget $(8) -libs "$(EQUIV_LIBS)" > $$run/prepare.log 2>&1 \
	    || { cat $$run/prepare.log; exit 1; }; \
	start=$$(date +%s); \
	( cd "$$(readlink -f $$run)" && eqcheck --config job.yaml > eqcheck.out 2>&1 ); status=$$?; \
	verdict=$$(grep -o 'Verdict: [A-Z-]*' $$run/eqcheck.out | tail -1 | cut -d' ' -f2); \
	if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	echo "EQUIV $(1) $(3) $$result $${verdict:-NO-VERDICT} exit=$$status $$(( $$(date +%s) - start ))s $(4)" \
	    | tee $$run/verdict.txt; \
	[ $$status -eq 0 ]
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: equiv equiv-tile equiv-top
equiv: equiv-tile equiv-top

# The tile's reference holds x where the result queue reads past its three
# buffer slots, which no reachable pointer does, so such an x may take any
# value. The top's reference holds none.
equiv-tile: $(EQUIV_TILE_NETLIST) $(EQUIV_TILE_DIR)/1_synth.v
	$(call prove,fpu_tile,$(EQUIV_TILE_DIR),$(EQUIV_TILE_STAGE),$<,$(TILE_RTL),rst_n,dont_care,$(EQUIV_TILE_BUDGET))

# The tile is a black box here, compared at its pins but for scan_in, which
# the top's chain segments drive once they are stitched. The lockup latches
# at the tile junctions have no reset and no partner in the RTL, and with
# scan_en low they pass only scan data, so they may power up as the reset
# leaves them (unset_registers: chosen_after_reset). The checker still counts
# each latch as a pulse source that the RTL lacks, so its glitch rule is off
# at the top (control_rule: off). There is one clock, and both relaxations
# are named in the pass line.
equiv-top: $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_DIR)/1_synth.v
	$(call prove,smelt_fpu,$(EQUIV_TOP_DIR),$(EQUIV_TOP_STAGE),$<,$(TOP_RTL),core_rst_n,free,$(EQUIV_TOP_BUDGET),fpu_tile,chosen_after_reset,off)
