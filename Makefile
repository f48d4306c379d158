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

# The kit's newer SIMPLE_RVT_FF library repeats cells of the older one.
corner_libs = $(filter-out %_250407.lib.gz,$(sort $(foreach vt,$(VTS), \
              $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_2*.lib*))))
export SS_LIBS  := $(call corner_libs,SS)
export TT_LIBS  := $(call corner_libs,TT)
export FF_LIBS  := $(call corner_libs,FF)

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
TILE_SHARE := $(TILE_FLOW)/settings.tcl $(TILE_FLOW)/load.tcl flow/stage.tcl $(TILE_SDC)

# $(call tile_layout,SCRIPT,LOG[,CORNERS])
tile_layout = BUILD_DIR=$(TILE) TILE_SDC=$(TILE_SDC) CORNERS="$(or $(3),SS)" \
              $(call layout,$(TILE_FLOW)/$(1).tcl,$(TILE)/logs/$(2).log)

# Hold is repaired at FF from the clock tree on.
TILE_CORNERS := SS FF

# $(call merge_gds,DEF,GDS,LOG)
merge_gds = GDS_DEF=$(1) GDS_OUT=$(2) QT_QPA_PLATFORM=offscreen \
            klayout -zz -r flow/merge_gds.py > $(3) 2>&1

# The abstract's obstructions cover every layer in use, pins and supply
# straps included. They are cut back around the pins in the LEF that the
# top's flow reads and that is handed off; the block's metal inside a cut,
# read from its GDS, stays obstructed.
# $(call pin_access,ABSTRACT,LEF,LOG,GDS)
pin_access = $(or $(PYTHON_EXE),python3) flow/lef_pin_access.py --lef $(1) --out $(2) \
             --tech-lef $(TECH_LEF) --top-layer M9 $(if $(4),--gds $(4) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt,--unrouted) \
             > $(3) 2>&1

INPUTS_fpu_tile_1_synth     := $(TILE_RTL) $(HEADERS) tools/synth.tcl $(TILE_SDC)
INPUTS_fpu_tile_2_floorplan := $(TILE)/1_synth.v $(TILE_FLOW)/floorplan.tcl $(TILE_SHARE)
INPUTS_fpu_tile_3_pins      := $(TILE)/2_floorplan.odb $(TILE_FLOW)/pins.tcl $(TILE_SHARE)
INPUTS_fpu_tile_4_pdn       := $(TILE)/3_pins.odb $(TILE_FLOW)/pdn.tcl $(TILE_SHARE)
INPUTS_fpu_tile_5_scan      := $(TILE)/4_pdn.odb $(TILE_FLOW)/scan.tcl $(TILE_SHARE)
INPUTS_fpu_tile_6_bitslice  := $(TILE)/5_scan.odb $(TILE_FLOW)/bitslice.tcl $(TILE_SHARE)
INPUTS_fpu_tile_7_place     := $(TILE)/6_bitslice.odb $(TILE_FLOW)/place.tcl $(TILE_FLOW)/stitch.tcl $(TILE_SHARE)
INPUTS_fpu_tile_8_cts       := $(TILE)/7_place.odb $(TILE_FLOW)/cts.tcl $(TILE_SHARE) $(wildcard tools/hooks/cts.tcl)
INPUTS_fpu_tile_9_1_groute  := $(TILE)/8_cts.odb $(TILE_FLOW)/groute.tcl $(TILE_SHARE)
INPUTS_fpu_tile_9_2_route   := $(TILE)/9_1_groute.odb $(TILE_FLOW)/route.tcl $(TILE_SHARE) $(wildcard tools/hooks/route.tcl)
INPUTS_fpu_tile_9_3_eco     := $(TILE)/9_2_route.odb $(TILE_FLOW)/eco.tcl flow/threshold_eco.tcl $(TILE_SHARE)
INPUTS_fpu_tile_10_final    := $(TILE)/9_3_eco.odb $(TILE_FLOW)/finish.tcl flow/merge_gds.py $(TILE_SHARE)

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

$(TILE)/8_cts.odb: $(TILE)/8_cts.inputs
	$(call timed,$(call tile_layout,cts,8_cts,$(TILE_CORNERS)),8_cts,$(TILE)/logs/8_cts.log)

$(TILE)/9_1_groute.odb: $(TILE)/9_1_groute.inputs
	$(call timed,$(call tile_layout,groute,9_1_groute,$(TILE_CORNERS)),9_1_groute,$(TILE)/logs/9_1_groute.log)

$(TILE)/9_2_route.odb: $(TILE)/9_2_route.inputs
	$(call timed,$(call tile_layout,route,9_2_route,$(TILE_CORNERS)),9_2_route,$(TILE)/logs/9_2_route.log)

$(TILE)/9_3_eco.odb: $(TILE)/9_3_eco.inputs
	$(call timed,$(call tile_layout,eco,9_3_eco,$(TILE_CORNERS)),9_3_eco,$(TILE)/logs/9_3_eco.log)

# The GDS merge runs in the open layout viewer, which reads the DEF.
$(TILE)/10_final.odb $(TILE)/10_final.def $(TILE)/10_final.gds $(TILE)/10_final.v &: $(TILE)/10_final.inputs
	$(call timed,$(call tile_layout,finish,10_final,$(TILE_CORNERS)),10_final,$(TILE)/logs/10_final.log)
	$(call timed,$(call merge_gds,$(TILE)/10_final.def,$(TILE)/10_final.gds,$(TILE)/logs/10_final_gds.log),10_final_gds,$(TILE)/logs/10_final_gds.log)

# ----------------------------------------------------------------------------
# Tile views for the top
# ----------------------------------------------------------------------------
# Each timing view is written in a session of its own with one corner
# loaded. The views follow the routed tile once it exists, and the placed
# one until then (TILE_VIEW_STAGE=7_place).
TILE_VIEW_STAGE ?= 10_final

# $(call tile_views,CORNER,LIBRARY_CORNER)
tile_views = VIEW_STAGE=$(TILE_VIEW_STAGE) $(call tile_layout,abstract,views_$(1),$(2))

INPUTS_fpu_tile_views_tt := $(TILE)/$(TILE_VIEW_STAGE).odb $(TILE_FLOW)/abstract.tcl flow/views_sdc.tcl $(TILE_SHARE)
INPUTS_fpu_tile_views_ff := $(INPUTS_fpu_tile_views_tt)
# The LEF is cut from the routed tile's layout; a placed tile has none.
TILE_VIEW_GDS := $(if $(filter 10_final,$(TILE_VIEW_STAGE)),$(TILE)/10_final.gds)
INPUTS_fpu_tile_views_ss := $(INPUTS_fpu_tile_views_tt) flow/lef_pin_access.py $(TILE_VIEW_GDS)

$(TILE)/fpu_tile.lef $(TILE)/fpu_tile_abstract.lef $(TILE)/fpu_tile_ss.lib &: $(TILE)/views_ss.inputs
	$(call timed,$(call tile_views,ss,SS),views_ss,$(TILE)/logs/views_ss.log)
	$(call timed,$(call pin_access,$(TILE)/fpu_tile_abstract.lef,$(TILE)/fpu_tile.lef,$(TILE)/logs/pin_access.log,$(TILE_VIEW_GDS)),pin_access,$(TILE)/logs/pin_access.log)

$(TILE)/fpu_tile_tt.lib: $(TILE)/views_tt.inputs
	$(call timed,$(call tile_views,tt,TT),views_tt,$(TILE)/logs/views_tt.log)

$(TILE)/fpu_tile_ff.lib: $(TILE)/views_ff.inputs
	$(call timed,$(call tile_views,ff,FF),views_ff,$(TILE)/logs/views_ff.log)

# ----------------------------------------------------------------------------
# Tile targets
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Pictures of the routed levels
# ----------------------------------------------------------------------------
# The router draws no pictures, so the open layout tool renders the DEF.
# $(call layout_image,DEF,LEFS,PICTURE,LOG,WIDTH)
layout_image = IMAGE_DEF=$(1) IMAGE_LEFS="$(2)" IMAGE_WIDTH=$(5) IMAGE_OUT=$(3) \
               QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit \
               scripts/layout_image.tcl > $(4) 2>&1 || { tail -5 $(4); exit 1; }

$(TILE)/fpu_tile_routed.png: $(TILE)/10_final.odb scripts/layout_image.tcl
	@$(call layout_image,$(TILE)/10_final.def,$(TECH_LEF) $(SC_LEFS),$@,$(TILE)/logs/image.log,600)

.PHONY: image-tile
image-tile: $(TILE)/fpu_tile_routed.png

.PHONY: synth-tile floorplan-tile place-tile cts-tile groute-tile route-tile eco-tile final-tile views-tile
.PHONY: check-floorplan-tile
synth-tile:     $(TILE)/1_synth.v
floorplan-tile: $(TILE)/6_bitslice.odb
place-tile:     $(TILE)/7_place.odb
cts-tile:       $(TILE)/8_cts.odb
groute-tile:    $(TILE)/9_1_groute.odb
route-tile:     $(TILE)/9_2_route.odb
eco-tile:       $(TILE)/9_3_eco.odb
final-tile:     $(TILE)/10_final.gds
views-tile:     $(TILE)/fpu_tile.lef $(TILE)/fpu_tile_abstract.lef $(TILE)/fpu_tile_ss.lib $(TILE)/fpu_tile_tt.lib $(TILE)/fpu_tile_ff.lib

tile_check = CHECK_LEVEL=fpu_tile CHECK_STAGE=$(1) CHECK_DEF=$(2) \
             CHECK_SETTINGS=$(TILE_FLOW)/settings.tcl CHECK_SITES=$(TILE)/reports/6_bitslice_sites.tsv \
             $(call layout,scripts/check_floorplan.tcl,$(TILE)/logs/check_$(1).log)

# The floorplan is held to the targets before placement, and the placed and
# routed tile keep them, with the chains and bit-slice sites added.
check-floorplan-tile: $(TILE)/7_place.odb $(TILE)/10_final.def
	@$(call tile_check,floorplan,$(TILE)/6_bitslice.def); status=$$?; grep -E '^(FAIL|pass|CHECK)' $(TILE)/logs/check_floorplan.log; exit $$status
	@$(call tile_check,placed,$(TILE)/7_place.def); status=$$?; grep -E '^(FAIL|pass|CHECK)' $(TILE)/logs/check_placed.log; exit $$status
	@$(call tile_check,routed,$(TILE)/10_final.def); status=$$?; grep -E '^(FAIL|pass|CHECK)' $(TILE)/logs/check_routed.log; exit $$status

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
-include flow/top/top.mk

# The top's last stage is the highest-numbered stage file that a target of
# top.mk names, such as place-top for 5_place.odb. CI builds that target.
top_stage_targets = $(shell sed -n 's/^\([a-z][a-z-]*-top\):[[:space:]]*\$$(TOP)\/\([0-9][0-9a-z_]*\)\..*/\2 \1/p' \
                    flow/top/top.mk 2>/dev/null | sort -t_ -k1,1n -k2,2n | tail -1)
TOP_LAST        := $(top_stage_targets)

# CI takes the top through detailed routing, fill and GDS.
TOP_CI_TARGET   ?= final-top
TOP_LAST_STAGE  ?= $(shell sed -n 's/^$(TOP_CI_TARGET):[[:space:]]*\$$(TOP)\/\([0-9][0-9a-z_]*\)\..*/\1/p' flow/top/top.mk 2>/dev/null)

# The top counts as routed once its last stage is a routing or final stage.
top_routed = $(filter %route %final,$(TOP_LAST_STAGE))

# Every check target of top.mk, such as its floorplan and scan checks
TOP_CHECKS := $(shell sed -n 's/^\(check-[a-z-]*-top\):.*/\1/p' flow/top/top.mk 2>/dev/null)

# ----------------------------------------------------------------------------
# Counts at other sizes
# ----------------------------------------------------------------------------
# Both levels are synthesized once more in build/sizes, the top at each
# TILES_PER_GROUP of SYNTH_SIZES against the tile's own views. Nothing
# downstream reads these netlists.
SIZES       := build/sizes
SYNTH_SIZES ?= 2 4

$(SIZES)/fpu_tile/1_synth.v: $(TILE_RTL) $(HEADERS) tools/synth.tcl $(TILE_SDC)
	@mkdir -p $(@D)/logs
	$(call timed,$(call synthesize,fpu_tile,$(@D),$(TILE_SDC),rtl,$(TILE_RTL)) > $(@D)/logs/1_synth.log 2>&1,1_synth,$(@D)/logs/1_synth.log)

$(SIZES)/smelt_fpu_%/1_synth.v: $(TOP_RTL) $(HEADERS) tools/synth.tcl $(TOP_SDC) $(TILE_LIB)
	@mkdir -p $(@D)/logs
	$(call timed,$(call synthesize,smelt_fpu,$(@D),$(TOP_SDC),rtl,$(TOP_RTL),fpu_tile,$(TILE_LIB),TILES_PER_GROUP=$*) > $(@D)/logs/1_synth.log 2>&1,1_synth,$(@D)/logs/1_synth.log)

.PHONY: synth-sizes
synth-sizes: $(SIZES)/fpu_tile/1_synth.v $(foreach size,$(SYNTH_SIZES),$(SIZES)/smelt_fpu_$(size)/1_synth.v)
	@for netlist in $^; do \
	    echo "$$netlist: $$(awk '/ cells$$/ {print $$1; exit}' $$(dirname $$netlist)/reports/1_synth_cells.rpt) cells"; \
	done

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

# Every run again at TILES_PER_GROUP of 2 and 3, each entry SIZE:FMA_PER_CYCLE.
# A run fails unless its log ends in BENCH PASS, and the workload's figure
# must equal the entry's. Corners that the bench reports as not reached are
# listed, and do not fail.
BENCH_SIZES ?= 2:8.000 3:12.000

.PHONY: bench-sizes
bench-sizes: $(TOP_RTL) tb/smelt_fpu_tb.sv tb/smelt_fpu_runs.svh
	@mkdir -p $(BENCH)/sizes
	@status=0; for entry in $(BENCH_SIZES); do \
	    size=$${entry%%:*}; expected=$${entry#*:}; \
	    for run in $(BENCH_RUNS); do \
	        log=$(BENCH)/sizes/$${size}_$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	        $(call simulate,smelt_fpu_tb,$(TOP_RTL) tb/smelt_fpu_tb.sv,rtl tb,$$(echo $$run | tr ',' ' '),$$log,SMELT_TILES_PER_GROUP=$$size); \
	        if tail -1 $$log | grep -q '^BENCH PASS'; then echo "PASS $$size $$run"; \
	        else echo "FAIL $$size $$run ($$log)"; status=1; fi; \
	        grep '^NOT REACHED' $$log | sed "s/^/  $$size /"; \
	        if [ "$$run" = "+test=workload" ]; then \
	            figure=$$(sed -n 's/^FIGURE fma_per_cycle //p' $$log); \
	            if [ "$$figure" = "$$expected" ]; then echo "PASS $$size fma_per_cycle $$figure"; \
	            else echo "FAIL $$size fma_per_cycle '$$figure', expected $$expected"; status=1; fi; \
	        fi; \
	    done; \
	    case " $(BENCH_RUNS) " in *" +test=workload "*) ;; \
	        *) echo "FAIL $$size: no workload run, so fma_per_cycle is unchecked"; status=1;; esac; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Protocol model
# ----------------------------------------------------------------------------
.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "make model needs rumur, the Murphi model checker (Debian package rumur)"; exit 1; }
	MODEL_WORK=$(abspath build/model) MODEL_THREADS=$(THREADS) sh model/protocol/run.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF := signoff run -j $(THREADS)

.PHONY: signoff early-tile signoff-tile signoff-checks
early-tile: $(TILE)/7_place.odb
	$(SIGNOFF) signoff/fpu_tile.toml --early $(TILE)/7_place.def --out build/signoff/early_fpu_tile

signoff-tile: final-tile views-tile
	$(SIGNOFF) signoff/fpu_tile.toml

# The whole run of each level, tile first, then the project's own checks.
# Every part runs even when one before it fails, and any failure fails the
# target.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(if $(wildcard flow/top/top.mk),$(MAKE) --no-print-directory $(TOP_CI_TARGET) signoff-top || status=1;) \
	$(MAKE) --no-print-directory -k signoff-checks || status=1; \
	exit $$status

signoff-checks: check-floorplan-tile $(TOP_CHECKS) four-state ci-gate \
                $(if $(wildcard tools/flat.mk),scan-shift flat-timing) check-views

# ----------------------------------------------------------------------------
# Equivalence and design checks
# ----------------------------------------------------------------------------
-include tools/equivalence.mk
-include tools/checks.mk
-include tools/flat.mk
-include tools/units.mk
-include tools/mutant_proofs.mk

# ----------------------------------------------------------------------------
# Worst paths by class
# ----------------------------------------------------------------------------
# The tile and the top are timed from their final databases and the flow's
# own extraction, the top through the tile's timing views, and flat timing
# from the netlists and parasitics of the flat timing check. Setup is listed
# at SS and hold at FF, and flat timing takes one session a corner.
PATHS           := build/paths
PATHS_TOP_DIR   := $(or $(TOP),build/smelt_fpu)
PATHS_FLAT_DIR  ?= $(or $(FLAT),build/flat)
PATHS_TILE_DB   ?= $(TILE)/10_final.odb
PATHS_TILE_SPEF ?= $(TILE)/parasitics/10_final.spef
PATHS_TOP_DB    ?= $(PATHS_TOP_DIR)/10_final.odb
PATHS_TOP_SPEF  ?= $(PATHS_TOP_DIR)/10_final.spef
PATHS_TILE_LIB  ?= $(TILE)/fpu_tile_ss.lib
PATHS_FLAT_INPUTS = $(addprefix $(PATHS_FLAT_DIR)/,smelt_fpu.v fpu_tile.v smelt_fpu.spef fpu_tile.spef)

# A threshold what-if swaps the cells named in PATHS_SL_TILE and
# PATHS_SL_TOP for their SL twins before listing, for example
# PATHS_SL_TILE='u_fma.s2_magnitude*' with PATHS=build/paths_sl.
PATHS_SL_TILE ?=
PATHS_SL_TOP  ?=

# $(call path_session,LEVEL,CORNERS,NAME,SETTINGS)
path_session = PATHS_LEVEL=$(1) PATHS_CORNERS="$(2)" PATHS_REPORT=$(PATHS)/$(3).rpt $(4) \
               PATHS_SL_TILE='$(PATHS_SL_TILE)' PATHS_SL_TOP='$(PATHS_SL_TOP)' \
               $(call layout,scripts/path_classes.tcl,$(PATHS)/$(3).log) || status=1; \
               grep -E '^PATHS' $(PATHS)/$(3).log || { echo "PATHS $(3) no verdict, see $(PATHS)/$(3).log"; status=1; };

.PHONY: path-classes
path-classes: scripts/path_classes.tcl scripts/flat_sdc.tcl $(PATHS_TILE_DB) $(PATHS_TOP_DB) $(PATHS_TILE_LIB) \
              $(PATHS_TILE_LIB:_ss.lib=_ff.lib) $(PATHS_FLAT_INPUTS)
	@mkdir -p $(PATHS)
	@status=0; \
	$(call path_session,tile,SS FF,tile,PATHS_DB=$(PATHS_TILE_DB) PATHS_SPEF=$(PATHS_TILE_SPEF) PATHS_SDC=$(TILE_SDC)) \
	$(call path_session,top,SS FF,top,PATHS_DB=$(PATHS_TOP_DB) PATHS_SPEF=$(PATHS_TOP_SPEF) \
	    PATHS_TILE_LIB=$(PATHS_TILE_LIB) PATHS_SDC=$(TOP_SDC)) \
	$(foreach corner,SS FF,$(call path_session,flat,$(corner),flat_$(corner), \
	    PATHS_TOP_NETLIST=$(PATHS_FLAT_DIR)/smelt_fpu.v PATHS_TILE_NETLIST=$(PATHS_FLAT_DIR)/fpu_tile.v \
	    PATHS_SPEF=$(PATHS_FLAT_DIR)/smelt_fpu.spef PATHS_TILE_SPEF=$(PATHS_FLAT_DIR)/fpu_tile.spef \
	    PATHS_SDC=$(TOP_SDC))) \
	! grep -q '^PATHS [a-z]* FAIL' $(PATHS)/*.log || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------
# Each level's final cells, split by the step that added them. Placed
# instances are counted as the target script counts them.
KINDS         := $(or $(CHECKS),build/checks)
KINDS_TILE_DB ?= $(TILE)/10_final.odb
KINDS_TOP_DB  ?= $(PATHS_TOP_DIR)/10_final.odb

# $(call cell_kinds,LEVEL,DATABASE)
cell_kinds = KINDS_LEVEL=$(1) KINDS_DB=$(2) KINDS_REPORT=$(KINDS)/cell_kinds_$(1).txt \
             $(call layout,scripts/cell_kinds.tcl,$(KINDS)/cell_kinds_$(1).log) || status=1; \
             grep -E '^KINDS' $(KINDS)/cell_kinds_$(1).log || { echo "KINDS $(1) no verdict"; status=1; };

.PHONY: cell-kinds
cell-kinds: scripts/cell_kinds.tcl $(KINDS_TILE_DB) $(KINDS_TOP_DB)
	@mkdir -p $(KINDS)
	@status=0; \
	$(call cell_kinds,fpu_tile,$(KINDS_TILE_DB)) \
	$(call cell_kinds,smelt_fpu,$(KINDS_TOP_DB)) \
	exit $$status

# ----------------------------------------------------------------------------
# Top-level power by unit
# ----------------------------------------------------------------------------
# The sign-off power run of the top, its own cells split by unit and kind.
# The inputs are no prerequisites, so that the split never starts a flow
# stage or the sign-off run, and a missing input fails the split instead.
SPLIT          := $(or $(CHECKS),build/checks)
SPLIT_POWER    ?= build/signoff/smelt_fpu/power/instances.tsv
SPLIT_LOG      ?= $(dir $(SPLIT_POWER))power.log
SPLIT_NETLIST  ?= $(PATHS_TOP_DIR)/10_final.v
SPLIT_DEF      ?= $(PATHS_TOP_DIR)/10_final.def
SPLIT_TILE_LEF ?= $(TILE)/fpu_tile.lef

.PHONY: power-split
power-split: scripts/power_split.py
	@mkdir -p $(SPLIT)
	@python3 scripts/power_split.py --design smelt_fpu --power $(SPLIT_POWER) --power-log $(SPLIT_LOG) \
	    --netlist $(SPLIT_NETLIST) --def $(SPLIT_DEF) $(addprefix --lef ,$(SC_LEFS)) --tile-lef $(SPLIT_TILE_LEF) \
	    --report $(SPLIT)/power_split_smelt_fpu.txt > $(SPLIT)/power_split_smelt_fpu.log 2>&1; \
	grep -E '^SPLIT' $(SPLIT)/power_split_smelt_fpu.log || { tail -3 $(SPLIT)/power_split_smelt_fpu.log; echo "SPLIT smelt_fpu no verdict"; }; \
	grep -q '^SPLIT smelt_fpu PASS' $(SPLIT)/power_split_smelt_fpu.log

# ----------------------------------------------------------------------------
# Proof of the divider's gate clocked on the other edge
# ----------------------------------------------------------------------------
# Equivalence gave no answer on tile mutant 8, whose divider registers load
# on the falling edge. The open model checker proves it on the divider by
# induction, with the two copies' datapaths equal at the end of the high
# phase, and the tile reads the quotient only while done is high.
EDGE_PROOF := build/proofs/tile_8_edge

.PHONY: prove-tile-8-edge
prove-tile-8-edge:
	@mkdir -p $(EDGE_PROOF)
	@sed -e 's/^module divsqrt (/module divsqrt_mutant (/' -e '76s/\.clk         (clk),/.clk         (~clk),/' \
	    rtl/divsqrt.v > $(EDGE_PROOF)/divsqrt_mutant.v
	@test "$$(diff rtl/divsqrt.v $(EDGE_PROOF)/divsqrt_mutant.v | grep -c '^>')" = 2 \
	    || { echo "mutant copy of rtl/divsqrt.v: expected the module name and line 76 to change"; exit 1; }
	@cd tb/proofs && sby -f -d ../../$(EDGE_PROOF)/run divsqrt_edge.sby > ../../$(EDGE_PROOF)/sby.log 2>&1; \
	status=$$(cut -d' ' -f1 ../../$(EDGE_PROOF)/run/status 2>/dev/null); \
	echo "PROOF tile_8 divider-edge $${status:-NO-STATUS}"; [ "$$status" = PASS ]

# ----------------------------------------------------------------------------
# Proof of the divider's RUP tininess mutant
# ----------------------------------------------------------------------------
# Equivalence gave no answer on top mutant 5, because the argument needs the
# divide recurrence. The open model checker proves it on the divider by
# induction, with invariants of the recurrence, and the cover runs show the
# changed term's corner reached from reset. Line 60 of the round unit is
# changed as the sign-off draw changes it, and the copy fails unless exactly
# that line and the module name differ.
UNDERFLOW_PROOF   := build/proofs/top_5_divider
UNDERFLOW_LINE    ?= 60
UNDERFLOW_FROM    ?= RM_RUP:  unshifted_round_up = unshifted_inexact \& ~sign;
UNDERFLOW_TO      ?= RM_RUP:  unshifted_round_up = unshifted_inexact \& 1'"'"'b1;
UNDERFLOW_TIMEOUT ?= 900

.PHONY: prove-top-5-divider
prove-top-5-divider:
	@rm -rf $(UNDERFLOW_PROOF) && mkdir -p $(UNDERFLOW_PROOF)
	@sed -e 's/^module divsqrt_round (/module divsqrt_round_mutant (/' -e '$(UNDERFLOW_LINE)s/$(UNDERFLOW_FROM)/$(UNDERFLOW_TO)/' \
	    rtl/divsqrt_round.v > $(UNDERFLOW_PROOF)/divsqrt_round_mutant.v
	@sed -e 's/^module divsqrt (/module divsqrt_mutant (/' -e 's/^    divsqrt_round u_round (/    divsqrt_round_mutant u_round (/' \
	    rtl/divsqrt.v > $(UNDERFLOW_PROOF)/divsqrt_mutant.v
	@test "$$(diff rtl/divsqrt_round.v $(UNDERFLOW_PROOF)/divsqrt_round_mutant.v | grep '^[0-9]' | tr '\n' ' ')" = "5c5 $(UNDERFLOW_LINE)c$(UNDERFLOW_LINE) " \
	    || { echo "mutant copy of rtl/divsqrt_round.v: expected the module name and line $(UNDERFLOW_LINE) to change"; exit 1; }
	@test "$$(diff rtl/divsqrt.v $(UNDERFLOW_PROOF)/divsqrt_mutant.v | grep -c '^>')" = 2 \
	    || { echo "mutant copy of rtl/divsqrt.v: expected the module name and the round unit to change"; exit 1; }
	@cd tb/proofs && status=0; \
	for task in prove cover corner; do \
	    start=$$(date +%s); \
	    timeout $(UNDERFLOW_TIMEOUT) sby -f -d ../../$(UNDERFLOW_PROOF)/$$task divsqrt_underflow.sby $$task \
	        > ../../$(UNDERFLOW_PROOF)/$$task.log 2>&1; \
	    verdict=$$(cut -d' ' -f1 ../../$(UNDERFLOW_PROOF)/$$task/status 2>/dev/null); \
	    echo "PROOF top_5 divider-$$task $${verdict:-NO-STATUS} $$(( $$(date +%s) - start ))s"; \
	    [ "$$verdict" = PASS ] || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The block's LEF, netlist, parasitics and timing models are written from
# the top's last database, one corner a session, as for the tile.
HANDOFF   := build/handoff
TOP_VIEWS  = $(TOP)/views
TOP_FINAL  = $(TOP)/$(TOP_LAST_STAGE)

# The top has views at the corners that the tile's Liberty feeds into its
# flow, and the tile adds its typical view.
TOP_VIEW_CORNERS  := ss ff
TILE_VIEW_CORNERS := ss tt ff

# $(call block_views,CORNER,LIBRARY_CORNER)
block_views = VIEW_DESIGN=smelt_fpu VIEW_DB=$(TOP_FINAL).odb VIEW_CORNER=$(1) VIEW_DIR=$(TOP_VIEWS) \
              VIEW_SDC=$(TOP_SDC) VIEW_CLOCK_TREE=1 VIEW_LIBS="$($(2)_LIBS) $(TILE)/fpu_tile_$(1).lib" \
              VIEW_HANDOFF_SDC="$(TOP_MODE_SDC)" \
              $(call layout,scripts/block_views.tcl,$(TOP)/logs/handoff_views_$(1).log) \
              || { tail -5 $(TOP)/logs/handoff_views_$(1).log; exit 1; }

TOP_MODE_SDC := constraints/smelt_fpu.func.sdc constraints/smelt_fpu.shift.sdc

INPUTS_smelt_fpu_views_ss := $(TOP_FINAL).odb $(TILE)/fpu_tile_ss.lib scripts/block_views.tcl flow/views_sdc.tcl $(TOP_MODE_SDC) \
                             flow/lef_pin_access.py $(TOP_FINAL).gds
INPUTS_smelt_fpu_views_ff := $(TOP_FINAL).odb $(TILE)/fpu_tile_ff.lib scripts/block_views.tcl flow/views_sdc.tcl $(TOP_SDC)

$(TOP)/views/smelt_fpu.lef $(TOP)/views/smelt_fpu_abstract.lef $(TOP)/views/smelt_fpu.v $(TOP)/views/smelt_fpu_ss.lib \
$(TOP)/views/smelt_fpu_ss.spef $(TOP)/views/smelt_fpu.func.sdc $(TOP)/views/smelt_fpu.shift.sdc &: \
        $(TOP)/views_ss.inputs
	@$(call block_views,ss,SS)
	@$(call pin_access,$(TOP_VIEWS)/smelt_fpu_abstract.lef,$(TOP_VIEWS)/smelt_fpu.lef,$(TOP)/logs/handoff_pin_access.log,$(TOP_FINAL).gds) \
	    || { cat $(TOP)/logs/handoff_pin_access.log; exit 1; }

$(TOP)/views/smelt_fpu_ff.lib $(TOP)/views/smelt_fpu_ff.spef &: $(TOP)/views_ff.inputs
	@$(call block_views,ff,FF)

# Each view is taken from the build under its hand-off name. The tile's
# parasitics are those that its views session extracted for that corner,
# and its LEF is the one with pin access that the top's flow reads.
HANDOFF_VIEWS = $(TOP_FINAL).gds:smelt_fpu.gds \
                $(TOP_VIEWS)/smelt_fpu.lef:smelt_fpu.lef \
                $(TILE)/fpu_tile.lef:fpu_tile.lef \
                $(TOP_VIEWS)/smelt_fpu.v:smelt_fpu.v \
                $(TILE)/10_final.v:fpu_tile.v \
                $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/smelt_fpu_$(corner).lib:smelt_fpu_$(corner).lib \
                    $(TOP_VIEWS)/smelt_fpu_$(corner).spef:smelt_fpu_$(corner).spef) \
                $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE)/fpu_tile_$(corner).lib:fpu_tile_$(corner).lib \
                    $(TILE)/parasitics/views_$(corner).spef:fpu_tile_$(corner).spef) \
                $(TOP_VIEWS)/smelt_fpu.func.sdc:smelt_fpu.func.sdc \
                $(TOP_VIEWS)/smelt_fpu.shift.sdc:smelt_fpu.shift.sdc

HANDOFF_TARGETS = final-tile views-tile $(TOP_CI_TARGET) \
                  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/smelt_fpu_$(corner).lib)

# A view that the flow has not made is listed and fails the target, and
# so does a manifest that can't be written.
.PHONY: handoff
handoff: $(HANDOFF_TARGETS)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	    source=$${view%%:*}; name=$${view#*:}; \
	    if [ -s $$source ]; then cp $$source $(HANDOFF)/$$name; echo "handoff $$name from $$source"; \
	    else echo "handoff $$name MISSING ($$source not built)"; missing=1; fi; \
	done; \
	python3 scripts/handoff_manifest.py --out $(HANDOFF)/MANIFEST \
	    --signoff smelt_fpu=build/signoff/smelt_fpu/report.json \
	    --signoff fpu_tile=build/signoff/fpu_tile/report.json \
	    $(foreach view,$(HANDOFF_VIEWS),--view $(HANDOFF)/$(lastword $(subst :, ,$(view)))=$(firstword $(subst :, ,$(view)))) \
	    || missing=1; \
	exit $$missing

# ----------------------------------------------------------------------------
# Hand-off view checks
# ----------------------------------------------------------------------------
# Each check reads the hand-off folder. The VIEW_ variables can point one
# of them at a damaged copy, to see the check fail.
VIEW_CHECKS      := build/checks/views
VIEW_PYTHON      ?= $(or $(PYTHON_EXE),python3)
VIEW_TOP_LEF     ?= $(HANDOFF)/smelt_fpu.lef
VIEW_TOP_GDS     ?= $(HANDOFF)/smelt_fpu.gds
VIEW_TILE_LEF    ?= $(HANDOFF)/fpu_tile.lef
VIEW_TILE_GDS    ?= $(TILE)/10_final.gds
VIEW_MODEL_DIR   ?= $(HANDOFF)
VIEW_NETLIST_DIR ?= $(HANDOFF)
VIEW_SPEF_DIR    ?= $(HANDOFF)

# Both timing contexts take the SDC's 5% derates, which sign-off also
# applies to a macro's Liberty arcs.
VIEW_DERATES := early 0.95 late 1.05

corner_libs_of = case $(1) in ss) libs="$(SS_LIBS)" ;; tt) libs="$(TT_LIBS)" ;; ff) libs="$(FF_LIBS)" ;; esac

.PHONY: check-views check-views-layout check-views-timing check-views-netlist
check-views: check-views-layout check-parent-route check-views-timing check-views-netlist

# $(call lef_gds,DESIGN,LEF,GDS,SUPPLY_LAYER)
lef_gds = $(VIEW_PYTHON) scripts/check_lef_gds.py --design $(1) --lef $(2) --gds $(3) --supply-layer $(4) --top-layer M9 \
          --tech-lef $(TECH_LEF) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
          > $(VIEW_CHECKS)/lef_gds_$(1).log 2>&1 || status=1; cat $(VIEW_CHECKS)/lef_gds_$(1).log

check-views-layout: handoff
	@mkdir -p $(VIEW_CHECKS); status=0; \
	$(call lef_gds,smelt_fpu,$(VIEW_TOP_LEF),$(VIEW_TOP_GDS),M9); \
	$(call lef_gds,fpu_tile,$(VIEW_TILE_LEF),$(VIEW_TILE_GDS),M5); \
	exit $$status

# The top's LEF is placed in a parent with a 9.6 um margin, and every signal
# pin and M9 supply strap is wired out to it. The check passes only on a
# route with no open and no violation.
PARENT_ROUTE := build/checks/parent_route

.PHONY: check-parent-route
check-parent-route: handoff
	@mkdir -p $(PARENT_ROUTE); status=0; \
	PARENT_LEF=$(VIEW_TOP_LEF) PARENT_OUT=$(PARENT_ROUTE) \
	    $(call layout,scripts/parent_route.tcl,$(PARENT_ROUTE)/parent_route.log) || status=1; \
	grep -q '^PARENT ROUTE PASS' $(PARENT_ROUTE)/parent_route.log || status=1; \
	grep -E '^PARENT ROUTE (PASS|FAIL)' $(PARENT_ROUTE)/parent_route.log \
	    || { tail -5 $(PARENT_ROUTE)/parent_route.log; echo "PARENT ROUTE FAIL the router gave no result"; }; \
	exit $$status

# Each level's Liberty is timed against its netlists and parasitics from
# the flat timing, one session a corner, mode and context.
port_session = PORT_DESIGN=$$level PORT_CONTEXT=$$context PORT_MODE=$$mode PORT_LIBS="$$libs" \
               PORT_NETLISTS="$$netlists" PORT_SPEFS="$$spefs" PORT_DERATES="$(VIEW_DERATES)" \
               PORT_DRIVER=$$driver PORT_LOAD=$$load PORT_TABLE=$$table \
               $(call layout,scripts/port_timing.tcl,$${table%.tsv}.log) \
               || { tail -3 $${table%.tsv}.log; status=1; }

check-views-timing: handoff $(FLAT)/smelt_fpu.v $(FLAT)/fpu_tile.v $(FLAT)/smelt_fpu.spef $(FLAT)/fpu_tile.spef
	@mkdir -p $(VIEW_CHECKS); status=0; \
	for level in smelt_fpu fpu_tile; do \
	    budget=$$(python3 scripts/port_budget.py signoff/$$level.toml) || { status=1; continue; }; \
	    driver=$${budget% *}; load=$${budget#* }; \
	    case $$level in \
	        smelt_fpu) corners="$(TOP_VIEW_CORNERS)"; flat="$(FLAT)/smelt_fpu.v $(FLAT)/fpu_tile.v"; \
	                   flat_spefs="fpu_tile=$(FLAT)/fpu_tile.spef $(FLAT)/smelt_fpu.spef" ;; \
	        fpu_tile)  corners="$(TILE_VIEW_CORNERS)"; flat="$(FLAT)/fpu_tile.v"; flat_spefs="$(FLAT)/fpu_tile.spef" ;; \
	    esac; \
	    pairs=""; \
	    for corner in $$corners; do for mode in func shift; do \
	        $(call corner_libs_of,$$corner); corner_libs=$$libs; \
	        for context in model netlist; do \
	            table=$(VIEW_CHECKS)/ports_$${level}_$${corner}_$${mode}_$${context}.tsv; \
	            if [ $$context = model ]; then \
	                libs="$$corner_libs $(VIEW_MODEL_DIR)/$${level}_$${corner}.lib"; netlists=$(VIEW_NETLIST_DIR)/$$level.v; spefs=""; \
	            else \
	                libs="$$corner_libs"; netlists="$$flat"; spefs="$$flat_spefs"; \
	            fi; \
	            $(port_session); \
	        done; \
	        pairs="$$pairs --pair $$corner:$$mode:$(VIEW_CHECKS)/ports_$${level}_$${corner}_$${mode}_model.tsv:$(VIEW_CHECKS)/ports_$${level}_$${corner}_$${mode}_netlist.tsv"; \
	    done; done; \
	    python3 scripts/check_port_timing.py --design $$level --summary $(VIEW_CHECKS)/ports_$$level.tsv $$pairs \
	        > $(VIEW_CHECKS)/ports_$$level.log 2>&1 || status=1; \
	    cat $(VIEW_CHECKS)/ports_$$level.log; \
	done; exit $$status

# The hand-off netlist must be the netlist of the DEF that the sign-off run
# passed its equivalence and gate-level simulation on, and must read every
# corner's parasitics with no loaded net left out.
check-views-netlist: handoff
	@mkdir -p $(VIEW_CHECKS); status=0; \
	for level in smelt_fpu fpu_tile; do \
	    def=$$(python3 scripts/check_netlist_source.py --config signoff/$$level.toml --show def) || { status=1; continue; }; \
	    lefs=$$(python3 scripts/check_netlist_source.py --config signoff/$$level.toml --show lefs) || { status=1; continue; }; \
	    NETLIST_LEFS="$(TECH_LEF) $(SC_LEFS) $$lefs" NETLIST_DEF=$$def NETLIST_OUT=$(VIEW_CHECKS)/$${level}_signoff_def.v \
	        $(call layout,scripts/def_netlist.tcl,$(VIEW_CHECKS)/$${level}_signoff_def.log) \
	        || { tail -3 $(VIEW_CHECKS)/$${level}_signoff_def.log; status=1; }; \
	    python3 scripts/check_netlist_source.py --config signoff/$$level.toml --report build/signoff/$$level/report.json \
	        --netlist $(VIEW_NETLIST_DIR)/$$level.v --from-def $(VIEW_CHECKS)/$${level}_signoff_def.v || status=1; \
	    case $$level in smelt_fpu) corners="$(TOP_VIEW_CORNERS)" ;; fpu_tile) corners="$(TILE_VIEW_CORNERS)" ;; esac; \
	    for corner in $$corners; do \
	        $(call corner_libs_of,$$corner); \
	        [ $$level = smelt_fpu ] && libs="$$libs $(VIEW_MODEL_DIR)/fpu_tile_$$corner.lib"; \
	        log=$(VIEW_CHECKS)/annotation_$${level}_$$corner.log; \
	        ANNOTATION_DESIGN=$$level ANNOTATION_CORNER=$$corner ANNOTATION_LIBS="$$libs" \
	        ANNOTATION_NETLIST=$(VIEW_NETLIST_DIR)/$$level.v ANNOTATION_SPEF=$(VIEW_SPEF_DIR)/$${level}_$$corner.spef \
	            $(call layout,scripts/check_annotation.tcl,$$log) || status=1; \
	        grep -E '^ANNOTATION' $$log || { tail -3 $$log; status=1; }; \
	    done; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Integration timing
# ----------------------------------------------------------------------------
# Clock arrivals, port reference and port slack of the integration notes
# (measurement T1), from the top's final database and extraction, against
# the hand-off SDC and the register that it names. Each corner is timed in
# a session of its own, because pin arrivals taken with SS and FF loaded
# together mix the corners.
INTEGRATION := build/checks/integration

# $(call integration_timing,CORNER,LIBRARY_CORNER)
integration_timing = T1_CORNER=$(1) T1_LIBS="$($(2)_LIBS)" T1_TILE_LIB=$(TILE)/fpu_tile_$(1).lib \
                     T1_DB=$(TOP_FINAL).odb T1_SPEF=$(TOP_FINAL).spef T1_SDC=$(TOP_VIEWS)/smelt_fpu.func.sdc \
                     T1_MODEL_LIB=$(TOP_VIEWS)/smelt_fpu_$(1).lib T1_REPORT=$(INTEGRATION)/timing_$(1).tsv \
                     $(call layout,scripts/integration_timing.tcl,$(INTEGRATION)/timing_$(1).log) \
                     || { tail -3 $(INTEGRATION)/timing_$(1).log; status=1; }

.PHONY: integration-timing
integration-timing: scripts/integration_timing.tcl $(TOP_FINAL).odb $(TOP_VIEWS)/smelt_fpu_ss.lib $(TOP_VIEWS)/smelt_fpu_ff.lib \
                    $(TOP_VIEWS)/smelt_fpu.func.sdc \
                    $(TILE)/fpu_tile_ss.lib $(TILE)/fpu_tile_ff.lib
	@mkdir -p $(INTEGRATION); status=0; \
	$(call integration_timing,ss,SS); \
	$(call integration_timing,ff,FF); \
	[ $$status = 0 ] && { cat $(INTEGRATION)/timing_ss.tsv; tail -n +2 $(INTEGRATION)/timing_ff.tsv; } \
	    | column -t -s "$$(printf '\t')"; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# scripts/ci.sh runs the steps below in order, stops at the first that
# fails and prints each step's result and time.
.PHONY: ci ci-function ci-flow-tile ci-flow-top ci-early ci-floorplan ci-gate
ci:
	@scripts/ci.sh

# The tile's testbench is the top's, bound to one tile instance, so the
# top's bench and mutants cover it and the tile's run adds only its design
# and its own coverage. Sign-off runs the bench at 4 tiles a group, and
# bench-sizes at 2 and 3.
ci-function:
	$(SIGNOFF) signoff/fpu_tile.toml --only lock,design,coverage --out build/signoff/ci_fpu_tile_function
	$(SIGNOFF) signoff/smelt_fpu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_smelt_fpu_function
	@$(MAKE) --no-print-directory bench-sizes

ci-flow-tile: final-tile views-tile
ci-flow-top: $(TOP_CI_TARGET)
ci-early: early-tile early-top

ci-floorplan: check-floorplan-tile
	$(if $(TOP_CHECKS),@$(MAKE) --no-print-directory $(TOP_CHECKS) SCAN_STAGE=$(TOP_LAST_STAGE))

# ----------------------------------------------------------------------------
# Report gate
# ----------------------------------------------------------------------------
$(TILE)/reports/10_final_routing.rpt: $(TILE)/10_final.odb scripts/route_report.tcl
	@ROUTE_DB=$< ROUTE_REPORT=$@ $(call layout,scripts/route_report.tcl,$(TILE)/logs/routing.log) \
	    || { tail -5 $(TILE)/logs/routing.log; exit 1; }

ifneq ($(TOP_LAST_STAGE),)
$(TOP)/reports/$(TOP_LAST_STAGE)_routing.rpt: $(TOP)/$(TOP_LAST_STAGE).odb scripts/route_report.tcl
	@ROUTE_DB=$< ROUTE_REPORT=$@ $(call layout,scripts/route_report.tcl,$(TOP)/logs/routing.log) \
	    || { tail -5 $(TOP)/logs/routing.log; exit 1; }
endif

# The ECO's report holds the last detailed route when the ECO routed any
# net, and the route stage's otherwise.
TOP_DRC_REPORT = $(or $(wildcard $(TOP)/reports/9_eco_drc.rpt),$(wildcard $(TOP)/reports/9_route_drc.rpt),$(TOP)/reports/route_drc.rpt)

GATE_TILE = --slack fpu_tile=$(TILE)/reports/10_final.rpt \
            --drc fpu_tile=$(TILE)/reports/9_2_route_drc.rpt \
            --congestion fpu_tile=$(TILE)/reports/9_1_congestion.rpt \
            --routing fpu_tile=$(TILE)/reports/10_final_routing.rpt \
            --targets fpu_tile=$(CHECKS)/targets_fpu_tile.log
GATE_TOP  = --slack smelt_fpu=$(TOP)/reports/$(TOP_LAST_STAGE).rpt \
            --targets smelt_fpu=$(CHECKS)/targets_smelt_fpu.log \
            $(if $(top_routed),--drc smelt_fpu=$(TOP_DRC_REPORT) \
                 --congestion smelt_fpu=$(TOP)/reports/8_congestion.rpt \
                 --routing smelt_fpu=$(TOP)/reports/$(TOP_LAST_STAGE)_routing.rpt)

ci-gate: $(CHECKS)/targets_fpu_tile.txt $(TILE)/reports/10_final_routing.rpt \
         $(if $(TOP_LAST_STAGE),$(CHECKS)/targets_smelt_fpu.txt) \
         $(if $(top_routed),$(TOP)/reports/$(TOP_LAST_STAGE)_routing.rpt)
	@python3 scripts/ci_gate.py --pending signoff/pending $(GATE_TILE) $(if $(TOP_LAST_STAGE),$(GATE_TOP))

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------
.PHONY: all check FORCE
all: final-tile views-tile $(if $(wildcard flow/top/top.mk),top)

check: check-floorplan-tile

FORCE:
