# ============================================================================
# Makefile : implementation flow by stage and level
# ============================================================================

LEVEL       ?= sched_tile
NUM_THREADS ?= 8
BUILD_DIR   ?= $(CURDIR)/build/$(LEVEL)
RTL_DIR     ?= $(CURDIR)/rtl
TILE_BUILD_DIR ?= $(CURDIR)/build/sched_tile

export LEVEL NUM_THREADS BUILD_DIR RTL_DIR TILE_BUILD_DIR
export TMPDIR := /tmp

YOSYS    ?= yosys
OPENROAD ?= openroad -exit -no_splash -threads $(NUM_THREADS)

B := $(BUILD_DIR)

.PHONY: synth floorplan pdn place cts route finish abstract check ci-flow flat ci clean-level FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Inputs by level
# ----------------------------------------------------------------------------

SHARED_RTL := rtl/sched_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv
TILE_RTL   := $(sort $(wildcard $(RTL_DIR)/tile_*.sv)) $(RTL_DIR)/sched_tile.sv
TOP_RTL    := $(sort $(wildcard $(RTL_DIR)/top_*.sv)) $(RTL_DIR)/sched_top.sv

ifeq ($(LEVEL),sched_tile)
  LEVEL_RTL       := $(SHARED_RTL) $(TILE_RTL)
  FLOORPLAN_TCL   := flow/tile_floorplan.tcl
  PDN_TCL         := flow/tile_pdn.tcl
  PDN_INPUTS      :=
  BLOCK_VIEWS     :=
else ifeq ($(LEVEL),sched_top)
  LEVEL_RTL       := $(SHARED_RTL) $(TILE_RTL) $(TOP_RTL)
  FLOORPLAN_TCL   := flow/top_floorplan.tcl
  PDN_TCL         := flow/top_pdn.tcl
  PDN_INPUTS      := flow/top_grid.tcl
  PLACE_STEPS     := top_wake_copies
  PLACE_INPUTS    := flow/top_anchors.tcl flow/top_copy_places.tcl
  BLOCK_VIEWS     := $(TILE_BUILD_DIR)/sched_tile.lef $(TILE_BUILD_DIR)/sched_tile_ss.lib
else
  $(error LEVEL must be sched_tile or sched_top)
endif

SDC_FILES := constraints/$(LEVEL).sdc constraints/$(LEVEL)_scan.sdc

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(LEVEL) $(NUM_THREADS)"; sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Log and run time of one stage: $(call run_stage,NAME,COMMAND)
define run_stage
	@mkdir -p $(B)/logs $(B)/reports
	@start=$$(date +%s); \
	if ! $(2) > $(B)/logs/$(1).log 2>&1; then \
	  echo "$(1) failed, see $(B)/logs/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(B)/reports/runtime.txt
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(B)/1_synth.v

$(B)/stamps/synth.sha: flow/synth.tcl flow/settings.tcl $(LEVEL_RTL) FORCE
	$(stamp)

$(B)/1_synth.v: $(B)/stamps/synth.sha
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

# ----------------------------------------------------------------------------
# Floorplan with scan swap
# ----------------------------------------------------------------------------

floorplan: $(B)/2_floorplan.odb

$(B)/stamps/floorplan.sha: $(B)/1_synth.v $(FLOORPLAN_TCL) flow/scan_swap.tcl flow/settings.tcl $(BLOCK_VIEWS) FORCE
	$(stamp)

$(B)/2_floorplan.odb: $(B)/stamps/floorplan.sha
	$(call run_stage,2_floorplan,$(OPENROAD) $(FLOORPLAN_TCL))
	$(call run_stage,2_scan_swap,$(OPENROAD) flow/scan_swap.tcl)

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

pdn: $(B)/3_pdn.odb

$(B)/stamps/pdn.sha: $(B)/2_floorplan.odb $(PDN_TCL) $(PDN_INPUTS) flow/settings.tcl FORCE
	$(stamp)

$(B)/3_pdn.odb: $(B)/stamps/pdn.sha
	$(call run_stage,3_pdn,$(OPENROAD) $(PDN_TCL))

# ----------------------------------------------------------------------------
# Placement and reports
# ----------------------------------------------------------------------------

place: $(B)/4_place.odb

$(B)/stamps/global_place.sha: $(B)/3_pdn.odb flow/global_place.tcl $(PLACE_INPUTS) $(PLACE_STEPS:%=flow/%.tcl) flow/scan_stitch.tcl flow/settings.tcl $(SDC_FILES) $(BLOCK_VIEWS) FORCE
	$(stamp)

# Chains are stitched in a session of their own, so that repair starts from
# a timer that has never seen the odb edits.
$(B)/4_2_scan_stitch.odb: $(B)/stamps/global_place.sha
	$(call run_stage,4_global_place,$(OPENROAD) flow/global_place.tcl)
	$(foreach step,$(PLACE_STEPS),$(call run_stage,4_$(step),$(OPENROAD) flow/$(step).tcl))
	$(call run_stage,4_scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

# Repair and detailed placement rerun alone when only they change
$(B)/stamps/place.sha: $(B)/4_2_scan_stitch.odb flow/place.tcl flow/vt_swap.tcl flow/report.tcl flow/settings.tcl $(SDC_FILES) $(BLOCK_VIEWS) FORCE
	$(stamp)

$(B)/4_place.odb: $(B)/stamps/place.sha
	$(call run_stage,4_place,$(OPENROAD) flow/place.tcl)
	$(call run_stage,4_report,$(OPENROAD) flow/report.tcl)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(B)/4_cts.odb

ifeq ($(LEVEL),sched_top)
# The top places against the placed tile's abstract (make abstract) and
# reads its own copies of the routed tile's hand-off views (make views) from
# the tree on. The abstract is the reference for the tile's insertion delay.
TILE_VIEW_DIR  ?= $(TILE_BUILD_DIR)/views
TOP_TILE_VIEWS := $(B)/tile_views
TOP_STAGE_ENV  := TILE_BUILD_DIR=$(TOP_TILE_VIEWS) TILE_PLACED_DIR=$(TILE_BUILD_DIR)
TOP_TILE_LIBS  := $(foreach corner,ss tt ff,$(TILE_VIEW_DIR)/sched_tile_$(corner).lib $(TILE_BUILD_DIR)/sched_tile_$(corner).lib)

$(B)/stamps/cts.sha: $(B)/4_place.odb flow/top_tile_views.tcl flow/top_tile_grid.tcl flow/top_cts.tcl flow/top_copy_gates.tcl flow/top_cts_hold.tcl flow/hold_cells.tcl flow/fixed_budgets.tcl flow/report.tcl flow/top_clock_report.tcl flow/settings.tcl $(SDC_FILES) $(BLOCK_VIEWS) $(TOP_TILE_LIBS) FORCE
	$(stamp)

$(B)/4_cts.odb: $(B)/stamps/cts.sha
	$(call run_stage,4_tile_views,TILE_BUILD_DIR=$(TILE_VIEW_DIR) TILE_PLACED_DIR=$(TILE_BUILD_DIR) tclsh flow/top_tile_views.tcl)
	$(call run_stage,4_tile_grid,$(TOP_STAGE_ENV) $(OPENROAD) flow/top_tile_grid.tcl)
	$(call run_stage,4_cts,$(TOP_STAGE_ENV) $(OPENROAD) flow/top_cts.tcl)
	$(call run_stage,4_cts_hold,$(TOP_STAGE_ENV) $(OPENROAD) flow/top_cts_hold.tcl)
	$(call run_stage,4_cts_report,STAGE=4_cts $(TOP_STAGE_ENV) $(OPENROAD) flow/report.tcl)
	$(call run_stage,4_cts_clock_ss,STAGE=4_cts CORNER=SS $(TOP_STAGE_ENV) $(OPENROAD) flow/top_clock_report.tcl)
	$(call run_stage,4_cts_clock_ff,STAGE=4_cts CORNER=FF $(TOP_STAGE_ENV) $(OPENROAD) flow/top_clock_report.tcl)
else
$(B)/stamps/cts.sha: $(B)/4_place.odb flow/cts.tcl flow/cts_hold.tcl flow/hold_cells.tcl flow/fixed_budgets.tcl flow/report.tcl flow/settings.tcl $(SDC_FILES) $(BLOCK_VIEWS) FORCE
	$(stamp)

$(B)/4_cts.odb: $(B)/stamps/cts.sha
	$(call run_stage,4_cts,$(OPENROAD) flow/cts.tcl)
	$(call run_stage,4_cts_hold,$(OPENROAD) flow/cts_hold.tcl)
	$(call run_stage,4_cts_report,STAGE=4_cts $(OPENROAD) flow/report.tcl)
endif

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The detailed route of the tile passes 20 GB, so on a shared machine it is
# run with ROUTE_LOCK="flock FILE" to hold the machine's lock for big runs.
# 'make grt' stops after the global route, to judge timing and overflow.
ROUTE_LOCK ?=

.PHONY: grt eco views
grt: $(B)/5_1_grt.odb
route: $(B)/5_2_route.odb

ifeq ($(LEVEL),sched_top)
# Both stages can pass 12 GB, so make is run under the machine's lock. The
# tiles' M6 obstruction moves to the top first, in two sessions, so that the
# global router leaves M7 over the tiles its whole capacity.
$(B)/stamps/route.sha: $(B)/4_cts.odb flow/top_tile_obstructions.tcl flow/top_global_route.tcl flow/top_route_layers.tcl flow/top_grt_repair.tcl flow/congestion_map.py flow/congestion_nets.tcl flow/top_detail_route.tcl flow/settings.tcl $(SDC_FILES) $(BLOCK_VIEWS) FORCE
	$(stamp)

$(B)/5_1_grt.odb: $(B)/stamps/route.sha
	$(call run_stage,5_0_tile_obs_copy,OBS_STEP=copy $(TOP_STAGE_ENV) $(OPENROAD) flow/top_tile_obstructions.tcl)
	$(call run_stage,5_0_tile_obs_swap,OBS_STEP=swap $(TOP_STAGE_ENV) $(OPENROAD) flow/top_tile_obstructions.tcl)
	$(call run_stage,5_1_grt,$(TOP_STAGE_ENV) $(OPENROAD) flow/top_global_route.tcl)
	$(call run_stage,5_1b_grt_repair,$(TOP_STAGE_ENV) $(OPENROAD) flow/top_grt_repair.tcl)

# The top's detailed route runs on a thread count of its own, pinned like
# NUM_THREADS, since on six threads it would not end within one session.
TOP_ROUTE_THREADS := 12

$(B)/5_2_route.odb: $(B)/5_1_grt.odb
	$(call run_stage,5_2_route,$(TOP_STAGE_ENV) NUM_THREADS=$(TOP_ROUTE_THREADS) openroad -exit -no_splash -threads $(TOP_ROUTE_THREADS) flow/top_detail_route.tcl)
else
$(B)/stamps/route.sha: $(B)/4_cts.odb flow/global_route.tcl flow/detail_route.tcl flow/settings.tcl $(SDC_FILES) $(BLOCK_VIEWS) FORCE
	$(stamp)

$(B)/5_1_grt.odb: $(B)/stamps/route.sha
	$(call run_stage,5_1_grt,$(OPENROAD) flow/global_route.tcl)

$(B)/5_2_route.odb: $(B)/5_1_grt.odb
	$(call run_stage,5_2_route,$(ROUTE_LOCK) $(OPENROAD) flow/detail_route.tcl)
endif

# ----------------------------------------------------------------------------
# Fill, final views and GDS
# ----------------------------------------------------------------------------

finish: $(B)/6_final.gds

ifeq ($(LEVEL),sched_top)
TILE_GDS ?= $(TILE_VIEW_DIR)/sched_tile.gds

$(B)/stamps/finish.sha: $(B)/5_2_route.odb flow/top_finish.tcl flow/stream_gds.py flow/top_clock_report.tcl flow/settings.tcl $(SDC_FILES) $(TILE_GDS) FORCE
	$(stamp)

$(B)/6_final.odb $(B)/6_final.gds &: $(B)/stamps/finish.sha
	$(call run_stage,6_finish,$(TOP_STAGE_ENV) TILE_GDS=$(TILE_GDS) $(OPENROAD) flow/top_finish.tcl)
	$(call run_stage,6_clock_ss,STAGE=6_final CORNER=SS $(TOP_STAGE_ENV) $(OPENROAD) flow/top_clock_report.tcl)
	$(call run_stage,6_clock_ff,STAGE=6_final CORNER=FF $(TOP_STAGE_ENV) $(OPENROAD) flow/top_clock_report.tcl)
else
$(B)/stamps/finish.sha: $(B)/5_2_route.odb flow/finish.tcl flow/stream_gds.py flow/settings.tcl $(SDC_FILES) FORCE
	$(stamp)

$(B)/6_final.odb $(B)/6_final.gds &: $(B)/stamps/finish.sha
	$(call run_stage,6_finish,$(OPENROAD) flow/finish.tcl)
endif

# ----------------------------------------------------------------------------
# ECO and hand-off views of the routed tile
# ----------------------------------------------------------------------------

ifeq ($(LEVEL),sched_top)
# The top's ECO reads the finish stage's database and SPEF, and its detailed
# route runs over the whole die, so it takes the route's thread count.
eco: $(B)/7_eco.gds

$(B)/stamps/eco.sha: $(B)/6_final.odb flow/top_eco.tcl flow/hold_cells.tcl flow/stream_gds.py flow/settings.tcl $(SDC_FILES) $(TILE_GDS) FORCE
	$(stamp)

$(B)/7_eco.odb $(B)/7_eco.spef $(B)/7_eco.gds &: $(B)/stamps/eco.sha
	$(call run_stage,7_eco,$(TOP_STAGE_ENV) TILE_GDS=$(TILE_GDS) NUM_THREADS=$(TOP_ROUTE_THREADS) openroad -exit -no_splash -threads $(TOP_ROUTE_THREADS) flow/top_eco.tcl)
	$(call run_stage,7_clock_ss,STAGE=7_eco CORNER=SS $(TOP_STAGE_ENV) $(OPENROAD) flow/top_clock_report.tcl)
	$(call run_stage,7_clock_ff,STAGE=7_eco CORNER=FF $(TOP_STAGE_ENV) $(OPENROAD) flow/top_clock_report.tcl)
endif

ifeq ($(LEVEL),sched_tile)
eco: $(B)/7_eco.gds

$(B)/stamps/eco.sha: $(B)/6_final.odb flow/eco.tcl flow/hold_cells.tcl flow/stream_gds.py flow/settings.tcl $(SDC_FILES) FORCE
	$(stamp)

$(B)/7_eco.odb $(B)/7_eco.spef $(B)/7_eco.gds &: $(B)/stamps/eco.sha
	$(call run_stage,7_eco,$(ROUTE_LOCK) $(OPENROAD) flow/eco.tcl)

# One corner a session, as for the abstract
VIEW_STAGE ?= 7_eco
VIEW_DIR   ?= $(B)/views
export VIEW_STAGE VIEW_DIR

views: $(VIEW_DIR)/sched_tile.lef $(VIEW_DIR)/sched_tile_ss.lib $(VIEW_DIR)/sched_tile_tt.lib $(VIEW_DIR)/sched_tile_ff.lib

$(B)/stamps/views.sha: $(B)/$(VIEW_STAGE).odb flow/views.tcl flow/settings.tcl $(SDC_FILES) FORCE
	$(stamp)

$(VIEW_DIR)/sched_tile.lef $(VIEW_DIR)/sched_tile_ss.lib &: $(B)/stamps/views.sha
	$(call run_stage,8_views_ss,CORNER=SS $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/sched_tile_tt.lib: $(B)/stamps/views.sha
	$(call run_stage,8_views_tt,CORNER=TT $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/sched_tile_ff.lib: $(B)/stamps/views.sha
	$(call run_stage,8_views_ff,CORNER=FF $(OPENROAD) flow/views.tcl)
endif

# ----------------------------------------------------------------------------
# Abstract of the placed tile
# ----------------------------------------------------------------------------

# One corner a session, because a view written with several corners loaded
# takes the slow clock-to-output at every corner.
abstract: $(B)/sched_tile.lef $(B)/sched_tile_ss.lib $(B)/sched_tile_tt.lib $(B)/sched_tile_ff.lib

$(B)/stamps/abstract.sha: $(B)/4_place.odb flow/abstract.tcl flow/settings.tcl $(SDC_FILES) FORCE
	$(stamp)

$(B)/sched_tile.lef $(B)/sched_tile_ss.lib &: $(B)/stamps/abstract.sha
	@test "$(LEVEL)" = sched_tile || { echo "abstract is written for LEVEL=sched_tile"; exit 1; }
	$(call run_stage,5_abstract_ss,CORNER=SS $(OPENROAD) flow/abstract.tcl)

$(B)/sched_tile_tt.lib: $(B)/stamps/abstract.sha
	$(call run_stage,5_abstract_tt,CORNER=TT $(OPENROAD) flow/abstract.tcl)

$(B)/sched_tile_ff.lib: $(B)/stamps/abstract.sha
	$(call run_stage,5_abstract_ff,CORNER=FF $(OPENROAD) flow/abstract.tcl)

# ----------------------------------------------------------------------------
# Hand-off views of the top
# ----------------------------------------------------------------------------

# GDS, abstract, netlist, SPEF and SDC come with the slow corner's session
ifeq ($(LEVEL),sched_top)
.PHONY: views

views: $(foreach corner,ss tt ff,$(B)/views/sched_top_$(corner).lib)

TOP_VIEW_STAGE ?= 7_eco

$(B)/stamps/top_views.sha: $(B)/$(TOP_VIEW_STAGE).odb $(B)/$(TOP_VIEW_STAGE).gds flow/top_views.tcl flow/settings.tcl $(SDC_FILES) FORCE
	$(stamp)

$(B)/views/sched_top_ss.lib: $(B)/stamps/top_views.sha
	$(call run_stage,7_views_ss,CORNER=SS STAGE=$(TOP_VIEW_STAGE) $(TOP_STAGE_ENV) $(OPENROAD) flow/top_views.tcl)

$(B)/views/sched_top_tt.lib: $(B)/stamps/top_views.sha
	$(call run_stage,7_views_tt,CORNER=TT STAGE=$(TOP_VIEW_STAGE) $(TOP_STAGE_ENV) $(OPENROAD) flow/top_views.tcl)

$(B)/views/sched_top_ff.lib: $(B)/stamps/top_views.sha
	$(call run_stage,7_views_ff,CORNER=FF STAGE=$(TOP_VIEW_STAGE) $(TOP_STAGE_ENV) $(OPENROAD) flow/top_views.tcl)
endif

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_STAGE ?= 4_place

check: $(B)/$(CHECK_STAGE).odb
	@for mode in func shift; do \
	  CHECK_STAGE=$(CHECK_STAGE) SIGNOFF_MODE=$$mode $(OPENROAD) flow/check_targets.tcl > $(B)/logs/check_$$mode.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|check_targets' $(B)/logs/check_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done

ci-flow:
	$(MAKE) LEVEL=sched_tile place check

# Routed top with each tile read by its own netlist and parasitics
FLAT_DIR ?= $(CURDIR)/build/sched_top

flat:
	FLAT_DIR=$(FLAT_DIR) bash tests/flat_timing.sh

# Early static IR drop of the placed top at the bump map's feed points,
# with the chain storm's activity on the placed netlist (about 40 minutes on
# two threads), and the same check against bad inputs, which reuses the
# activity of the last ir-early run
IR_EARLY_DIR ?= $(CURDIR)/build/sched_top/ir_early

.PHONY: ir-early ir-early-negative
ir-early:
	bash tests/top_ir_early.sh $(CURDIR)/build/sched_top/4_place.odb $(IR_EARLY_DIR)/run

ir-early-negative:
	bash tests/top_ir_early_negative.sh $(IR_EARLY_DIR)/run/top.odb $(IR_EARLY_DIR)/run/activity.saif $(IR_EARLY_DIR)/negative

# ----------------------------------------------------------------------------
# Whole rebuild and sign-off
# ----------------------------------------------------------------------------

# Both levels are rebuilt from the RTL to the ECO's GDS and views, signed
# off, and then checked by the project's own scripts on the routed layout.
# The first failed step stops the chain. The sign-off verdicts are printed
# after the own checks and fail the target unless both read SIGNOFF PASS.
# The target must be phony, because the folder signoff/ has its name.
# The sub-makes are called through variables, so that make -n lists the
# chain instead of running it.
SIGNOFF_ROOT := $(CURDIR)/build
TILE_MAKE    := $(MAKE) LEVEL=sched_tile BUILD_DIR=$(SIGNOFF_ROOT)/sched_tile
TOP_MAKE     := $(MAKE) LEVEL=sched_top BUILD_DIR=$(SIGNOFF_ROOT)/sched_top TILE_BUILD_DIR=$(SIGNOFF_ROOT)/sched_tile

# One step of the chain: $(call signoff_step,NAME,COMMAND)
define signoff_step
	@echo "signoff: $(1)"
	@$(2) || { echo "signoff: FAIL at step $(1)"; exit 1; }
endef

# The sign-off command of one level, whose verdict is judged at the end:
# $(call signoff_run,CONFIG,NAME)
define signoff_run
	@echo "signoff: sign-off of $(2)"
	@signoff run signoff/$(1).toml --out $(SIGNOFF_ROOT)/signoff_$(2) > $(SIGNOFF_ROOT)/signoff_$(2).txt 2>&1; \
	  echo "signoff: $(2) sign-off ended with status $$?: $$(tail -n 1 $(SIGNOFF_ROOT)/signoff_$(2).txt)"
endef

.PHONY: signoff
signoff:
	$(call signoff_step,tile place,$(TILE_MAKE) place)
	$(call signoff_step,tile abstract,$(TILE_MAKE) abstract)
	$(call signoff_step,tile finish,$(TILE_MAKE) finish)
	$(call signoff_step,tile eco,$(TILE_MAKE) eco)
	$(call signoff_step,tile views,$(TILE_MAKE) views)
	$(call signoff_step,top place,$(TOP_MAKE) place)
	$(call signoff_step,top cts,$(TOP_MAKE) cts)
	$(call signoff_step,top grt,$(TOP_MAKE) grt)
	$(call signoff_step,top route,$(TOP_MAKE) route)
	$(call signoff_step,top finish,$(TOP_MAKE) finish)
	$(call signoff_step,top eco,$(TOP_MAKE) eco)
	$(call signoff_step,top views,$(TOP_MAKE) views)
	$(call signoff_run,sched_tile,tile)
	$(call signoff_run,sched_top,top)
	$(call signoff_step,flat timing,$(TOP_MAKE) flat)
	$(call signoff_step,tile scan shift,SCAN_SHIFT_SPEF=$(SIGNOFF_ROOT)/sched_tile/7_eco.spef bash tests/scan_shift.sh $(SIGNOFF_ROOT)/sched_tile/7_eco.v $(SIGNOFF_ROOT)/scan_shift_routed)
	$(call signoff_step,top scan shift,bash tests/scan_shift_top.sh $(SIGNOFF_ROOT)/sched_top/7_eco.v $(SIGNOFF_ROOT)/sched_tile/7_eco.v $(SIGNOFF_ROOT)/scan_top/shift)
	$(call signoff_step,tile target check,$(TILE_MAKE) check CHECK_STAGE=7_eco)
	$(call signoff_step,top target check,$(TOP_MAKE) check CHECK_STAGE=7_eco)
	@for name in tile top; do \
	  echo "signoff: $$name verdict: $$(tail -n 1 $(SIGNOFF_ROOT)/signoff_$$name.txt)"; \
	done
	@tail -n 1 $(SIGNOFF_ROOT)/signoff_tile.txt | grep -q 'SIGNOFF PASS' && \
	  tail -n 1 $(SIGNOFF_ROOT)/signoff_top.txt | grep -q 'SIGNOFF PASS' || \
	  { echo "signoff: FAIL, the sign-off command does not pass both levels"; exit 1; }
	@echo "signoff: PASS, both levels signed off and every own check passed"

# Checks of every landing
ci:
	bash tests/ci.sh

clean-level:
	rm -rf $(B)
