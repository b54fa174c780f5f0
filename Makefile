# ============================================================================
# Makefile  --  synthesis, layout and checks of both levels
# ============================================================================
# A stage runs again only when the content of one of its inputs changes:
# each stage depends on a stamp of its inputs, and the stamp is rewritten
# only when their checksum differs.

include tools/tools.mk

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_THREADS := 4
export TMPDIR       ?= /tmp

BUILD    := build/flow
RTL      := rtl/yice_pkg.sv $(filter-out rtl/yice_pkg.sv,$(sort $(wildcard rtl/*.sv)))
VIEWS    := views/yice_pll.lef views/yice_pll_ss.lib views/yice_pll_tt.lib views/yice_pll_ff.lib
CORNERS  := ss tt ff
PICTURE  := openroad -no_init -no_splash -exit
OPENROAD  = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
TIMER     = sta -no_init -no_splash -threads $(FLOW_THREADS) -exit
COUNT_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*)

CHAN := $(BUILD)/yice_chan
TOP  := $(BUILD)/yice_top

.PHONY: all synth floorplan pdn place cts route eco final gds abstract pictures pictures-routed early clean FORCE
.PHONY: chan-place chan-equiv check-floorplan check-floorplan-top
.PHONY: synth-chan floorplan-chan pdn-chan place-chan cts-chan route-chan eco-chan final-chan gds-chan abstract-chan
.PHONY: synth-top floorplan-top pdn-top place-top cts-top route-top eco-top final-top gds-top

all: gds

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
define stamp
@mkdir -p $(@D)
@md5sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

# ----------------------------------------------------------------------------
# PLL views
# ----------------------------------------------------------------------------
$(VIEWS) &: views/yice_pll_views.py
	python3 views/yice_pll_views.py

# The generator's own copies, which the committed views must equal
PLL_BUILT := $(patsubst views/%,build/views/%,$(VIEWS))

$(PLL_BUILT) &: views/yice_pll_views.py
	python3 views/yice_pll_views.py build/views

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
SETUP := flow/setup.tcl flow/checks.tcl

# Last stage of a level, whose outputs the views and the handoff take
FINAL := 7_final

# $(1) level, $(2) short name, $(3) further floorplan inputs
define level_stages

$(BUILD)/$(1)/synth.stamp: $(RTL) constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk views/yice_pll_ss.lib FORCE
	$$(stamp)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.stamp
	$$(call synthesize,$(1),$$@,constraints/$(1).func.sdc,$(RTL)) > $(BUILD)/$(1)/1_synth.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/1_synth.log; exit 1)
	python3 scripts/cell_count.py $$@ > $(BUILD)/$(1)/1_synth_count.rpt
	cat $(BUILD)/$(1)/1_synth_count.rpt

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/1_synth.v $(SETUP) flow/$(2)_floorplan.tcl flow/scan_swap.tcl \
    constraints/$(1).func.sdc $(VIEWS) $(3) FORCE
	$$(stamp)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) $$(call layout,flow/$(2)_floorplan.tcl,$(BUILD)/$(1)/2_floorplan.log) > /dev/null

$(BUILD)/$(1)/pdn.stamp: $(BUILD)/$(1)/2_floorplan.odb $(SETUP) flow/$(2)_pdn.tcl FORCE
	$$(stamp)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/pdn.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) $$(call layout,flow/$(2)_pdn.tcl,$(BUILD)/$(1)/3_pdn.log) > /dev/null

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/3_pdn.odb $(SETUP) flow/place.tcl flow/scan_stitch.tcl \
    constraints/$(1).func.sdc FORCE
	$$(stamp)
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/place.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) $$(call layout,flow/place.tcl,$(BUILD)/$(1)/4_place.log) > /dev/null \
	    || (grep -E 'fault|Error|ERROR' $(BUILD)/$(1)/4_place.log | tail -20; exit 1)
	cat $(BUILD)/$(1)/4_place_summary.rpt

$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/4_place.odb $(SETUP) flow/cts.tcl constraints/$(1).func.sdc FORCE
	$$(stamp)
$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/cts.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) $$(call layout,flow/cts.tcl,$(BUILD)/$(1)/5_cts.log) > /dev/null \
	    || (tail -20 $(BUILD)/$(1)/5_cts.log; exit 1)
	cat $(BUILD)/$(1)/5_cts_summary.rpt

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/5_cts.odb $(SETUP) flow/route.tcl constraints/$(1).func.sdc FORCE
	$$(stamp)
$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/route.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) $$(call layout,flow/route.tcl,$(BUILD)/$(1)/6_route.log) > /dev/null \
	    || (tail -20 $(BUILD)/$(1)/6_route.log; exit 1)
	cat $(BUILD)/$(1)/6_route_summary.rpt

# A level's own ECO edits, when it has any, are sourced ahead of the repairs.
$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/6_route.odb $(SETUP) flow/eco.tcl flow/eco_check.tcl flow/eco_report.tcl \
    $(wildcard flow/$(2)_eco_edits.tcl) constraints/$(1).func.sdc FORCE
	$$(stamp)
$(BUILD)/$(1)/6_eco.odb: $(BUILD)/$(1)/eco.stamp
	for corner in ss ff; do \
	    FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) FLOW_CORNER=$$$$corner FLOW_ECO_STATE=6_route \
	        $$(call layout,flow/eco_check.tcl,$(BUILD)/$(1)/6_eco_check_route_$$$$corner.log) > /dev/null || exit 1; \
	done
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) FLOW_ECO_EDITS="$(wildcard flow/$(2)_eco_edits.tcl)" \
	    $$(call layout,flow/eco.tcl,$(BUILD)/$(1)/6_eco.log) > /dev/null \
	    || (tail -20 $(BUILD)/$(1)/6_eco.log; exit 1)
	for corner in ss ff; do \
	    FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) FLOW_CORNER=$$$$corner FLOW_ECO_STATE=6_eco \
	        $$(call layout,flow/eco_check.tcl,$(BUILD)/$(1)/6_eco_check_eco_$$$$corner.log) > /dev/null || exit 1; \
	done
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) $$(call layout,flow/eco_report.tcl,$(BUILD)/$(1)/6_eco_report.log) > /dev/null
	cat $(BUILD)/$(1)/6_eco_summary.rpt

$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/6_eco.odb $(SETUP) flow/final.tcl flow/timing.tcl \
    constraints/$(1).func.sdc FORCE
	$$(stamp)
$(BUILD)/$(1)/7_final.odb: $(BUILD)/$(1)/final.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) $$(call layout,flow/final.tcl,$(BUILD)/$(1)/7_final.log) > /dev/null \
	    || (tail -20 $(BUILD)/$(1)/7_final.log; exit 1)
	for corner in ss ff; do \
	    FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) FLOW_CORNER=$$$$corner \
	        $$(call layout,flow/timing.tcl,$(BUILD)/$(1)/7_timing_$$$$corner.log) > /dev/null || exit 1; \
	    cat $(BUILD)/$(1)/7_timing_$$$${corner}_summary.rpt; \
	done

runs/$(1)_place.png: $(BUILD)/$(1)/4_place.odb flow/picture.tcl
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) FLOW_PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

runs/$(1)_routed.png: $(BUILD)/$(1)/7_final.odb flow/picture.tcl
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) FLOW_PICTURE=$$@ FLOW_PICTURE_STAGE=7_final QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) flow/picture.tcl > $(BUILD)/$(1)/picture_routed.log 2>&1

synth-$(2): $(BUILD)/$(1)/1_synth.v
floorplan-$(2): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(2): $(BUILD)/$(1)/3_pdn.odb
place-$(2): $(BUILD)/$(1)/4_place.odb
cts-$(2): $(BUILD)/$(1)/5_cts.odb
route-$(2): $(BUILD)/$(1)/6_route.odb
eco-$(2): $(BUILD)/$(1)/6_eco.odb
final-$(2): $(BUILD)/$(1)/7_final.odb
gds-$(2): $(BUILD)/$(1)/7_final.gds

endef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout streams the final DEF with the platform's layer map and merges the
# cells' GDS into it. The technology file names the LEFs relative to the
# DEF's folder.
STREAM       := $(FLOW_HOME)/util/def2stream.py
KLAYOUT_TECH := $(FLOW_HOME)/util/generate_klayout_tech.py
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LIBRARY_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef views/yice_pll.lef

# $(1) level, $(2) further LEFs, $(3) further GDS
define level_gds
$(BUILD)/$(1)/7_final.gds: $(BUILD)/$(1)/7_final.odb $(3)
	python3 $(KLAYOUT_TECH) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/$(1)/klayout.lyt \
	    --lef-files $(abspath $(TECH_LEF) $(LIBRARY_LEFS) $(2)) --reference-dir $(abspath $(BUILD)/$(1)) \
	    > $(BUILD)/$(1)/7_gds.log 2>&1
	GDS_ALLOW_EMPTY="fakeram_256x128|yice_pll" QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) -rd in_def=$(abspath $(BUILD)/$(1)/7_final.def) \
	    -rd in_files="$(abspath $(CELL_GDS) $(3))" -rd seal_file="" -rd out_file=$(abspath $$@) \
	    -rd tech_file=$(abspath $(BUILD)/$(1)/klayout.lyt) -rd layer_map="" \
	    -r $(STREAM) >> $(BUILD)/$(1)/7_gds.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/7_gds.log; exit 1)
endef

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# Written from the routed partition, one session a corner, so that each view
# keeps its own clock-to-output.
ABSTRACT := $(CHAN)/yice_chan.lef $(foreach corner,$(CORNERS),$(CHAN)/yice_chan_$(corner).lib)

$(CHAN)/abstract.stamp: $(CHAN)/$(FINAL).odb $(SETUP) flow/chan_abstract.tcl constraints/yice_chan.func.sdc FORCE
	$(stamp)
$(ABSTRACT) &: $(CHAN)/abstract.stamp
	for corner in $(CORNERS); do \
	    FLOW_LEVEL=yice_chan FLOW_DIR=$(CHAN) FLOW_CORNER=$$corner FLOW_FINAL=$(FINAL) \
	        $(call layout,flow/chan_abstract.tcl,$(CHAN)/8_abstract_$$corner.log) > /dev/null || exit 1; \
	done

$(eval $(call level_stages,yice_chan,chan,))
$(eval $(call level_stages,yice_top,top,$(CHAN)/yice_chan.lef $(CHAN)/yice_chan_ss.lib))
$(eval $(call level_gds,yice_chan,,))
$(eval $(call level_gds,yice_top,$(CHAN)/yice_chan.lef,$(CHAN)/7_final.gds))

abstract-chan: $(ABSTRACT)

# ----------------------------------------------------------------------------
# Handoff views
# ----------------------------------------------------------------------------
# Each level's views in build/handoff/LEVEL, taken from its final stage. The
# partition's LEF and timing views are those the top is built on. Each
# timing view is written in a session of its own.
HANDOFF := build/handoff
MODES   := func shift
LEVELS  := yice_chan yice_top

handoff_views = $(foreach view,.gds .lef .v .spef $(foreach corner,$(CORNERS),_$(corner).lib) \
    $(foreach mode,$(MODES),.$(mode).sdc),$(HANDOFF)/$(1)/$(1)$(view))
HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(call handoff_views,$(level)))

# $(1) level
define level_handoff
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/$(FINAL).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/$(FINAL).odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/$(FINAL).v $$@

$(HANDOFF)/$(1)/$(1).spef: $(BUILD)/$(1)/$(FINAL).odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/$(FINAL).spef $$@

$(HANDOFF)/$(1)/$(1).%.sdc: $(BUILD)/$(1)/$(FINAL).odb constraints/$(1).%.sdc $(SETUP) flow/handoff_sdc.tcl
	@mkdir -p $$(@D)
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) FLOW_FINAL=$(FINAL) FLOW_MODE=$$* HANDOFF_DIR=$$(@D) \
	    $$(call layout,flow/handoff_sdc.tcl,$$(@D)/sdc_$$*.log) > /dev/null
endef

$(foreach level,$(LEVELS),$(eval $(call level_handoff,$(level))))

$(addprefix $(HANDOFF)/yice_chan/,$(notdir $(ABSTRACT))): $(HANDOFF)/yice_chan/%: $(CHAN)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/yice_top/yice_top.lef: $(TOP)/$(FINAL).odb $(SETUP) flow/top_abstract.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(TOP) FLOW_FINAL=$(FINAL) HANDOFF_DIR=$(@D) \
	    $(call layout,flow/top_abstract.tcl,$(@D)/lef.log) > /dev/null

# The router's timing model can't take a clock whose source is an output
# port, so OpenROAD writes the top's.
$(HANDOFF)/yice_top/yice_top_%.lib: $(TOP)/$(FINAL).odb $(ABSTRACT) $(SETUP) flow/top_model.tcl \
    constraints/yice_top.func.sdc
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(TOP) FLOW_CORNER=$* FLOW_FINAL=$(FINAL) HANDOFF_DIR=$(@D) \
	    $(OPENROAD) flow/top_model.tcl > $(@D)/lib_$*.log 2>&1 || (tail -20 $(@D)/lib_$*.log; exit 1)

.PHONY: handoff check-handoff

handoff: $(HANDOFF_VIEWS) $(PLL_BUILT)
	$(MAKE) --no-print-directory check-handoff

# Reads back whatever stands in build/handoff, so that a missing view fails
# here instead of being built again.
check-handoff:
	HANDOFF_STEP=views $(OPENROAD) scripts/check_handoff.tcl
	HANDOFF_STEP=liberty $(TIMER) scripts/check_handoff.tcl
	for level in $(LEVELS); do \
	    HANDOFF_STEP=link HANDOFF_LEVEL=$$level $(OPENROAD) scripts/check_handoff.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
synth: synth-chan synth-top
floorplan: floorplan-chan floorplan-top
pdn: pdn-chan pdn-top
place: place-chan place-top
cts: cts-chan cts-top
route: route-chan route-top
eco: eco-chan eco-top
final: final-chan final-top
gds: gds-chan gds-top
abstract: abstract-chan
pictures: runs/yice_chan_place.png runs/yice_top_place.png
pictures-routed: runs/yice_chan_routed.png runs/yice_top_routed.png

# ----------------------------------------------------------------------------
# Integration steps
# ----------------------------------------------------------------------------
# The partition through placement, and the proof that its placed netlist,
# scan chains and all, equals the RTL with scan_en held low.
CHAN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/yice_chan.json'))['files']))")

chan-place: place-chan

$(CHAN)/equiv.stamp: $(CHAN)/4_place.odb tools/equiv.sh tools/equiv.yaml FORCE
	$(stamp)
$(CHAN)/equiv.log: $(CHAN)/equiv.stamp
	$(call equivalence,yice_chan,$(CHAN)/4_place.v,$(CHAN)/stages,$(CHAN)/equiv,$(CHAN_RTL)) > $@.new 2>&1 \
	    || (tail -5 $@.new; exit 1)
	mv -f $@.new $@
	tail -1 $@

chan-equiv: $(CHAN)/equiv.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: place-chan
	FLOW_LEVEL=yice_chan FLOW_DIR=$(CHAN) $(call layout,scripts/check_floorplan.tcl,$(CHAN)/check_floorplan.log)

check-floorplan-top: place-top
	FLOW_LEVEL=yice_top FLOW_DIR=$(TOP) $(call layout,scripts/check_floorplan.tcl,$(TOP)/check_floorplan.log)

early: place
	for level in yice_chan yice_top; do \
	    signoff run signoff/$$level.toml --early $(BUILD)/$$level/4_place.def \
	        --out build/signoff/$$level.early || exit 1; \
	done

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
CHECKS      := build/checks
STDCELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
STDCELL_V   := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
    SIMPLE_RVT_TT_201020,$(STDCELL_DIR)/asap7sc7p5t_$(group).v) $(STDCELL_DIR)/empty.v
CHECK_ENV    = CELL_MODELS=$(CHECKS)/cells.v SIMULATE="$(SIMULATE)" SIMULATE_GATES="$(SIMULATE_GATES)" \
    SIMULATE_RANDOM="$(SIMULATE_RANDOM)" SIMULATE_GATES_RANDOM="$(SIMULATE_GATES_RANDOM)"

.PHONY: checks check-scan check-reset check-gating check-slvt check-power check-flat check-geometry

# The kit models RVT alone: LVT and SLVT take copies under their own names,
# and each primitive stands once.
$(CHECKS)/cells.v: $(STDCELL_V)
	@mkdir -p $(@D)
	for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(STDCELL_V); done \
	    | awk '/^primitive/ {skip = ($$2 in seen); seen[$$2] = 1} !skip {print} /^endprimitive/ {skip = 0}' > $@

$(CHECKS)/yice_chan/netlist.v: $(CHAN)/4_place.odb scripts/export_netlist.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_chan FLOW_DIR=$(CHAN) CHECK_DIR=$(@D) \
	    $(call layout,scripts/export_netlist.tcl,$(@D)/export.log) > /dev/null

$(CHECKS)/yice_top/netlist.v: $(TOP)/4_place.odb $(CHECKS)/yice_chan/netlist.v scripts/export_netlist.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(TOP) CHECK_DIR=$(@D) \
	    $(call layout,scripts/export_netlist.tcl,$(@D)/export.log) > /dev/null

check-scan: $(CHECKS)/cells.v $(CHECKS)/yice_chan/netlist.v $(CHECKS)/yice_top/netlist.v
	$(CHECK_ENV) scripts/check_scan.sh yice_chan
	$(CHECK_ENV) scripts/check_scan.sh yice_top

check-reset: $(CHECKS)/cells.v $(CHECKS)/yice_chan/netlist.v $(CHECKS)/yice_top/netlist.v
	$(CHECK_ENV) RESET_NETLIST="$(CHECKS)/yice_chan/netlist.v $(CHECKS)/yice_top/netlist.v" scripts/check_reset.sh

check-gating: $(CHECKS)/cells.v
	$(CHECK_ENV) scripts/check_gating.sh

check-slvt: $(CHAN)/4_place.odb $(TOP)/4_place.odb
	@mkdir -p $(CHECKS)/yice_chan $(CHECKS)/yice_top
	FLOW_LEVEL=yice_chan FLOW_DIR=$(CHAN) $(call layout,scripts/check_slvt.tcl,$(CHECKS)/yice_chan/slvt.log)
	FLOW_LEVEL=yice_top FLOW_DIR=$(TOP) $(call layout,scripts/check_slvt.tcl,$(CHECKS)/yice_top/slvt.log)

# Power reads the final stage of each level, clock trees and parasitics
# included, and simulates its netlist.
FINAL_STAGE := 7_final
POWER_ENV    = POWER_CHAN_DB=$(CHAN)/$(FINAL_STAGE).odb POWER_CHAN_SPEF=$(CHAN)/$(FINAL_STAGE).spef \
               POWER_TOP_DB=$(TOP)/$(FINAL_STAGE).odb POWER_TOP_SPEF=$(TOP)/$(FINAL_STAGE).spef \
               POWER_NETLISTS=$(CHECKS)/final POWER_JOBS=$(FLOW_THREADS)

$(CHECKS)/final/yice_chan/netlist.v: $(CHAN)/$(FINAL_STAGE).odb scripts/export_netlist.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_chan FLOW_DIR=$(CHAN) CHECK_DIR=$(@D) FLOW_CHECK_DB=$< \
	    $(call layout,scripts/export_netlist.tcl,$(@D)/export.log) > /dev/null

$(CHECKS)/final/yice_top/netlist.v: $(TOP)/$(FINAL_STAGE).odb $(CHECKS)/final/yice_chan/netlist.v scripts/export_netlist.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(TOP) CHECK_DIR=$(@D) FLOW_CHECK_DB=$< \
	    $(call layout,scripts/export_netlist.tcl,$(@D)/export.log) > /dev/null

check-power: $(CHECKS)/cells.v $(CHECKS)/final/yice_chan/netlist.v $(CHECKS)/final/yice_top/netlist.v
	$(CHECK_ENV) $(POWER_ENV) LAYOUT="$(LAYOUT_RUN)" scripts/check_power.sh

# Flat timing reads the last finished sign-off runs of both levels, which
# make does not start here. FLAT_SOURCE=flow reads the flow's final views.
FLAT_SOURCE ?= signoff

check-flat: $(if $(filter flow,$(FLAT_SOURCE)),$(CHAN)/7_final.odb $(TOP)/7_final.odb)
	scripts/check_flat.sh $(FLAT_SOURCE)

# Utilization, partition channels and the aspect ratio are in the floorplan check.
check-geometry: check-floorplan check-floorplan-top

OWN_CHECKS := check-scan check-reset check-gating check-slvt check-power check-geometry

checks: $(OWN_CHECKS) check-flat

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------
.PHONY: ci signoff signoff-1v0 signoff-1v1 signoff-1v2 signoff-1v3 signoff-1v4 signoff-chan signoff-top

ci:
	scripts/ci.sh

# Every level from its sources to GDS, judged by the sign-off command, the
# partition first because the top's level check reads its report.
# SIGNOFF_ARGS=--release applies the release bars. The sign-off command's
# jobs change no layout, so they are not tied to the flow's thread count.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8

signoff-chan: gds-chan
	signoff run signoff/yice_chan.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/yice_chan

signoff-top: gds-top signoff-chan $(PLL_BUILT)
	signoff run signoff/yice_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/yice_top

# The own checks that need no sign-off report run beside the sign-off runs,
# and every one runs even when another fails. Flat timing reads both
# sign-off runs, so it comes last.
signoff-1v0:
	status=0; \
	$(MAKE) -k -j 3 signoff-top handoff $(OWN_CHECKS) || status=1; \
	$(MAKE) check-flat || status=1; \
	exit $$status

# Release 1.1 (eco/release.mk): the 1.0 layouts are built and compared with
# the signed-off ones first, and every 1.1 check runs even when another fails.
signoff-1v1:
	status=0; \
	$(MAKE) release-1v0 || status=1; \
	$(MAKE) -k -j 3 signoff-eco-top eco-handoff eco-pictures $(ECO_OWN_CHECKS) || status=1; \
	$(MAKE) eco-check-flat || status=1; \
	exit $$status

# Release 1.2 (r12/release.mk): releases 1.0 and 1.1 are built and compared
# with their checksums first, and every 1.2 check runs even when another
# fails.
signoff-1v2:
	status=0; \
	$(MAKE) release-1v0 || status=1; \
	$(MAKE) release-1v1 || status=1; \
	$(MAKE) -k -j 3 signoff-r12-top r12-handoff r12-pictures $(R12_OWN_CHECKS) || status=1; \
	$(MAKE) r12-check-flat || status=1; \
	exit $$status

# Release 1.3 (r13/release.mk): releases 1.0, 1.1 and 1.2 are built and
# compared with their checksums first, and every 1.3 check runs even when
# another fails.
signoff-1v3:
	status=0; \
	$(MAKE) release-1v0 || status=1; \
	$(MAKE) release-1v1 || status=1; \
	$(MAKE) release-1v2 || status=1; \
	$(MAKE) -k -j 3 signoff-r13-top r13-handoff r13-pictures $(R13_OWN_CHECKS) || status=1; \
	$(MAKE) r13-check-flat || status=1; \
	exit $$status

# Release 1.4 (r14/release.mk): releases 1.0 to 1.3 are built and compared
# with their checksums first. The partition of 1.3 is signed off again, the
# 1.4 top beside it, and every 1.4 check runs even when another fails.
signoff-1v4:
	status=0; \
	$(MAKE) release-1v0 || status=1; \
	$(MAKE) release-1v1 || status=1; \
	$(MAKE) release-1v2 || status=1; \
	$(MAKE) release-1v3 || status=1; \
	$(MAKE) -k -j 3 signoff-r14-top r14-handoff r14-pictures $(R14_OWN_CHECKS) || status=1; \
	$(MAKE) r14-check-flat || status=1; \
	exit $$status

# Release 1.5 (r15/release.mk): both levels laid out from the 1.5 RTL and
# signed off, the partition first, with every 1.5 check even when another
# fails. No earlier release is built.
signoff:
	status=0; \
	$(MAKE) -k -j 3 signoff-r15-top r15-handoff r15-pictures $(R15_OWN_CHECKS) || status=1; \
	$(MAKE) r15-check-flat || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Releases 1.1 to 1.5
# ----------------------------------------------------------------------------
include eco/release.mk
include r12/release.mk
include r13/trial.mk
include r13/release.mk
include r14/release.mk
include r15/release.mk
