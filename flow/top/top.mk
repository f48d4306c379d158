# ============================================================================
# top.mk  Top-level synthesis, layout and checks
# ============================================================================

TOP      := build/smelt_fpu
TOP_FLOW := flow/top
TOP_SDC  := constraints/smelt_fpu.func.sdc

# Tile views that the top is built against
TILE_LEF ?= $(TILE)/fpu_tile.lef
TILE_LIB ?= $(TILE)/fpu_tile_ss.lib

TOP_SHARE := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_SDC) $(TILE_LIB)

top_env    = BUILD_DIR=$(TOP) TOP_SDC=$(TOP_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB)
top_layout = $(top_env) $(call layout,$(TOP_FLOW)/$(1).tcl,$(TOP)/logs/$(2).log)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
INPUTS_smelt_fpu_1_synth     := $(TOP_RTL) $(HEADERS) tools/synth.tcl $(TOP_SDC) $(TILE_LIB)
INPUTS_smelt_fpu_2_floorplan := $(TOP)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TILE_LEF) $(TOP_SHARE)
INPUTS_smelt_fpu_3_pins      := $(TOP)/2_floorplan.odb $(TOP_FLOW)/pins.tcl $(TOP_SHARE)
INPUTS_smelt_fpu_4_pdn       := $(TOP)/3_pins.odb $(TOP_FLOW)/pdn.tcl $(TOP_SHARE)
INPUTS_smelt_fpu_5_place     := $(TOP)/4_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_SHARE)

$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	$(call timed,$(call synthesize,smelt_fpu,$(TOP),$(TOP_SDC),rtl,$(TOP_RTL),fpu_tile,$(TILE_LIB)) > $(TOP)/logs/1_synth.log 2>&1,1_synth,$(TOP)/logs/1_synth.log)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.inputs
	$(call timed,$(call top_layout,floorplan,2_floorplan),2_floorplan,$(TOP)/logs/2_floorplan.log)

$(TOP)/3_pins.odb: $(TOP)/3_pins.inputs
	$(call timed,$(call top_layout,pins,3_pins),3_pins,$(TOP)/logs/3_pins.log)

$(TOP)/4_pdn.odb: $(TOP)/4_pdn.inputs
	$(call timed,$(call top_layout,pdn,4_pdn),4_pdn,$(TOP)/logs/4_pdn.log)

$(TOP)/5_place.odb: $(TOP)/5_place.inputs
	$(call timed,$(call top_layout,place,5_place),5_place,$(TOP)/logs/5_place.log)

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------
# The router draws no pictures, so the open layout tool renders the DEF.
$(TOP)/smelt_fpu_placed.png: $(TOP)/5_place.odb $(TOP_FLOW)/image.tcl
	$(top_env) QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit \
	    $(TOP_FLOW)/image.tcl > $(TOP)/logs/image.log 2>&1 \
	    || { tail -5 $(TOP)/logs/image.log; exit 1; }

top_check = $(top_env) CHECK_STAGE=$(1) \
            $(call layout,$(TOP_FLOW)/check_top_floorplan.tcl,$(TOP)/logs/check_$(1).log)

.PHONY: synth-top floorplan-top place-top image-top check-floorplan-top early-top signoff-top top
synth-top:     $(TOP)/1_synth.v
floorplan-top: $(TOP)/4_pdn.odb
place-top:     $(TOP)/5_place.odb
image-top:     $(TOP)/smelt_fpu_placed.png

check-floorplan-top: $(TOP)/5_place.odb
	@$(call top_check,5_place); status=$$?; grep -E '^(FAIL|pass|CHECK)' $(TOP)/logs/check_5_place.log; exit $$status

early-top: $(TOP)/5_place.odb
	signoff run -j $(THREADS) signoff/smelt_fpu.toml --early $(TOP)/5_place.def

signoff-top: place-top
	signoff run -j $(THREADS) signoff/smelt_fpu.toml

top: place-top check-floorplan-top image-top
