# ============================================================================
# mutant_proofs.mk  Equivalence proofs of surviving sign-off mutants
# ============================================================================

ifeq ($(TILE_RTL),)
$(error include tools/mutant_proofs.mk after the tile sources are defined)
endif

PROOF_DIR    := build/proofs
PROOF_BUDGET ?= 1800

# ----------------------------------------------------------------------------
# Mutant sources
# ----------------------------------------------------------------------------
# Each mutant is the sign-off draw's change, made again by one substitution
# on one line of the frozen RTL. The copy fails unless exactly that line
# differs, so an RTL edit cannot leave a proof of the wrong change.
# $(call mutant_copy,SOURCE,LINE,FROM,TO,OUT)
define mutant_copy
	@mkdir -p $(dir $(5))
	@sed '$(2)s/$(3)/$(4)/' $(1) > $(5)
	@changed=$$(diff $(1) $(5) | grep -c '^>'); line=$$(diff $(1) $(5) | sed -n 's/^\([0-9]*\)c[0-9]*$$/\1/p'); \
	if [ "$$changed" != 1 ] || [ "$$line" != $(2) ]; then \
	    echo "mutant copy of $(1): expected one change on line $(2), found $$changed line(s) at '$$line'"; exit 1; fi
endef

# Top mutant 13: subtract stuck at 1 in 'subtract & total_base[77]'
MUTANT_13_FROM := assign negative  = subtract \& total_base\[77\];
MUTANT_13_TO   ?= assign negative  = total_base[77];

# Top mutant 5: '~sign' stuck at 1 in the RUP arm of the tininess round-up
MUTANT_5_FROM  := RM_RUP:  unshifted_round_up = unshifted_inexact \& ~sign;
MUTANT_5_TO    ?= RM_RUP:  unshifted_round_up = unshifted_inexact \& 1'"'"'b1;

# Tile mutant 8: the divider's clock gate clocked by the inverted root clock
MUTANT_T8_FROM := \.clk         (clk),
MUTANT_T8_TO   ?= .clk         (~clk),

# ----------------------------------------------------------------------------
# Proof run
# ----------------------------------------------------------------------------
# $(call harness_job,TOP,NETLIST,DIR)
harness_job = cp $(2) $(3)/in/netlist.v; \
	{ printf "input_paths:\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/netlist.v', 'in/ref.v.boxes']\n"; \
	  printf "verilog_design1_top: '$(1)'\nverilog_design2_top: '$(1)'\n"; \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')"; \
	  printf "hints: ['in/stages']\ncoarse_cells: true\nthreads: $(THREADS)\nbudget_wall_s: $(PROOF_BUDGET)\n"; \
	  printf "report_json: 'report.json'\nlog_file: 'eqcheck.log'\n"; } > $(3)/job.yaml

# The mutant is synthesized and proved against the reference of the
# original RTL. A second proof of the mutant's netlist against the mutant's
# own RTL closes the chain, so a pass does not rest on synthesis. A harness
# without an SDC has no clock and is synthesized for area. One with an SDC
# is a tile and is proved from reset with scan held off, as the flow's own
# equivalence check proves it.
# $(call mutant_proof,NAME,TOP,ORIGINAL_FILES,MUTANT_FILES[,SDC])
define mutant_proof
	@run=$(PROOF_DIR)/$(1); rm -rf $$run/synth $$run/original $$run/mutant; mkdir -p $$run/synth; \
	$(if $(5),gatesyn tools/synth.tcl -top $(2) -out $$run/synth -sdc $(5) -include rtl $(4), \
	    gatesyn --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(THREADS) --same-polarity \
	        --stages $$run/synth/synth_stages -o $$run/synth/1_synth.v $(4)) > $$run/synth.log 2>&1 \
	    || { tail -5 $$run/synth.log; exit 1; }; \
	status=0; \
	for side in original mutant; do \
	    dir=$$run/$$side; mkdir -p $$dir/in; \
	    if [ $$side = original ]; then files="$(3)"; else files="$(4)"; fi; \
	    gatesyn ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) $(if $(5),--remove-port scan_out) -I rtl \
	        --findings $$dir/in/ref.findings -o $$dir/in/ref.v $$files > $$dir/ref.log 2>&1 \
	        || { tail -5 $$dir/ref.log; exit 1; }; \
	    cp -r $$run/synth/synth_stages $$dir/in/stages; \
	    $(if $(5),tclsh $(EQUIV_PREPARE) -top $(2) -netlist $$run/synth/1_synth.v -dir $$dir -clock core_clk \
	        -reset rst_n -reset_cycles $(EQUIV_RESET_CYCLES) -hold scan_en=0 -remove_ports scan_out \
	        -golden_x dont_care -threads $(THREADS) -budget $(PROOF_BUDGET) -libs "$(EQUIV_LIBS)" \
	        > $$dir/prepare.log 2>&1 || { cat $$dir/prepare.log; exit 1; }, \
	    $(call harness_job,$(2),$$run/synth/1_synth.v,$$dir)); \
	    start=$$(date +%s); \
	    ( cd "$$(readlink -f $$dir)" && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 ); code=$$?; \
	    verdict=$$(grep -o 'Verdict: [A-Z-]*' $$dir/eqcheck.out | tail -1 | cut -d' ' -f2); \
	    if [ $$code -eq 0 ]; then result=PASS; else result=FAIL; status=1; fi; \
	    echo "PROOF $(1) $$side-rtl $$result $${verdict:-NO-VERDICT} exit=$$code $$(( $$(date +%s) - start ))s" \
	        | tee $$dir/verdict.txt; \
	done; exit $$status
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: prove-mutants prove-top-13 prove-top-5 prove-tile-8

prove-mutants: prove-top-13 prove-top-5 prove-tile-8

# The adder's S1 inputs come from the multiplier and the aligner alone, so
# the harness joins them without the S1 registers and proves the mutant
# for every value that those registers can hold for a valid op.
PROOF_13_FILES = tb/proofs/fma_sum_harness.v rtl/fma_booth_multiplier.v rtl/fma_compressor.v rtl/fma_align.v

prove-top-13:
	$(call mutant_copy,rtl/fma_adder.v,48,$(MUTANT_13_FROM),$(MUTANT_13_TO),$(PROOF_DIR)/top_13/rtl/fma_adder.v)
	$(call mutant_proof,top_13,fma_sum_harness,$(PROOF_13_FILES) rtl/fma_adder.v,$(PROOF_13_FILES) $(PROOF_DIR)/top_13/rtl/fma_adder.v)

# The tile mutants are proved on the tile with its head fields masked by
# out_valid, which is all that the interface defines of them.

prove-top-5:
	$(call mutant_copy,rtl/divsqrt_round.v,60,$(MUTANT_5_FROM),$(MUTANT_5_TO),$(PROOF_DIR)/top_5/rtl/divsqrt_round.v)
	$(call mutant_proof,top_5,fpu_tile_masked,tb/proofs/fpu_tile_masked.v $(TILE_RTL),tb/proofs/fpu_tile_masked.v $(subst rtl/divsqrt_round.v,$(PROOF_DIR)/top_5/rtl/divsqrt_round.v,$(TILE_RTL)),$(TILE_SDC))

prove-tile-8:
	$(call mutant_copy,rtl/divsqrt.v,76,$(MUTANT_T8_FROM),$(MUTANT_T8_TO),$(PROOF_DIR)/tile_8/rtl/divsqrt.v)
	$(call mutant_proof,tile_8,fpu_tile_masked,tb/proofs/fpu_tile_masked.v $(TILE_RTL),tb/proofs/fpu_tile_masked.v $(subst rtl/divsqrt.v,$(PROOF_DIR)/tile_8/rtl/divsqrt.v,$(TILE_RTL)),$(TILE_SDC))
