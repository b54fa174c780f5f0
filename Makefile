# ============================================================================
# Makefile  --  synthesis, layout and checks of both levels
# ============================================================================
# A stage runs again only when the content of one of its inputs changes:
# each stage depends on a stamp of its inputs, and the stamp is rewritten
# only when their checksum differs.

include tools/tools.mk

export PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export FLOW_THREADS := 4
export TMPDIR       ?= /tmp

BUILD    := build/flow
RTL      := rtl/yice_pkg.sv $(filter-out rtl/yice_pkg.sv,$(sort $(wildcard rtl/*.sv)))
VIEWS    := views/yice_pll.lef views/yice_pll_ss.lib views/yice_pll_tt.lib views/yice_pll_ff.lib
CORNERS  := ss tt ff
PICTURE  := openroad -no_init -no_splash -exit
COUNT_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*)

CHAN := $(BUILD)/yice_chan
TOP  := $(BUILD)/yice_top

.PHONY: all synth floorplan pdn place abstract pictures counts early clean FORCE
.PHONY: synth-chan floorplan-chan pdn-chan place-chan abstract-chan
.PHONY: synth-top floorplan-top pdn-top place-top

all: place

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

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# $(1) level, $(2) short name, $(3) further floorplan inputs
define level_stages

$(BUILD)/$(1)/synth.stamp: $(RTL) constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk views/yice_pll_ss.lib FORCE
	$$(stamp)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.stamp
	$$(call synthesize,$(1),$$@,constraints/$(1).func.sdc,$(RTL)) > $(BUILD)/$(1)/1_synth.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/1_synth.log; exit 1)
	python3 scripts/cell_count.py $$@ > $(BUILD)/$(1)/1_synth_count.rpt
	cat $(BUILD)/$(1)/1_synth_count.rpt

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/1_synth.v flow/setup.tcl flow/$(2)_floorplan.tcl flow/scan_swap.tcl \
    constraints/$(1).func.sdc $(VIEWS) $(3) FORCE
	$$(stamp)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) $$(call layout,flow/$(2)_floorplan.tcl,$(BUILD)/$(1)/2_floorplan.log) > /dev/null

$(BUILD)/$(1)/pdn.stamp: $(BUILD)/$(1)/2_floorplan.odb flow/setup.tcl flow/$(2)_pdn.tcl FORCE
	$$(stamp)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/pdn.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) $$(call layout,flow/$(2)_pdn.tcl,$(BUILD)/$(1)/3_pdn.log) > /dev/null

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/3_pdn.odb flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl \
    constraints/$(1).func.sdc FORCE
	$$(stamp)
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/place.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) $$(call layout,flow/place.tcl,$(BUILD)/$(1)/4_place.log) > /dev/null
	cat $(BUILD)/$(1)/4_place_summary.rpt

runs/$(1)_place.png: $(BUILD)/$(1)/4_place.odb flow/picture.tcl
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) FLOW_PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

synth-$(2): $(BUILD)/$(1)/1_synth.v
floorplan-$(2): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(2): $(BUILD)/$(1)/3_pdn.odb
place-$(2): $(BUILD)/$(1)/4_place.odb

endef

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# One session a corner, so that each view keeps its own clock-to-output.
ABSTRACT := $(CHAN)/yice_chan.lef $(foreach corner,$(CORNERS),$(CHAN)/yice_chan_$(corner).lib)

$(CHAN)/abstract.stamp: $(CHAN)/4_place.odb flow/setup.tcl flow/chan_abstract.tcl constraints/yice_chan.func.sdc FORCE
	$(stamp)
$(ABSTRACT) &: $(CHAN)/abstract.stamp
	for corner in $(CORNERS); do \
	    FLOW_LEVEL=yice_chan FLOW_DIR=$(CHAN) FLOW_CORNER=$$corner \
	        $(call layout,flow/chan_abstract.tcl,$(CHAN)/5_abstract_$$corner.log) > /dev/null || exit 1; \
	done

$(eval $(call level_stages,yice_chan,chan,))
$(eval $(call level_stages,yice_top,top,$(CHAN)/yice_chan.lef $(CHAN)/yice_chan_ss.lib))

abstract-chan: $(ABSTRACT)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
synth: synth-chan synth-top
floorplan: floorplan-chan floorplan-top
pdn: pdn-chan pdn-top
place: place-chan place-top
abstract: abstract-chan
pictures: runs/yice_chan_place.png runs/yice_top_place.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: place
	FLOW_LEVEL=yice_chan FLOW_DIR=$(CHAN) $(call layout,scripts/check_floorplan.tcl,$(CHAN)/check_floorplan.log)
	FLOW_LEVEL=yice_top FLOW_DIR=$(TOP) $(call layout,scripts/check_floorplan.tcl,$(TOP)/check_floorplan.log)

early: place
	for level in yice_chan yice_top; do \
	    if [ -f signoff/$$level.toml ]; then \
	        signoff run signoff/$$level.toml --early $(BUILD)/$$level/4_place.def || exit 1; \
	    else \
	        echo "no signoff/$$level.toml"; exit 1; \
	    fi; \
	done

clean:
	rm -rf $(BUILD)
