# ============================================================================
# top.mk  Top-level synthesis, layout and checks
# ============================================================================

TOP      := build/smelt_fpu
TOP_FLOW := flow/top
TOP_SDC  := constraints/smelt_fpu.func.sdc

# Tile views that the top is built against
TILE_LEF ?= $(TILE)/fpu_tile.lef
TILE_LIB ?= $(TILE)/fpu_tile_ss.lib

TILE_GDS ?= $(TILE)/10_final.gds

# The fast view lies beside the slow one.
TILE_LIB_FF := $(TILE_LIB:_ss.lib=_ff.lib)

TOP_SHARE := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl flow/stage.tcl $(TOP_SDC) $(TILE_LIB)

# Hold is repaired at FF from the clock tree on.
TOP_CORNERS := SS FF

top_env    = BUILD_DIR=$(TOP) TOP_SDC=$(TOP_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB)

# $(call top_layout,SCRIPT,LOG[,CORNERS])
top_layout = $(top_env) CORNERS="$(or $(3),SS)" $(call layout,$(TOP_FLOW)/$(1).tcl,$(TOP)/logs/$(2).log)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
INPUTS_smelt_fpu_1_synth     := $(TOP_RTL) $(HEADERS) tools/synth.tcl $(TOP_SDC) $(TILE_LIB)
INPUTS_smelt_fpu_2_floorplan := $(TOP)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TILE_LEF) $(TOP_SHARE)
INPUTS_smelt_fpu_3_pins      := $(TOP)/2_floorplan.odb $(TOP_FLOW)/pins.tcl $(TOP_SHARE)
INPUTS_smelt_fpu_4_pdn       := $(TOP)/3_pins.odb $(TOP_FLOW)/pdn.tcl $(TOP_SHARE)
INPUTS_smelt_fpu_5_scan      := $(TOP)/4_pdn.odb $(TOP_FLOW)/scan.tcl $(TOP_SHARE)
INPUTS_smelt_fpu_6_place     := $(TOP)/5_scan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/stitch.tcl $(TOP_SHARE)
INPUTS_smelt_fpu_7_cts       := $(TOP)/6_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_report.tcl $(TILE_LIB_FF) $(TOP_SHARE)
INPUTS_smelt_fpu_8_groute    := $(TOP)/7_cts.odb $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/clock_report.tcl $(TILE_LIB_FF) $(TOP_SHARE)
INPUTS_smelt_fpu_9_route     := $(TOP)/8_groute.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/clock_report.tcl $(TILE_LIB_FF) $(TOP_SHARE)
INPUTS_smelt_fpu_9_eco       := $(TOP)/9_route.odb $(TOP_FLOW)/eco.tcl flow/threshold_eco.tcl $(TOP_FLOW)/clock_report.tcl $(TILE_LIB_FF) $(TOP_SHARE) \
                                $(wildcard tools/hooks/eco.tcl)
INPUTS_smelt_fpu_10_final    := $(TOP)/9_eco.odb $(TOP_FLOW)/finish.tcl $(TOP_FLOW)/clock_report.tcl flow/merge_gds.py \
                                $(TILE_LIB_FF) $(TILE_GDS) $(TOP_SHARE)

$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	$(call timed,$(call synthesize,smelt_fpu,$(TOP),$(TOP_SDC),rtl,$(TOP_RTL),fpu_tile,$(TILE_LIB)) > $(TOP)/logs/1_synth.log 2>&1,1_synth,$(TOP)/logs/1_synth.log)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.inputs
	$(call timed,$(call top_layout,floorplan,2_floorplan),2_floorplan,$(TOP)/logs/2_floorplan.log)

$(TOP)/3_pins.odb: $(TOP)/3_pins.inputs
	$(call timed,$(call top_layout,pins,3_pins),3_pins,$(TOP)/logs/3_pins.log)

$(TOP)/4_pdn.odb: $(TOP)/4_pdn.inputs
	$(call timed,$(call top_layout,pdn,4_pdn),4_pdn,$(TOP)/logs/4_pdn.log)

$(TOP)/5_scan.odb: $(TOP)/5_scan.inputs
	$(call timed,$(call top_layout,scan,5_scan),5_scan,$(TOP)/logs/5_scan.log)

$(TOP)/6_place.odb: $(TOP)/6_place.inputs
	$(call timed,$(call top_layout,place,6_place),6_place,$(TOP)/logs/6_place.log)

$(TOP)/7_cts.odb: $(TOP)/7_cts.inputs
	$(call timed,$(call top_layout,cts,7_cts,$(TOP_CORNERS)),7_cts,$(TOP)/logs/7_cts.log)

$(TOP)/8_groute.odb: $(TOP)/8_groute.inputs
	$(call timed,$(call top_layout,groute,8_groute,$(TOP_CORNERS)),8_groute,$(TOP)/logs/8_groute.log)

$(TOP)/9_route.odb: $(TOP)/9_route.inputs
	$(call timed,$(call top_layout,route,9_route,$(TOP_CORNERS)),9_route,$(TOP)/logs/9_route.log)

$(TOP)/9_eco.odb: $(TOP)/9_eco.inputs
	$(call timed,$(call top_layout,eco,9_eco,$(TOP_CORNERS)),9_eco,$(TOP)/logs/9_eco.log)

# The GDS merge runs in the open layout viewer, which reads the DEF and
# places the tile's own GDS under each tile instance.
top_gds = GDS_DEF=$(TOP)/10_final.def GDS_OUT=$(TOP)/10_final.gds \
          BLOCK_LEFS=$(TILE_LEF) BLOCK_GDS=$(TILE_GDS) BLOCK_CELLS=fpu_tile \
          QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py > $(TOP)/logs/10_final_gds.log 2>&1

$(TOP)/10_final.odb $(TOP)/10_final.def $(TOP)/10_final.gds $(TOP)/10_final.v &: $(TOP)/10_final.inputs
	$(call timed,$(call top_layout,finish,10_final,$(TOP_CORNERS)),10_final,$(TOP)/logs/10_final.log)
	$(call timed,$(top_gds),10_final_gds,$(TOP)/logs/10_final_gds.log)

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------
# The router draws no pictures, so the open layout tool renders the DEF.
$(TOP)/smelt_fpu_placed.png: $(TOP)/6_place.odb $(TOP_FLOW)/image.tcl
	$(top_env) QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit \
	    $(TOP_FLOW)/image.tcl > $(TOP)/logs/image.log 2>&1 \
	    || { tail -5 $(TOP)/logs/image.log; exit 1; }

$(TOP)/smelt_fpu_routed.png: $(TOP)/10_final.odb scripts/layout_image.tcl
	@$(call layout_image,$(TOP)/10_final.def,$(TECH_LEF) $(SC_LEFS) $(TILE)/fpu_tile.lef,$@,$(TOP)/logs/image_routed.log,1600)

# Overflow of the last global route against the adjusted capacity, drawn
# over the floorplan from the router's congestion report.
$(TOP)/smelt_fpu_congestion.png: $(TOP)/8_groute.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(TOP)/reports/8_congestion.rpt $(TOP)/8_groute.def $@ 3 \
	    > $(TOP)/reports/8_congestion_map.txt

# Nets across the bands at every 10 um against the bands' horizontal
# tracks, at global route
.PHONY: band-cut
band-cut: $(TOP)/reports/band_cut.rpt

$(TOP)/reports/band_cut.rpt: $(TOP)/8_groute.odb scripts/band_cut.tcl
	@$(top_env) CUT_STAGE=8_groute $(call layout,scripts/band_cut.tcl,$(TOP)/logs/band_cut.log) \
	    || { tail -3 $(TOP)/logs/band_cut.log; exit 1; }
	@cat $@

top_check = $(top_env) CHECK_STAGE=$(1) \
            $(call layout,$(TOP_FLOW)/check_top_floorplan.tcl,$(TOP)/logs/check_$(1).log)

scan_check = $(top_env) CHECK_STAGE=$(1) \
             $(call layout,$(TOP_FLOW)/check_scan.tcl,$(TOP)/logs/check_scan_$(1).log)

.PHONY: synth-top floorplan-top place-top cts-top groute-top route-top eco-top final-top image-top
.PHONY: check-floorplan-top check-scan-top early-top signoff-top top
synth-top:     $(TOP)/1_synth.v
floorplan-top: $(TOP)/4_pdn.odb
place-top:     $(TOP)/6_place.odb
cts-top:       $(TOP)/7_cts.odb
groute-top:    $(TOP)/8_groute.odb
route-top:     $(TOP)/9_route.odb
eco-top:       $(TOP)/9_eco.odb
final-top:     $(TOP)/10_final.gds
image-top:     $(TOP)/smelt_fpu_placed.png $(TOP)/smelt_fpu_routed.png $(TOP)/smelt_fpu_congestion.png

check-floorplan-top: $(TOP)/6_place.odb
	@$(call top_check,6_place); status=$$?; grep -E '^(FAIL|pass|CHECK)' $(TOP)/logs/check_6_place.log; exit $$status

# The chains are traced on the final database unless another stage is named.
SCAN_STAGE ?= 10_final

check-scan-top: $(TOP)/$(SCAN_STAGE).odb
	@$(call scan_check,$(SCAN_STAGE)); status=$$?; tail -1 $(TOP)/logs/check_scan_$(SCAN_STAGE).log; exit $$status

early-top: $(TOP)/6_place.odb
	signoff run -j $(THREADS) signoff/smelt_fpu.toml --early $(TOP)/6_place.def --out build/signoff/early_smelt_fpu

signoff-top: final-top
	signoff run -j $(THREADS) signoff/smelt_fpu.toml

top: final-top check-floorplan-top check-scan-top image-top
