# ============================================================================
# Makefile  Smelt-FPU synthesis, layout and sign-off
# ============================================================================

include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VTS          := L R SL

export PLATFORM_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS  := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SS_LIBS  := $(sort $(foreach vt,$(VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)))

# ----------------------------------------------------------------------------
# Sources, from the design files
# ----------------------------------------------------------------------------
design_files = $(shell python3 -c 'import glob, json; d = json.load(open("$(1)")); \
    files = [f for p in d["files"] for f in sorted(glob.glob(p))]; \
    print(" ".join(dict.fromkeys(files)))')
bench_runs   = $(shell python3 -c 'import json; d = json.load(open("$(1)")); \
    print(" ".join(a.replace(" ", ",") for a in d["bench"]["plusargs"]))')

TILE_RTL := $(call design_files,designs/fpu_tile.json)
TOP_RTL  := $(call design_files,designs/smelt_fpu.json)
HEADERS  := $(wildcard rtl/*.vh)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's .inputs file holds the sums of its inputs and is rewritten only
# when they change, so a stage reruns on new content and never on new dates.
# The inputs of stage S of level L are listed in INPUTS_L_S.
inputs_of = $(INPUTS_$(subst /,_,$(1)))

build/%.inputs: FORCE $$(call inputs_of,$$*)
	@mkdir -p $(@D)/logs $(@D)/reports
	@md5sum $(call inputs_of,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Runs a stage and notes its wall time in reports/STAGE.runtime.
define timed
	@echo "== $(2)"
	@start=$$(date +%s); \
	$(1) || { echo "stage $(2) failed, see $(3)"; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(@D)/reports/$(2).runtime
endef

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
TILE       := build/fpu_tile
TILE_FLOW  := flow/tile
TILE_SDC   := constraints/fpu_tile.func.sdc
TILE_SHARE := $(TILE_FLOW)/settings.tcl $(TILE_FLOW)/load.tcl $(TILE_SDC)

tile_layout = BUILD_DIR=$(TILE) TILE_SDC=$(TILE_SDC) $(call layout,$(TILE_FLOW)/$(1).tcl,$(TILE)/logs/$(2).log)

INPUTS_fpu_tile_1_synth     := $(TILE_RTL) $(HEADERS) tools/synth.tcl $(TILE_SDC)
INPUTS_fpu_tile_2_floorplan := $(TILE)/1_synth.v $(TILE_FLOW)/floorplan.tcl $(TILE_SHARE)
INPUTS_fpu_tile_3_pins      := $(TILE)/2_floorplan.odb $(TILE_FLOW)/pins.tcl $(TILE_SHARE)
INPUTS_fpu_tile_4_pdn       := $(TILE)/3_pins.odb $(TILE_FLOW)/pdn.tcl $(TILE_SHARE)
INPUTS_fpu_tile_5_scan      := $(TILE)/4_pdn.odb $(TILE_FLOW)/scan.tcl $(TILE_SHARE)
INPUTS_fpu_tile_6_bitslice  := $(TILE)/5_scan.odb $(TILE_FLOW)/bitslice.tcl $(TILE_SHARE)
INPUTS_fpu_tile_7_place     := $(TILE)/6_bitslice.odb $(TILE_FLOW)/place.tcl $(TILE_FLOW)/stitch.tcl $(TILE_SHARE)

$(TILE)/1_synth.v: $(TILE)/1_synth.inputs
	$(call timed,$(call synthesize,fpu_tile,$(TILE),$(TILE_SDC),rtl,$(TILE_RTL)) > $(TILE)/logs/1_synth.log 2>&1,1_synth,$(TILE)/logs/1_synth.log)

$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.inputs
	$(call timed,$(call tile_layout,floorplan,2_floorplan),2_floorplan,$(TILE)/logs/2_floorplan.log)

$(TILE)/3_pins.odb: $(TILE)/3_pins.inputs
	$(call timed,$(call tile_layout,pins,3_pins),3_pins,$(TILE)/logs/3_pins.log)

$(TILE)/4_pdn.odb: $(TILE)/4_pdn.inputs
	$(call timed,$(call tile_layout,pdn,4_pdn),4_pdn,$(TILE)/logs/4_pdn.log)

$(TILE)/5_scan.odb: $(TILE)/5_scan.inputs
	$(call timed,$(call tile_layout,scan,5_scan),5_scan,$(TILE)/logs/5_scan.log)

$(TILE)/6_bitslice.odb: $(TILE)/6_bitslice.inputs
	$(call timed,$(call tile_layout,bitslice,6_bitslice),6_bitslice,$(TILE)/logs/6_bitslice.log)

$(TILE)/7_place.odb: $(TILE)/7_place.inputs
	$(call timed,$(call tile_layout,place,7_place),7_place,$(TILE)/logs/7_place.log)

.PHONY: synth-tile floorplan-tile place-tile check-floorplan-tile
synth-tile:     $(TILE)/1_synth.v
floorplan-tile: $(TILE)/6_bitslice.odb
place-tile:     $(TILE)/7_place.odb

tile_check = CHECK_LEVEL=fpu_tile CHECK_STAGE=$(1) CHECK_DEF=$(2) \
             CHECK_SETTINGS=$(TILE_FLOW)/settings.tcl CHECK_SITES=$(TILE)/reports/6_bitslice_sites.tsv \
             $(call layout,scripts/check_floorplan.tcl,$(TILE)/logs/check_$(1).log)

check-floorplan-tile: $(TILE)/7_place.odb
	@$(call tile_check,floorplan,$(TILE)/6_bitslice.def); status=$$?; grep -E '^(FAIL|pass|CHECK)' $(TILE)/logs/check_floorplan.log; exit $$status
	@$(call tile_check,placed,$(TILE)/7_place.def); status=$$?; grep -E '^(FAIL|pass|CHECK)' $(TILE)/logs/check_placed.log; exit $$status

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
-include flow/top/top.mk

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
BENCH      := build/bench
BENCH_RUNS := $(call bench_runs,designs/smelt_fpu.json)

.PHONY: bench
bench: $(TOP_RTL) tb/smelt_fpu_tb.sv
	@mkdir -p $(BENCH)
	@status=0; for run in $(BENCH_RUNS); do \
	    log=$(BENCH)/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	    $(call simulate,smelt_fpu_tb,$(TOP_RTL) tb/smelt_fpu_tb.sv,rtl tb,$$(echo $$run | tr ',' ' '),$$log); \
	    if tail -1 $$log | grep -q '^BENCH PASS'; then echo "PASS $$run"; else echo "FAIL $$run ($$log)"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF := signoff run -j $(THREADS)

.PHONY: signoff early-tile signoff-tile
early-tile: $(TILE)/7_place.odb
	$(SIGNOFF) signoff/fpu_tile.toml --early $(TILE)/7_place.def

signoff-tile: place-tile
	$(SIGNOFF) signoff/fpu_tile.toml

signoff: signoff-tile $(if $(wildcard flow/top/top.mk),signoff-top)

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------
.PHONY: all check FORCE
all: place-tile $(if $(wildcard flow/top/top.mk),top)

check: check-floorplan-tile

FORCE:
