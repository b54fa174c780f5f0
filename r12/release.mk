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

$(R12_TOP)/final.stamp: $(R12_TOP)/6_eco.odb $(R12_ABSTRACT) $(SETUP) flow/final.tcl flow/timing.tcl $(R12_SDC)/yice_top.func.sdc FORCE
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
# Release 1.2 rebuilt
# ----------------------------------------------------------------------------
# The final DEF, netlist and SPEF of both levels and the partition's views
# must equal those of the release run of 1.2 (run 57, commit 353f09e), whose
# checksums r12/release_1v2.md5 holds; the GDS is compared by size.
.PHONY: release-1v2
release-1v2: r12-gds r12-abstract
	md5sum -c r12/release_1v2.md5
	while read -r size file; do \
	    test "$$(stat -c %s $$file)" = "$$size" || { echo "FAIL: $$file is not $$size bytes"; exit 1; }; \
	    echo "$$file: $$size bytes"; \
	done < r12/release_1v2.sizes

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

# The checks of 1.1, pointed at the final layouts and sources of 1.2
R12_LEVEL_RTL = $(filter-out $(R12_SRC)/rtl/yice_pll.sv,$(R12_RTL))

$(R12_CHECK)/yice_chan/netlist.v: $(R12_CHAN)/7_final.odb scripts/export_netlist.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) FLOW_SDC_DIR=$(R12_SDC) CHECK_DIR=$(@D) FLOW_CHECK_DB=$< \
	    $(call layout,scripts/export_netlist.tcl,$(@D)/export.log) > /dev/null

$(R12_CHECK)/yice_top/netlist.v: $(R12_TOP)/7_final.odb $(R12_CHECK)/yice_chan/netlist.v scripts/export_netlist.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(R12_TOP) FLOW_SDC_DIR=$(R12_SDC) CHECK_DIR=$(@D) FLOW_CHECK_DB=$< \
	    $(call layout,scripts/export_netlist.tcl,$(@D)/export.log) > /dev/null

R12_NETLISTS := $(R12_CHECK)/yice_chan/netlist.v $(R12_CHECK)/yice_top/netlist.v

.PHONY: r12-check-scan r12-check-reset r12-check-gating r12-check-pairing r12-check-slvt r12-check-power
.PHONY: r12-check-survivors r12-check-kinds r12-check-flat

r12-check-scan: $(CHECKS)/cells.v $(R12_NETLISTS)
	$(CHECK_ENV) CHECK_DIR=$(R12_CHECK)/yice_chan scripts/check_scan.sh yice_chan
	$(CHECK_ENV) CHECK_DIR=$(R12_CHECK)/yice_top scripts/check_scan.sh yice_top

# The four-state run holds every bank's clock gate shut (review row A4).
r12-check-reset: $(CHECKS)/cells.v $(R12_NETLISTS) $(R12_SRC)/patched tests/reset_banks_probe.sv
	$(CHECK_ENV) CHECK_DIR=$(R12_CHECK)/reset RESET_SOURCES="$$(printf '%s\n' $(R12_LEVEL_RTL))" \
	    RESET_NETLIST="$(R12_NETLISTS)" RESET_PROBE=tests/reset_banks_probe.sv \
	    scripts/check_reset.sh

r12-check-gating: $(CHECKS)/cells.v $(R12_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(R12_CHECK)/gating GATING_DESIGN=r12/yice_top.json scripts/check_gating.sh

r12-check-pairing: $(CHECKS)/cells.v $(R12_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(R12_CHECK)/pairing PAIRING_DESIGN=r12/yice_top.json \
	    PAIRING_PROBE=$(R12_SRC)/tests/chan_probe.sv scripts/check_pairing.sh

r12-check-survivors: $(CHECKS)/cells.v $(R12_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(R12_CHECK)/survivors SURVIVOR_SOURCES=$(R12_SRC) SURVIVOR_DESIGN=r12/yice_top.json \
	    scripts/check_survivors.sh

r12-check-slvt: $(R12_CHAN)/7_final.odb $(R12_TOP)/7_final.odb
	@mkdir -p $(R12_CHECK)/yice_chan $(R12_CHECK)/yice_top
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R12_CHAN) FLOW_SDC_DIR=$(R12_SDC) FLOW_CHECK_DB=$(R12_CHAN)/7_final.odb \
	    $(call layout,scripts/check_slvt.tcl,$(R12_CHECK)/yice_chan/slvt.log)
	FLOW_LEVEL=yice_top FLOW_DIR=$(R12_TOP) FLOW_SDC_DIR=$(R12_SDC) FLOW_CHECK_DB=$(R12_TOP)/7_final.odb \
	    $(call layout,scripts/check_slvt.tcl,$(R12_CHECK)/yice_top/slvt.log)

r12-check-power: $(CHECKS)/cells.v $(R12_NETLISTS)
	$(CHECK_ENV) CHECK_DIR=$(R12_CHECK)/power POWER_CHAN_DB=$(R12_CHAN)/7_final.odb \
	    POWER_CHAN_SPEF=$(R12_CHAN)/7_final.spef POWER_TOP_DB=$(R12_TOP)/7_final.odb \
	    POWER_TOP_SPEF=$(R12_TOP)/7_final.spef POWER_NETLISTS=$(R12_CHECK) POWER_JOBS=$(FLOW_THREADS) \
	    LAYOUT="$(LAYOUT_RUN)" scripts/check_power.sh

# Cells of the final partitions of 1.0, 1.1 and 1.2 by kind, hold buffers by
# the class of what they feed, and their leakage at TT (record R17)
r12-check-kinds: $(CHAN)/7_final.odb $(ECO_CHAN)/7_final.odb $(R12_CHAN)/7_final.odb $(ECO_SRC)/patched $(R12_SRC)/patched
	@mkdir -p $(R12_CHECK)/kinds
	for release in 1v0:$(CHAN):constraints 1v1:$(ECO_CHAN):$(ECO_SDC) 1v2:$(R12_CHAN):$(R12_SDC); do \
	    name=$${release%%:*}; folder=$${release#*:}; folder=$${folder%%:*}; \
	    FLOW_LEVEL=yice_chan FLOW_DIR=$$folder CELL_KINDS_REPORT=$(R12_CHECK)/kinds/yice_chan_$$name.rpt \
	        $(call layout,scripts/cell_kinds.tcl,$(R12_CHECK)/kinds/yice_chan_$$name.log) > /dev/null || exit 1; \
	    FLOW_LEVEL=yice_chan FLOW_DIR=$$folder FLOW_SDC_DIR=$${release##*:} FLOW_CORNER=tt FLOW_CHECK_DB=$$folder/7_final.odb \
	        $(call layout,scripts/leakage.tcl,$(R12_CHECK)/kinds/leakage_$$name.log) | grep -E '^(leakage|ERROR)' \
	        | tee -a $(R12_CHECK)/kinds/yice_chan_$$name.rpt | grep -q '^leakage' || exit 1; \
	done

# Flat timing reads the 1.2 sign-off runs of both levels.
r12-check-flat:
	CHECK_DIR=$(R12_CHECK)/flat TOP_DIR=build/signoff/yice_top-1v2 CHAN_DIR=build/signoff/yice_chan-1v2 \
	    scripts/check_flat.sh signoff

# The top keeps its 1.1 layout: its final DEF equals 1.1's, and its netlist
# holds the same instances and connections (the writer orders the partition
# pins of the 1.2 views differently). This is the record that the top was not
# laid out again. Its sign-off configuration lists no [frozen], which judges a
# change against its start, since the kept top has no change to judge
# (specification, section "Release 1.2").
.PHONY: r12-check-top-kept
r12-check-top-kept: $(R12_TOP)/7_final.odb $(ECO_TOP)/7_final.odb scripts/same_netlist.py
	status=0; \
	if cmp -s $(R12_TOP)/7_final.def $(ECO_TOP)/7_final.def; then \
	    echo "pass: the 1.2 top's final DEF equals 1.1's"; \
	else \
	    echo "FAIL: the 1.2 top's final DEF differs from 1.1's"; status=1; \
	fi; \
	python3 scripts/same_netlist.py $(R12_TOP)/7_final.v $(ECO_TOP)/7_final.v || status=1; \
	exit $$status

R12_OWN_CHECKS := r12-check-top-kept r12-check-kinds r12-check-scan r12-check-reset r12-check-gating r12-check-pairing r12-check-survivors \
    r12-check-slvt r12-check-power r12-check-geometry r12-check-abstract

# ----------------------------------------------------------------------------
# Handoff views of 1.2
# ----------------------------------------------------------------------------
R12_HANDOFF := $(R12)/handoff
R12_HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(foreach view,.gds .lef .v .spef \
    $(foreach corner,$(CORNERS),_$(corner).lib) $(foreach mode,$(MODES),.$(mode).sdc),$(R12_HANDOFF)/$(level)/$(level)$(view)))

# $(1) level
define r12_handoff
$(R12_HANDOFF)/$(1)/$(1).gds: $(R12_FLOW)/$(1)/7_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(R12_HANDOFF)/$(1)/$(1).v: $(R12_FLOW)/$(1)/7_final.odb
	@mkdir -p $$(@D)
	cp $(R12_FLOW)/$(1)/7_final.v $$@

$(R12_HANDOFF)/$(1)/$(1).spef: $(R12_FLOW)/$(1)/7_final.odb
	@mkdir -p $$(@D)
	cp $(R12_FLOW)/$(1)/7_final.spef $$@

$(R12_HANDOFF)/$(1)/$(1).%.sdc: $(R12_FLOW)/$(1)/7_final.odb $(R12_SDC)/$(1).%.sdc $(SETUP) flow/handoff_sdc.tcl
	@mkdir -p $$(@D)
	FLOW_LEVEL=$(1) FLOW_DIR=$(R12_FLOW)/$(1) FLOW_SDC_DIR=$(R12_SDC) FLOW_FINAL=7_final FLOW_MODE=$$* HANDOFF_DIR=$$(@D) \
	    $$(call layout,flow/handoff_sdc.tcl,$$(@D)/sdc_$$*.log) > /dev/null
endef

$(foreach level,$(LEVELS),$(eval $(call r12_handoff,$(level))))

$(addprefix $(R12_HANDOFF)/yice_chan/,$(notdir $(R12_ABSTRACT))): $(R12_HANDOFF)/yice_chan/%: $(R12_CHAN)/%
	@mkdir -p $(@D)
	cp $< $@

$(R12_HANDOFF)/yice_top/yice_top.lef: $(R12_TOP)/7_final.odb $(SETUP) flow/top_abstract.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(R12_TOP) FLOW_SDC_DIR=$(R12_SDC) FLOW_FINAL=7_final HANDOFF_DIR=$(@D) \
	    $(call layout,flow/top_abstract.tcl,$(@D)/lef.log) > /dev/null

$(R12_HANDOFF)/yice_top/yice_top_%.lib: $(R12_TOP)/7_final.odb $(R12_ABSTRACT) $(SETUP) flow/top_model.tcl \
    $(R12_SDC)/yice_top.func.sdc
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(R12_TOP) FLOW_SDC_DIR=$(R12_SDC) FLOW_CORNER=$* FLOW_FINAL=7_final HANDOFF_DIR=$(@D) \
	    $(OPENROAD) flow/top_model.tcl > $(@D)/lib_$*.log 2>&1 || (tail -20 $(@D)/lib_$*.log; exit 1)

.PHONY: r12-handoff
r12-handoff: $(R12_HANDOFF_VIEWS) $(PLL_BUILT)
	HANDOFF_ROOT=$(R12_HANDOFF) HANDOFF_STEP=views $(OPENROAD) scripts/check_handoff.tcl
	HANDOFF_ROOT=$(R12_HANDOFF) HANDOFF_STEP=liberty $(TIMER) scripts/check_handoff.tcl
	for level in $(LEVELS); do \
	    HANDOFF_ROOT=$(R12_HANDOFF) HANDOFF_STEP=link HANDOFF_LEVEL=$$level $(OPENROAD) scripts/check_handoff.tcl \
	        || exit 1; \
	done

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
