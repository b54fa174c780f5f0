# ============================================================================
# release.mk  --  release 1.2, a new layout of the partition
# ============================================================================
# Release 1.2 takes the patched sources of 1.1, builds the partition again
# in build/r12 by the stages of r12/, and keeps the 1.1 top layout. No 1.0 or
# 1.1 target reads a file of r12/.

R12       := build/r12
R12_SRC   := $(R12)/src
R12_FLOW  := $(R12)/flow
R12_CHAN  := $(R12_FLOW)/yice_chan
R12_TOP   := $(R12_FLOW)/yice_top
R12_CHECK := $(R12)/checks
R12_SDC   := $(R12_SRC)/constraints
R12_RTL   := $(patsubst %,$(R12_SRC)/%,$(RTL))
R12_PATCHES := eco/rtl_1v2.patch
R12_ENV    = FLOW_SDC_DIR=$(R12_SDC) FLOW_HOOKS=$(LAYOUT_HOOKS)

.PHONY: r12-src r12-synth r12-place-chan r12-cts-chan r12-route-chan r12-chan r12-top r12-gds r12-abstract

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
$(R12_SRC)/src.stamp: $(ECO_SRC)/patched $(R12_PATCHES) FORCE
	@mkdir -p $(@D)
	@(cd $(ECO_SRC) && find rtl tb tests constraints -type f | sort | xargs md5sum; cd $(CURDIR) && md5sum $(R12_PATCHES) /dev/null) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
$(R12_SRC)/patched: $(R12_SRC)/src.stamp
	rm -rf $(R12_SRC)/rtl $(R12_SRC)/tb $(R12_SRC)/tests $(R12_SDC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/constraints $(R12_SRC)/
	for patch in $(R12_PATCHES); do patch -s -p1 -d $(R12_SRC) < $$patch || exit 1; done
	touch $@

$(R12_RTL) $(foreach mode,func shift,$(R12_SDC)/yice_chan.$(mode).sdc $(R12_SDC)/yice_top.$(mode).sdc): $(R12_SRC)/patched

r12-src: $(R12_SRC)/patched

# ----------------------------------------------------------------------------
# Partition stages
# ----------------------------------------------------------------------------
R12_SETUP := $(SETUP) r12/settings.tcl $(LAYOUT_HOOKS)
R12_PIN_LEF := $(ECO_CHAN)/yice_chan.lef

$(R12_CHAN)/synth.stamp: $(R12_RTL) $(R12_SDC)/yice_chan.func.sdc tools/synth.tcl tools/tools.mk \
    views/yice_pll_ss.lib FORCE
	$(stamp)
$(R12_CHAN)/1_synth.v: $(R12_CHAN)/synth.stamp
	$(call synthesize,yice_chan,$@,$(R12_SDC)/yice_chan.func.sdc,$(R12_RTL)) > $(R12_CHAN)/1_synth.log 2>&1 \
	    || (tail -20 $(R12_CHAN)/1_synth.log; exit 1)
	python3 scripts/cell_count.py $@ > $(R12_CHAN)/1_synth_count.rpt
	cat $(R12_CHAN)/1_synth_count.rpt

$(R12_CHAN)/floorplan.stamp: $(R12_CHAN)/1_synth.v $(R12_SETUP) r12/chan_floorplan.tcl flow/scan_swap.tcl \
    $(R12_SDC)/yice_chan.func.sdc $(VIEWS) $(R12_PIN_LEF) FORCE
	$(stamp)
$(R12_CHAN)/2_floorplan.odb: $(R12_CHAN)/floorplan.stamp
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) $(R12_ENV) R12_PIN_LEF=$(R12_PIN_LEF) \
	    $(call layout,r12/chan_floorplan.tcl,$(R12_CHAN)/2_floorplan.log) > /dev/null \
	    || (tail -20 $(R12_CHAN)/2_floorplan.log; exit 1)

$(R12_CHAN)/pdn.stamp: $(R12_CHAN)/2_floorplan.odb $(SETUP) flow/chan_pdn.tcl FORCE
	$(stamp)
$(R12_CHAN)/3_pdn.odb: $(R12_CHAN)/pdn.stamp
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) $(R12_ENV) $(call layout,flow/chan_pdn.tcl,$(R12_CHAN)/3_pdn.log) > /dev/null

$(R12_CHAN)/place.stamp: $(R12_CHAN)/3_pdn.odb $(R12_SETUP) r12/place.tcl $(R12_SDC)/yice_chan.func.sdc FORCE
	$(stamp)
$(R12_CHAN)/4_place.odb: $(R12_CHAN)/place.stamp
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) $(R12_ENV) $(call layout,r12/place.tcl,$(R12_CHAN)/4_place.log) > /dev/null \
	    || (grep -E 'fault|Error|ERROR' $(R12_CHAN)/4_place.log | tail -20; exit 1)
	cat $(R12_CHAN)/4_place_summary.rpt

$(R12_CHAN)/cts.stamp: $(R12_CHAN)/4_place.odb $(R12_SETUP) r12/cts.tcl r12/scan_leaf.tcl r12/hold.tcl \
    $(R12_SDC)/yice_chan.func.sdc FORCE
	$(stamp)
$(R12_CHAN)/5_cts.odb: $(R12_CHAN)/cts.stamp
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) $(R12_ENV) $(call layout,r12/cts.tcl,$(R12_CHAN)/5_cts.log) > /dev/null \
	    || (tail -20 $(R12_CHAN)/5_cts.log; exit 1)
	cat $(R12_CHAN)/5_cts_summary.rpt

$(R12_CHAN)/route.stamp: $(R12_CHAN)/5_cts.odb $(R12_SETUP) r12/route.tcl r12/hold.tcl $(R12_SDC)/yice_chan.func.sdc FORCE
	$(stamp)
$(R12_CHAN)/6_route.odb: $(R12_CHAN)/route.stamp
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) $(R12_ENV) $(call layout,r12/route.tcl,$(R12_CHAN)/6_route.log) > /dev/null \
	    || (tail -20 $(R12_CHAN)/6_route.log; exit 1)
	cat $(R12_CHAN)/6_global_summary.rpt $(R12_CHAN)/6_route_summary.rpt

r12-synth: $(R12_CHAN)/1_synth.v
r12-place-chan: $(R12_CHAN)/4_place.odb
r12-cts-chan: $(R12_CHAN)/5_cts.odb
r12-route-chan: $(R12_CHAN)/6_route.odb

# Repairs after routing on extracted wires, as in the main flow, with the
# class margins and the SRAM hold step of r12/eco_edits.tcl
$(R12_CHAN)/eco.stamp: $(R12_CHAN)/6_route.odb $(R12_SETUP) r12/hold.tcl r12/eco_edits.tcl flow/eco.tcl \
    flow/eco_check.tcl flow/eco_report.tcl $(R12_SDC)/yice_chan.func.sdc FORCE
	$(stamp)
$(R12_CHAN)/6_eco.odb: $(R12_CHAN)/eco.stamp
	for corner in ss ff; do \
	    FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) $(R12_ENV) FLOW_CORNER=$$corner FLOW_ECO_STATE=6_route \
	        $(call layout,flow/eco_check.tcl,$(R12_CHAN)/6_eco_check_route_$$corner.log) > /dev/null || exit 1; \
	done
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) $(R12_ENV) FLOW_ECO_EDITS=r12/eco_edits.tcl \
	    $(call layout,flow/eco.tcl,$(R12_CHAN)/6_eco.log) > /dev/null \
	    || (tail -20 $(R12_CHAN)/6_eco.log; exit 1)
	for corner in ss ff; do \
	    FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) $(R12_ENV) FLOW_CORNER=$$corner FLOW_ECO_STATE=6_eco \
	        $(call layout,flow/eco_check.tcl,$(R12_CHAN)/6_eco_check_eco_$$corner.log) > /dev/null || exit 1; \
	done
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) $(R12_ENV) \
	    $(call layout,flow/eco_report.tcl,$(R12_CHAN)/6_eco_report.log) > /dev/null
	cat $(R12_CHAN)/6_eco_summary.rpt

$(R12_CHAN)/final.stamp: $(R12_CHAN)/6_eco.odb $(SETUP) flow/final.tcl flow/timing.tcl $(R12_SDC)/yice_chan.func.sdc FORCE
	$(stamp)
$(R12_CHAN)/7_final.odb: $(R12_CHAN)/final.stamp
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) $(R12_ENV) $(call layout,flow/final.tcl,$(R12_CHAN)/7_final.log) > /dev/null \
	    || (tail -20 $(R12_CHAN)/7_final.log; exit 1)
	for corner in ss ff; do \
	    FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) $(R12_ENV) FLOW_CORNER=$$corner \
	        $(call layout,flow/timing.tcl,$(R12_CHAN)/7_timing_$$corner.log) > /dev/null || exit 1; \
	    cat $(R12_CHAN)/7_timing_$${corner}_summary.rpt; \
	done

$(R12_CHAN)/7_final.gds: $(R12_CHAN)/7_final.odb
	python3 $(KLAYOUT_TECH) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(R12_CHAN)/klayout.lyt \
	    --lef-files $(abspath $(TECH_LEF) $(LIBRARY_LEFS)) --reference-dir $(abspath $(R12_CHAN)) \
	    > $(R12_CHAN)/7_gds.log 2>&1
	GDS_ALLOW_EMPTY="fakeram_256x128|yice_pll" QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=yice_chan \
	    -rd in_def=$(abspath $(R12_CHAN)/7_final.def) -rd in_files="$(abspath $(CELL_GDS))" \
	    -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(R12_CHAN)/klayout.lyt) \
	    -rd layer_map="" -r $(STREAM) >> $(R12_CHAN)/7_gds.log 2>&1 \
	    || (tail -20 $(R12_CHAN)/7_gds.log; exit 1)

# The partition's views, one session a corner
R12_ABSTRACT := $(R12_CHAN)/yice_chan.lef $(foreach corner,$(CORNERS),$(R12_CHAN)/yice_chan_$(corner).lib)

$(R12_CHAN)/abstract.stamp: $(R12_CHAN)/7_final.odb $(SETUP) flow/chan_abstract.tcl $(R12_SDC)/yice_chan.func.sdc FORCE
	$(stamp)
$(R12_ABSTRACT) &: $(R12_CHAN)/abstract.stamp
	for corner in $(CORNERS); do \
	    FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) $(R12_ENV) FLOW_CORNER=$$corner FLOW_FINAL=7_final \
	        $(call layout,flow/chan_abstract.tcl,$(R12_CHAN)/8_abstract_$$corner.log) > /dev/null || exit 1; \
	done

r12-chan: $(R12_CHAN)/7_final.gds
r12-abstract: $(R12_ABSTRACT)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The top's 1.1 final layout, read with the 1.2 partition views. The main
# flow's repair stage takes it as its routed state: it changes nothing
# unless the new views leave a failure, and then repairs that as an ECO.
$(R12_TOP)/synth.stamp: $(R12_RTL) $(R12_SDC)/yice_top.func.sdc tools/synth.tcl tools/tools.mk \
    views/yice_pll_ss.lib FORCE
	$(stamp)
$(R12_TOP)/1_synth.v: $(R12_TOP)/synth.stamp
	$(call synthesize,yice_top,$@,$(R12_SDC)/yice_top.func.sdc,$(R12_RTL)) > $(R12_TOP)/1_synth.log 2>&1 \
	    || (tail -20 $(R12_TOP)/1_synth.log; exit 1)
	python3 scripts/cell_count.py $@ > $(R12_TOP)/1_synth_count.rpt
	cat $(R12_TOP)/1_synth_count.rpt

$(R12_TOP)/start.stamp: $(ECO_TOP)/7_final.def $(R12_ABSTRACT) $(SETUP) eco/start.tcl $(R12_SDC)/yice_top.func.sdc FORCE
	$(stamp)
$(R12_TOP)/6_route.odb: $(R12_TOP)/start.stamp
	FLOW_LEVEL=yice_top FLOW_DIR=$(R12_TOP) $(R12_ENV) ECO_START_DEF=$(ECO_TOP)/7_final.def \
	    $(call layout,eco/start.tcl,$(R12_TOP)/6_start.log) > /dev/null \
	    || (tail -20 $(R12_TOP)/6_start.log; exit 1)
	mv -f $(R12_TOP)/6_start.odb $@

$(R12_TOP)/eco.stamp: $(R12_TOP)/6_route.odb $(SETUP) flow/eco.tcl flow/eco_check.tcl flow/eco_report.tcl \
    $(R12_SDC)/yice_top.func.sdc FORCE
	$(stamp)
$(R12_TOP)/6_eco.odb: $(R12_TOP)/eco.stamp
	for corner in ss ff; do \
	    FLOW_LEVEL=yice_top FLOW_DIR=$(R12_TOP) $(R12_ENV) FLOW_CORNER=$$corner FLOW_ECO_STATE=6_route \
	        $(call layout,flow/eco_check.tcl,$(R12_TOP)/6_eco_check_route_$$corner.log) > /dev/null || exit 1; \
	done
	FLOW_LEVEL=yice_top FLOW_DIR=$(R12_TOP) $(R12_ENV) $(call layout,flow/eco.tcl,$(R12_TOP)/6_eco.log) > /dev/null \
	    || (tail -20 $(R12_TOP)/6_eco.log; exit 1)
	for corner in ss ff; do \
	    FLOW_LEVEL=yice_top FLOW_DIR=$(R12_TOP) $(R12_ENV) FLOW_CORNER=$$corner FLOW_ECO_STATE=6_eco \
	        $(call layout,flow/eco_check.tcl,$(R12_TOP)/6_eco_check_eco_$$corner.log) > /dev/null || exit 1; \
	done
	FLOW_LEVEL=yice_top FLOW_DIR=$(R12_TOP) $(R12_ENV) \
	    $(call layout,flow/eco_report.tcl,$(R12_TOP)/6_eco_report.log) > /dev/null
	cat $(R12_TOP)/6_eco_summary.rpt

$(R12_TOP)/final.stamp: $(R12_TOP)/6_eco.odb $(SETUP) flow/final.tcl flow/timing.tcl $(R12_SDC)/yice_top.func.sdc FORCE
	$(stamp)
$(R12_TOP)/7_final.odb: $(R12_TOP)/final.stamp
	FLOW_LEVEL=yice_top FLOW_DIR=$(R12_TOP) $(R12_ENV) $(call layout,flow/final.tcl,$(R12_TOP)/7_final.log) > /dev/null \
	    || (tail -20 $(R12_TOP)/7_final.log; exit 1)
	for corner in ss ff; do \
	    FLOW_LEVEL=yice_top FLOW_DIR=$(R12_TOP) $(R12_ENV) FLOW_CORNER=$$corner \
	        $(call layout,flow/timing.tcl,$(R12_TOP)/7_timing_$$corner.log) > /dev/null || exit 1; \
	    cat $(R12_TOP)/7_timing_$${corner}_summary.rpt; \
	done

$(R12_TOP)/7_final.gds: $(R12_TOP)/7_final.odb $(R12_CHAN)/7_final.gds
	python3 $(KLAYOUT_TECH) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(R12_TOP)/klayout.lyt \
	    --lef-files $(abspath $(TECH_LEF) $(LIBRARY_LEFS) $(R12_CHAN)/yice_chan.lef) --reference-dir $(abspath $(R12_TOP)) \
	    > $(R12_TOP)/7_gds.log 2>&1
	GDS_ALLOW_EMPTY="fakeram_256x128|yice_pll" QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=yice_top \
	    -rd in_def=$(abspath $(R12_TOP)/7_final.def) -rd in_files="$(abspath $(CELL_GDS) $(R12_CHAN)/7_final.gds)" \
	    -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(R12_TOP)/klayout.lyt) \
	    -rd layer_map="" -r $(STREAM) >> $(R12_TOP)/7_gds.log 2>&1 \
	    || (tail -20 $(R12_TOP)/7_gds.log; exit 1)

r12-top: $(R12_TOP)/7_final.gds $(R12_TOP)/1_synth.v
r12-gds: r12-chan r12-top

# ----------------------------------------------------------------------------
# Own checks of 1.2
# ----------------------------------------------------------------------------
.PHONY: r12-check-abstract r12-check-geometry signoff-r12-chan signoff-r12-top

# The 1.2 abstract holds the 1.1 abstract's pins and obstructions
r12-check-abstract: $(R12_CHAN)/yice_chan.lef $(ECO_CHAN)/yice_chan.lef
	python3 scripts/check_abstract.py $(ECO_CHAN)/yice_chan.lef $(R12_CHAN)/yice_chan.lef

# Utilization and geometry, judged on the final routed layouts
r12-check-geometry: $(R12_CHAN)/7_final.odb $(R12_TOP)/7_final.odb
	@mkdir -p $(R12_CHECK)
	status=0; \
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) FLOW_SDC_DIR=$(R12_SDC) FLOW_CHECK_DB=$(R12_CHAN)/7_final.odb \
	    $(call layout,scripts/check_floorplan.tcl,$(R12_CHECK)/check_floorplan_chan.log) || status=1; \
	FLOW_LEVEL=yice_top FLOW_DIR=$(R12_TOP) FLOW_SDC_DIR=$(R12_SDC) FLOW_CHECK_DB=$(R12_TOP)/7_final.odb \
	    $(call layout,scripts/check_floorplan.tcl,$(R12_CHECK)/check_floorplan_top.log) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off of 1.2
# ----------------------------------------------------------------------------
signoff-r12-chan: r12-chan r12-abstract $(R12_CHAN)/1_synth.v $(R12_SRC)/patched
	signoff run signoff/yice_chan_1v2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/yice_chan-1v2

signoff-r12-top: r12-top $(R12_TOP)/1_synth.v signoff-r12-chan $(PLL_BUILT)
	signoff run signoff/yice_top_1v2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/yice_top-1v2

# ----------------------------------------------------------------------------
# Pictures of 1.2
# ----------------------------------------------------------------------------
.PHONY: r12-pictures

runs/yice_chan_1v2_routed.png: $(R12_CHAN)/7_final.odb flow/picture.tcl
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) FLOW_SDC_DIR=$(R12_SDC) FLOW_PICTURE=$@ FLOW_PICTURE_STAGE=7_final QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) flow/picture.tcl > $(R12_CHAN)/picture_routed.log 2>&1

runs/yice_top_1v2_routed.png: $(R12_TOP)/7_final.odb flow/picture.tcl
	FLOW_LEVEL=yice_top FLOW_DIR=$(R12_TOP) FLOW_SDC_DIR=$(R12_SDC) FLOW_PICTURE=$@ FLOW_PICTURE_STAGE=7_final QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) flow/picture.tcl > $(R12_TOP)/picture_routed.log 2>&1

r12-pictures: runs/yice_chan_1v2_routed.png runs/yice_top_1v2_routed.png
