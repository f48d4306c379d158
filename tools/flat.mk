# ============================================================================
# flat.mk  Flat timing across the hierarchy and scan shift
# ============================================================================

FLAT     := build/flat
FLAT_TOP := $(or $(TOP),build/smelt_fpu)

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# Each level is read from its last routed database, and its parasitics are
# extracted from the wires. For a level that has not been routed yet,
# "placement" or "global_routing" estimates them instead.
FLAT_TILE_DB         ?= $(TILE)/10_final.odb
FLAT_TOP_DB          ?= $(FLAT_TOP)/10_final.odb
FLAT_TILE_PARASITICS ?= extract
FLAT_TOP_PARASITICS  ?= extract

FLAT_NO_LOGIC := FILLER* TAPCELL* DECAP*

# $(call flat_netlist_tcl,DATABASE,NETLIST)
define flat_netlist_tcl
read_db $(1)
write_verilog -remove_cells {$(FLAT_NO_LOGIC)} $(2)
endef

# $(call flat_spef_tcl,DATABASE,SPEF,PARASITICS,LIBRARIES)
# Extraction of a database without wires would give a SPEF of pin loads
# alone, which times far too well, so it stops instead.
define flat_spef_tcl
foreach library {$(4)} { read_liberty $$library }
read_db $(1)
set wired 0
foreach net [[ord::get_db_block] getNets] { if {[$$net getWire] ne "NULL"} { incr wired } }
puts "nets with wires $$wired"
if {"$(3)" in {placement global_routing}} {
    source $(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -$(3) -spef_file $(2)
} elseif {$$wired == 0} {
    puts "FLAT-ERROR $(1) has no routed wires to extract"
    exit 1
} else {
    extract_parasitics -ext_model_file $(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $(2)
}
endef

define newline


endef

# $(call flat_session,SCRIPT_TEXT,SCRIPT_FILE,LOG)
flat_session = mkdir -p $(dir $(2)) && printf '%b\n' '$(subst $(newline),\n,$(1))' > $(2) \
               && laypnr -threads $(THREADS) -no_splash -exit $(2) > $(3) 2>&1 \
               || { tail -5 $(3); exit 1; }

$(FLAT)/fpu_tile.v: $(FLAT_TILE_DB)
	@$(call flat_session,$(call flat_netlist_tcl,$<,$@),$(FLAT)/fpu_tile_netlist.tcl,$(FLAT)/fpu_tile_netlist.log)

$(FLAT)/smelt_fpu.v: $(FLAT_TOP_DB)
	@$(call flat_session,$(call flat_netlist_tcl,$<,$@),$(FLAT)/smelt_fpu_netlist.tcl,$(FLAT)/smelt_fpu_netlist.log)

$(FLAT)/fpu_tile.spef: $(FLAT_TILE_DB)
	@$(call flat_session,$(call flat_spef_tcl,$<,$@,$(FLAT_TILE_PARASITICS),$(SS_LIBS)),$(FLAT)/fpu_tile_spef.tcl,$(FLAT)/fpu_tile_spef.log)

$(FLAT)/smelt_fpu.spef: $(FLAT_TOP_DB) $(TILE_LIB)
	@$(call flat_session,$(call flat_spef_tcl,$<,$@,$(FLAT_TOP_PARASITICS),$(SS_LIBS) $(TILE_LIB)),$(FLAT)/smelt_fpu_spef.tcl,$(FLAT)/smelt_fpu_spef.log)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One session for each mode and corner. Every session runs, and the target
# fails if any of them fails or prints fewer than its two verdicts.
FLAT_MODES   := func shift
FLAT_CORNERS := ss ff
FLAT_INPUTS  := $(FLAT)/smelt_fpu.v $(FLAT)/fpu_tile.v $(FLAT)/smelt_fpu.spef $(FLAT)/fpu_tile.spef

.PHONY: flat-timing
flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/flat_sdc.tcl
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT)/timing_$${mode}_$${corner}.log; \
	    case $$corner in ss) libs="$(SS_LIBS)" ;; ff) libs="$(FF_LIBS)" ;; esac; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    FLAT_TOP_NETLIST=$(FLAT)/smelt_fpu.v FLAT_TILE_NETLIST=$(FLAT)/fpu_tile.v \
	    FLAT_TOP_SPEF=$(FLAT)/smelt_fpu.spef FLAT_TILE_SPEF=$(FLAT)/fpu_tile.spef \
	    FLAT_SDC=constraints/smelt_fpu.$$mode.sdc FLAT_REPORT=$(FLAT)/timing_$${mode}_$${corner}.rpt \
	    laypnr -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(FLAT|CROSS|CLOCK)' $$log; \
	    [ $$(grep -cE '^FLAT .* (PASS|FAIL)$$' $$log) -eq 2 ] || { echo "FLAT $$mode $$corner incomplete, see $$log"; status=1; }; \
	    ! grep -qE '^FLAT .* FAIL$$' $$log || status=1; \
	done; done; exit $$status

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The tile runs from its routed netlist, the top from its own netlist with
# the tile's. SCAN_TOP_REPORT is "-" while the top's chains are the bare
# tile chains.
SCAN              := $(FLAT)/scan
SCAN_TILE_NETLIST ?= $(FLAT)/fpu_tile.v
SCAN_TOP_NETLIST  ?= $(FLAT)/smelt_fpu.v
SCAN_TILE_REPORT  ?= $(TILE)/reports/7_scan_chains.rpt
SCAN_TOP_REPORT   ?= $(FLAT_TOP)/reports/6_place_scan_chains.rpt

scan_shift = SIMULATE='poppy sim --threads $(THREADS) --seed 1 --timescale 1ns/1ps --top {top} -f {list}' \
             CELL_MODELS=$(CHECKS)/cell_models.v scripts/scan_shift.sh

.PHONY: scan-shift scan-shift-tile scan-shift-top
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(SCAN_TILE_NETLIST) $(CHECKS)/cell_models.v tb/scan_shift_tb.v
	@$(scan_shift) fpu_tile $(SCAN)/fpu_tile - $(SCAN_TILE_REPORT) $(SCAN_TILE_NETLIST)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(CHECKS)/cell_models.v tb/scan_shift_tb.v
	@$(scan_shift) smelt_fpu $(SCAN)/smelt_fpu $(SCAN_TOP_REPORT) $(SCAN_TILE_REPORT) \
	    $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
