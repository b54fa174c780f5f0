# ============================================================================
# release.mk  --  release 1.5, both levels laid out anew
# ============================================================================
# Release 1.5 takes the sources of 1.4 with its own patches and lays both
# levels out again from the RTL in build/r15: the partition by the stages of
# release 1.2, the top by those of the main flow, and the spare groups of
# release 1.3 on each routed level before its repairs. No earlier target
# reads a file of r15/ or build/r15.

R15       := build/r15
R15_SRC   := $(R15)/src
R15_FLOW  := $(R15)/flow
R15_CHAN  := $(R15_FLOW)/yice_chan
R15_TOP   := $(R15_FLOW)/yice_top
R15_CHECK := $(R15)/checks
R15_SDC   := $(R15_SRC)/constraints
R15_RTL   := $(patsubst %,$(R15_SRC)/%,$(RTL))
R15_PATCHES := $(wildcard r15/rtl.patch r15/bench.patch)
R15_ENV    = FLOW_SDC_DIR=$(R15_SDC) FLOW_HOOKS=$(LAYOUT_HOOKS)

.PHONY: r15-src r15-synth r15-place-chan r15-chan r15-abstract r15-place-top r15-top r15-gds r15-spare-lists

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
$(R15_SRC)/src.stamp: $(R14_SRC)/patched $(R15_PATCHES) FORCE
	@mkdir -p $(@D)
	@(cd $(R14_SRC) && find rtl tb tests constraints -type f | sort | xargs md5sum; cd $(CURDIR) && md5sum $(R15_PATCHES) /dev/null) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
$(R15_SRC)/patched: $(R15_SRC)/src.stamp
	rm -rf $(R15_SRC)/rtl $(R15_SRC)/tb $(R15_SRC)/tests $(R15_SDC)
	cp -r $(R14_SRC)/rtl $(R14_SRC)/tb $(R14_SRC)/tests $(R14_SRC)/constraints $(R15_SRC)/
	for patch in $(R15_PATCHES); do patch -s -p1 -d $(R15_SRC) < $$patch || exit 1; done
	touch $@

$(R15_RTL) $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(R15_SDC)/$(level).$(mode).sdc)): $(R15_SRC)/patched

r15-src: $(R15_SRC)/patched

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# Every stage of the main flow up to routing, in the level's own folder, the
# spare groups on the routed layout, then repair, fill and final timing. The
# spare stage reads the routed state as 6_start and writes it back as
# 6_route, as in release 1.3, so that the repairs see the spares' sites
# taken. The first word of each list of stage inputs is the stage's script.
# $(1) level, $(2) floorplan inputs, $(3) grid script, $(4) placement inputs,
# $(5) tree inputs, $(6) routing inputs, $(7) repair edits and their inputs,
# $(8) inputs of every stage from placement on
define r15_stages
$(R15_FLOW)/$(1)/synth.stamp: $(R15_RTL) $(R15_SDC)/$(1).func.sdc tools/synth.tcl tools/tools.mk views/yice_pll_ss.lib FORCE
	$$(stamp)
$(R15_FLOW)/$(1)/1_synth.v: $(R15_FLOW)/$(1)/synth.stamp
	$$(call synthesize,$(1),$$@,$(R15_SDC)/$(1).func.sdc,$(R15_RTL)) > $(R15_FLOW)/$(1)/1_synth.log 2>&1 \
	    || (tail -20 $(R15_FLOW)/$(1)/1_synth.log; exit 1)
	python3 scripts/cell_count.py $$@ > $(R15_FLOW)/$(1)/1_synth_count.rpt
	cat $(R15_FLOW)/$(1)/1_synth_count.rpt

$(R15_FLOW)/$(1)/floorplan.stamp: $(R15_FLOW)/$(1)/1_synth.v $(2) flow/scan_swap.tcl $(SETUP) $(R15_SDC)/$(1).func.sdc \
    $(VIEWS) FORCE
	$$(stamp)
$(R15_FLOW)/$(1)/2_floorplan.odb: $(R15_FLOW)/$(1)/floorplan.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(R15_FLOW)/$(1) $(R15_ENV) \
	    $$(call layout,$(firstword $(2)),$(R15_FLOW)/$(1)/2_floorplan.log) > /dev/null \
	    || (tail -20 $(R15_FLOW)/$(1)/2_floorplan.log; exit 1)

$(R15_FLOW)/$(1)/pdn.stamp: $(R15_FLOW)/$(1)/2_floorplan.odb $(3) $(SETUP) FORCE
	$$(stamp)
$(R15_FLOW)/$(1)/3_pdn.odb: $(R15_FLOW)/$(1)/pdn.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(R15_FLOW)/$(1) $(R15_ENV) $$(call layout,$(3),$(R15_FLOW)/$(1)/3_pdn.log) > /dev/null \
	    || (tail -20 $(R15_FLOW)/$(1)/3_pdn.log; exit 1)

$(R15_FLOW)/$(1)/place.stamp: $(R15_FLOW)/$(1)/3_pdn.odb $(4) $(8) $(SETUP) $(R15_SDC)/$(1).func.sdc FORCE
	$$(stamp)
$(R15_FLOW)/$(1)/4_place.odb: $(R15_FLOW)/$(1)/place.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(R15_FLOW)/$(1) $(R15_ENV) \
	    $$(call layout,$(firstword $(4)),$(R15_FLOW)/$(1)/4_place.log) > /dev/null \
	    || (grep -E 'fault|Error|ERROR' $(R15_FLOW)/$(1)/4_place.log | tail -20; exit 1)
	cat $(R15_FLOW)/$(1)/4_place_summary.rpt

$(R15_FLOW)/$(1)/cts.stamp: $(R15_FLOW)/$(1)/4_place.odb $(5) $(8) $(SETUP) $(R15_SDC)/$(1).func.sdc FORCE
	$$(stamp)
$(R15_FLOW)/$(1)/5_cts.odb: $(R15_FLOW)/$(1)/cts.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(R15_FLOW)/$(1) $(R15_ENV) \
	    $$(call layout,$(firstword $(5)),$(R15_FLOW)/$(1)/5_cts.log) > /dev/null \
	    || (tail -20 $(R15_FLOW)/$(1)/5_cts.log; exit 1)
	cat $(R15_FLOW)/$(1)/5_cts_summary.rpt

# The routed state is kept as 6_start for the spare stage.
$(R15_FLOW)/$(1)/route.stamp: $(R15_FLOW)/$(1)/5_cts.odb $(6) $(8) $(SETUP) $(R15_SDC)/$(1).func.sdc FORCE
	$$(stamp)
$(R15_FLOW)/$(1)/6_start.odb: $(R15_FLOW)/$(1)/route.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(R15_FLOW)/$(1) $(R15_ENV) \
	    $$(call layout,$(firstword $(6)),$(R15_FLOW)/$(1)/6_route.log) > /dev/null \
	    || (tail -20 $(R15_FLOW)/$(1)/6_route.log; exit 1)
	mv -f $(R15_FLOW)/$(1)/6_route.def $(R15_FLOW)/$(1)/6_start.def
	mv -f $(R15_FLOW)/$(1)/6_route.odb $$@
	cat $(R15_FLOW)/$(1)/6_global_summary.rpt $(R15_FLOW)/$(1)/6_route_summary.rpt

$(R15_FLOW)/$(1)/spares.stamp: $(R15_FLOW)/$(1)/6_start.odb $(R13_SPARES) $(SETUP) FORCE
	$$(stamp)
$(R15_FLOW)/$(1)/6_route.odb: $(R15_FLOW)/$(1)/spares.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(R15_FLOW)/$(1) $(R15_ENV) \
	    $$(call layout,r13/spares.tcl,$(R15_FLOW)/$(1)/6_spares.log) > /dev/null \
	    || (grep -E 'ERROR|Error' $(R15_FLOW)/$(1)/6_spares.log | tail -20; exit 1)
	grep '^spares:' $(R15_FLOW)/$(1)/6_spares.log | tail -3

# Extracted timing at SS and FF, one corner a session, the edits and the
# repairs, and the same timing again
$(R15_FLOW)/$(1)/eco.stamp: $(R15_FLOW)/$(1)/6_route.odb $(7) $(8) $(SETUP) flow/eco.tcl flow/eco_check.tcl \
    flow/eco_report.tcl $(R15_SDC)/$(1).func.sdc FORCE
	$$(stamp)
$(R15_FLOW)/$(1)/6_eco.odb: $(R15_FLOW)/$(1)/eco.stamp
	for corner in ss ff; do \
	    FLOW_LEVEL=$(1) FLOW_DIR=$(R15_FLOW)/$(1) $(R15_ENV) FLOW_CORNER=$$$$corner FLOW_ECO_STATE=6_route \
	        $$(call layout,flow/eco_check.tcl,$(R15_FLOW)/$(1)/6_eco_check_route_$$$$corner.log) > /dev/null || exit 1; \
	done
	FLOW_LEVEL=$(1) FLOW_DIR=$(R15_FLOW)/$(1) $(R15_ENV) FLOW_ECO_EDITS=$(firstword $(7)) \
	    $$(call layout,flow/eco.tcl,$(R15_FLOW)/$(1)/6_eco.log) > /dev/null \
	    || (tail -20 $(R15_FLOW)/$(1)/6_eco.log; exit 1)
	for corner in ss ff; do \
	    FLOW_LEVEL=$(1) FLOW_DIR=$(R15_FLOW)/$(1) $(R15_ENV) FLOW_CORNER=$$$$corner FLOW_ECO_STATE=6_eco \
	        $$(call layout,flow/eco_check.tcl,$(R15_FLOW)/$(1)/6_eco_check_eco_$$$$corner.log) > /dev/null || exit 1; \
	done
	FLOW_LEVEL=$(1) FLOW_DIR=$(R15_FLOW)/$(1) $(R15_ENV) \
	    $$(call layout,flow/eco_report.tcl,$(R15_FLOW)/$(1)/6_eco_report.log) > /dev/null
	cat $(R15_FLOW)/$(1)/6_eco_summary.rpt

$(R15_FLOW)/$(1)/final.stamp: $(R15_FLOW)/$(1)/6_eco.odb $(8) $(SETUP) flow/final.tcl flow/timing.tcl \
    $(R15_SDC)/$(1).func.sdc FORCE
	$$(stamp)
$(R15_FLOW)/$(1)/7_final.odb: $(R15_FLOW)/$(1)/final.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(R15_FLOW)/$(1) $(R15_ENV) \
	    $$(call layout,flow/final.tcl,$(R15_FLOW)/$(1)/7_final.log) > /dev/null \
	    || (tail -20 $(R15_FLOW)/$(1)/7_final.log; exit 1)
	for corner in ss ff; do \
	    FLOW_LEVEL=$(1) FLOW_DIR=$(R15_FLOW)/$(1) $(R15_ENV) FLOW_CORNER=$$$$corner \
	        $$(call layout,flow/timing.tcl,$(R15_FLOW)/$(1)/7_timing_$$$$corner.log) > /dev/null || exit 1; \
	    cat $(R15_FLOW)/$(1)/7_timing_$$$${corner}_summary.rpt; \
	done

$(R15_FLOW)/$(1)/7_final_spares.txt: $(R15_FLOW)/$(1)/7_final.odb r13/spare_list.tcl r13/settings.tcl
	FLOW_LEVEL=$(1) FLOW_DIR=$(R15_FLOW)/$(1) $(R15_ENV) \
	    $$(call layout,r13/spare_list.tcl,$(R15_FLOW)/$(1)/7_spare_list.log) > /dev/null \
	    || (tail -20 $(R15_FLOW)/$(1)/7_spare_list.log; exit 1)
endef

# $(1) level, $(2) further LEFs, $(3) further GDS
define r15_gds
$(R15_FLOW)/$(1)/7_final.gds: $(R15_FLOW)/$(1)/7_final.odb $(3)
	python3 $(KLAYOUT_TECH) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(R15_FLOW)/$(1)/klayout.lyt \
	    --lef-files $(abspath $(TECH_LEF) $(LIBRARY_LEFS) $(2)) --reference-dir $(abspath $(R15_FLOW)/$(1)) \
	    > $(R15_FLOW)/$(1)/7_gds.log 2>&1
	GDS_ALLOW_EMPTY="fakeram_256x128|yice_pll" QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) \
	    -rd in_def=$(abspath $(R15_FLOW)/$(1)/7_final.def) -rd in_files="$(abspath $(CELL_GDS) $(3))" \
	    -rd seal_file="" -rd out_file=$(abspath $$@) -rd tech_file=$(abspath $(R15_FLOW)/$(1)/klayout.lyt) \
	    -rd layer_map="" -r $(STREAM) >> $(R15_FLOW)/$(1)/7_gds.log 2>&1 \
	    || (tail -20 $(R15_FLOW)/$(1)/7_gds.log; exit 1)
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# The floorplan of every release, with pins of its own, and the stages and
# settings of release 1.2
R15_CHAN_HOLD := r12/hold.tcl r12/settings.tcl $(LAYOUT_HOOKS)

$(eval $(call r15_stages,yice_chan,flow/chan_floorplan.tcl,flow/chan_pdn.tcl,r12/place.tcl, \
    r12/cts.tcl r12/scan_leaf.tcl $(R15_CHAN_HOLD),r12/route.tcl $(R15_CHAN_HOLD),r12/eco_edits.tcl $(R15_CHAN_HOLD),))
$(eval $(call r15_gds,yice_chan,,))

# The partition's views, one session a corner
R15_ABSTRACT := $(R15_CHAN)/yice_chan.lef $(foreach corner,$(CORNERS),$(R15_CHAN)/yice_chan_$(corner).lib)

$(R15_CHAN)/abstract.stamp: $(R15_CHAN)/7_final.odb $(SETUP) flow/chan_abstract.tcl $(R15_SDC)/yice_chan.func.sdc FORCE
	$(stamp)
$(R15_ABSTRACT) &: $(R15_CHAN)/abstract.stamp
	for corner in $(CORNERS); do \
	    FLOW_LEVEL=yice_chan FLOW_DIR=$(R15_CHAN) $(R15_ENV) FLOW_CORNER=$$corner FLOW_FINAL=7_final \
	        $(call layout,flow/chan_abstract.tcl,$(R15_CHAN)/8_abstract_$$corner.log) > /dev/null || exit 1; \
	done

r15-synth: $(R15_CHAN)/1_synth.v $(R15_TOP)/1_synth.v
r15-place-chan: $(R15_CHAN)/4_place.odb
r15-chan: $(R15_CHAN)/7_final.gds
r15-abstract: $(R15_ABSTRACT)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The stages of the main flow, as release 1.0 built the top, on the views of
# the 1.5 partition
$(eval $(call r15_stages,yice_top,flow/top_floorplan.tcl $(R15_ABSTRACT),flow/top_pdn.tcl,flow/place.tcl flow/scan_stitch.tcl, \
    flow/cts.tcl,flow/route.tcl,flow/top_eco_edits.tcl,$(R15_ABSTRACT)))
$(eval $(call r15_gds,yice_top,$(R15_CHAN)/yice_chan.lef,$(R15_CHAN)/7_final.gds))

r15-place-top: $(R15_TOP)/4_place.odb
r15-top: $(R15_TOP)/7_final.gds
r15-gds: r15-chan r15-top
r15-spare-lists: $(R15_CHAN)/7_final_spares.txt $(R15_TOP)/7_final_spares.txt

# ----------------------------------------------------------------------------
# Own checks of 1.5
# ----------------------------------------------------------------------------
.PHONY: r15-check-census r15-check-census-probe r15-check-abstract r15-check-geometry r15-check-floorplan
.PHONY: r15-check-scan r15-check-reset r15-check-gating r15-check-pairing r15-check-survivors r15-check-slvt
.PHONY: r15-check-power r15-check-kinds r15-check-flat r15-equiv-chan

R15_CENSUS := $(R15_CHECK)/census/yice_chan.rpt $(R15_CHECK)/census/yice_top.rpt

# Spare census and reach of each final layout, by the census of 1.3
$(R15_CHECK)/census/%.rpt: $(R15_FLOW)/%/7_final.odb scripts/spare_census.tcl scripts/check_spares.py $(R13_SPARES) \
    $(R13_TRIAL_COUNT)
	@mkdir -p $(@D)
	FLOW_LEVEL=$* FLOW_DIR=$(R15_FLOW)/$* $(R15_ENV) FLOW_CHECK_DB=$< CENSUS_DUMP=$(@D)/$*.cells \
	    $(call layout,scripts/spare_census.tcl,$(@D)/$*_dump.log) > /dev/null \
	    || (tail -20 $(@D)/$*_dump.log; exit 1)
	python3 scripts/check_spares.py $* $(@D)/$*.cells $(R13_TRIAL_COUNT) > $@.new \
	    || (cat $@.new; rm -f $@.new; exit 1)
	mv -f $@.new $@
	cat $@

r15-check-census: $(R15_CENSUS)

# The census must fail on a copy of each layout without the group whose
# loss leaves the largest reach.
r15-check-census-probe: $(R15_CENSUS)
	status=0; \
	for level in $(LEVELS); do \
	    group=$$(python3 scripts/check_spares.py --critical-group $(R15_CHECK)/census/$$level.cells) || exit 1; \
	    FLOW_LEVEL=$$level FLOW_CHECK_DB=$(R15_FLOW)/$$level/7_final.odb CENSUS_DROP=$$group \
	        CENSUS_DUMP=$(R15_CHECK)/census/$$level.probe.cells \
	        $(call layout,scripts/spare_census.tcl,$(R15_CHECK)/census/$${level}_probe.log) > /dev/null || exit 1; \
	    if python3 scripts/check_spares.py $$level $(R15_CHECK)/census/$$level.probe.cells $(R13_TRIAL_COUNT) \
	            > $(R15_CHECK)/census/$$level.probe.rpt; then \
	        echo "FAIL: $$level census passes without $$group"; status=1; \
	    else \
	        echo "pass: $$level census fails without $$group"; \
	        grep '^FAIL' $(R15_CHECK)/census/$$level.probe.rpt; \
	    fi; \
	done; \
	exit $$status

# The final abstract holds the pins and obstructions of an abstract written
# from the power grid stage, so no later stage moved a pin.
$(R15_CHECK)/abstract/yice_chan.lef: $(R15_CHAN)/3_pdn.odb r15/pin_abstract.tcl $(SETUP)
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R15_CHAN) $(R15_ENV) FLOW_CHECK_DB=$< ABSTRACT_LEF=$@ \
	    $(call layout,r15/pin_abstract.tcl,$(@D)/pin_abstract.log) > /dev/null || (tail -20 $(@D)/pin_abstract.log; exit 1)

r15-check-abstract: $(R15_CHECK)/abstract/yice_chan.lef $(R15_CHAN)/yice_chan.lef
	python3 scripts/check_abstract.py $(R15_CHECK)/abstract/yice_chan.lef $(R15_CHAN)/yice_chan.lef

# Utilization, geometry and scan of the final layouts, with the spare flops
# counted apart and held to the census
r15-check-geometry: $(R15_CHAN)/7_final.odb $(R15_TOP)/7_final.odb $(R15_CENSUS)
	@mkdir -p $(R15_CHECK)
	status=0; \
	for level in $(LEVELS); do \
	    FLOW_LEVEL=$$level FLOW_DIR=$(R15_FLOW)/$$level $(R15_ENV) FLOW_CHECK_DB=$(R15_FLOW)/$$level/7_final.odb \
	        SPARE_CENSUS=$(R15_CHECK)/census/$$level.rpt \
	        $(call layout,scripts/check_floorplan.tcl,$(R15_CHECK)/check_floorplan_$$level.log) || status=1; \
	done; \
	exit $$status

# The partition through placement, its netlist proved equal to the RTL with
# scan_en held low. Its chains are stitched in the tree stage, so the
# floorplan and scan targets are checked there.
R15_CHAN_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('r15/yice_chan.json'))['files']))")

$(R15_CHAN)/equiv.stamp: $(R15_CHAN)/4_place.odb $(R15_CHAN_RTL) tools/equiv.sh tools/equiv.yaml FORCE
	$(stamp)
$(R15_CHAN)/equiv.log: $(R15_CHAN)/equiv.stamp
	$(call equivalence,yice_chan,$(R15_CHAN)/4_place.v,$(R15_CHAN)/stages,$(R15_CHAN)/equiv,$(R15_CHAN_RTL)) > $@.new 2>&1 \
	    || (tail -5 $@.new; exit 1)
	mv -f $@.new $@
	tail -1 $@

r15-equiv-chan: $(R15_CHAN)/equiv.log

r15-check-floorplan: $(R15_CHAN)/5_cts.odb
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R15_CHAN) $(R15_ENV) FLOW_CHECK_DB=$< \
	    $(call layout,scripts/check_floorplan.tcl,$(R15_CHAN)/check_floorplan.log)

# The checks of 1.3, pointed at the final layouts and sources of 1.5
$(R15_CHECK)/yice_chan/netlist.v: $(R15_CHAN)/7_final.odb scripts/export_netlist.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R15_CHAN) $(R15_ENV) CHECK_DIR=$(@D) FLOW_CHECK_DB=$< \
	    $(call layout,scripts/export_netlist.tcl,$(@D)/export.log) > /dev/null

$(R15_CHECK)/yice_top/netlist.v: $(R15_TOP)/7_final.odb $(R15_CHECK)/yice_chan/netlist.v scripts/export_netlist.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(R15_TOP) $(R15_ENV) CHECK_DIR=$(@D) FLOW_CHECK_DB=$< \
	    $(call layout,scripts/export_netlist.tcl,$(@D)/export.log) > /dev/null

R15_NETLISTS := $(R15_CHECK)/yice_chan/netlist.v $(R15_CHECK)/yice_top/netlist.v
R15_LEVEL_RTL = $(filter-out $(R15_SRC)/rtl/yice_pll.sv,$(R15_RTL))

r15-check-scan: $(CHECKS)/cells.v $(R15_NETLISTS)
	$(CHECK_ENV) CHECK_DIR=$(R15_CHECK)/yice_chan scripts/check_scan.sh yice_chan
	$(CHECK_ENV) CHECK_DIR=$(R15_CHECK)/yice_top scripts/check_scan.sh yice_top

r15-check-reset: $(CHECKS)/cells.v $(R15_NETLISTS) $(R15_SRC)/patched tests/reset_banks_probe.sv
	$(CHECK_ENV) CHECK_DIR=$(R15_CHECK)/reset RESET_SOURCES="$$(printf '%s\n' $(R15_LEVEL_RTL))" \
	    RESET_NETLIST="$(R15_NETLISTS)" RESET_PROBE=tests/reset_banks_probe.sv \
	    scripts/check_reset.sh

r15-check-gating: $(CHECKS)/cells.v $(R15_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(R15_CHECK)/gating GATING_DESIGN=r15/yice_top.json scripts/check_gating.sh

r15-check-pairing: $(CHECKS)/cells.v $(R15_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(R15_CHECK)/pairing PAIRING_DESIGN=r15/yice_top.json \
	    PAIRING_PROBE=$(R15_SRC)/tests/chan_probe.sv scripts/check_pairing.sh

r15-check-survivors: $(CHECKS)/cells.v $(R15_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(R15_CHECK)/survivors SURVIVOR_SOURCES=$(R15_SRC) SURVIVOR_DESIGN=r15/yice_top.json \
	    scripts/check_survivors.sh

r15-check-slvt: $(R15_CHAN)/7_final.odb $(R15_TOP)/7_final.odb
	@mkdir -p $(R15_CHECK)/yice_chan $(R15_CHECK)/yice_top
	for level in $(LEVELS); do \
	    FLOW_LEVEL=$$level FLOW_DIR=$(R15_FLOW)/$$level $(R15_ENV) FLOW_CHECK_DB=$(R15_FLOW)/$$level/7_final.odb \
	        $(call layout,scripts/check_slvt.tcl,$(R15_CHECK)/$$level/slvt.log) || exit 1; \
	done

r15-check-power: $(CHECKS)/cells.v $(R15_NETLISTS) $(R15_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(R15_CHECK)/power POWER_CHAN_DB=$(R15_CHAN)/7_final.odb \
	    POWER_CHAN_SPEF=$(R15_CHAN)/7_final.spef POWER_TOP_DB=$(R15_TOP)/7_final.odb \
	    POWER_TOP_SPEF=$(R15_TOP)/7_final.spef POWER_NETLISTS=$(R15_CHECK) POWER_SOURCES=$(R15_SRC) \
	    POWER_JOBS=$(FLOW_THREADS) \
	    LAYOUT="$(LAYOUT_RUN)" scripts/check_power.sh

# Cells of both final layouts by kind, the spares as a class of their own,
# and their leakage at TT
r15-check-kinds: $(R15_CHAN)/7_final.odb $(R15_TOP)/7_final.odb $(R15_ABSTRACT)
	@mkdir -p $(R15_CHECK)/kinds
	for level in $(LEVELS); do \
	    FLOW_LEVEL=$$level FLOW_DIR=$(R15_FLOW)/$$level CELL_KINDS_REPORT=$(R15_CHECK)/kinds/$${level}_1v5.rpt \
	        $(call layout,scripts/cell_kinds.tcl,$(R15_CHECK)/kinds/$${level}_1v5.log) > /dev/null || exit 1; \
	    FLOW_LEVEL=$$level FLOW_DIR=$(R15_FLOW)/$$level $(R15_ENV) FLOW_CORNER=tt \
	        FLOW_CHECK_DB=$(R15_FLOW)/$$level/7_final.odb \
	        $(call layout,scripts/leakage.tcl,$(R15_CHECK)/kinds/leakage_$${level}_1v5.log) | grep -E '^(leakage|ERROR)' \
	        | tee -a $(R15_CHECK)/kinds/$${level}_1v5.rpt | grep -q '^leakage' || exit 1; \
	done

# Flat timing reads the 1.5 sign-off runs of both levels. The spare flops'
# clock pins stand on their tie cells: the top's and four copies of the
# partition's.
r15-check-flat: $(R15_CENSUS)
	CHECK_DIR=$(R15_CHECK)/flat TOP_DIR=build/signoff/yice_top-1v5 CHAN_DIR=build/signoff/yice_chan-1v5 \
	    SPARE_FLOPS=$$(python3 scripts/check_spares.py --flops $(R15_CENSUS)) \
	    scripts/check_flat.sh signoff

R15_TOP_CHECK := $(R15_CHECK)/top

# ----------------------------------------------------------------------------
# Own checks of the top
# ----------------------------------------------------------------------------
# Each runs on the synthesized netlist with ideal clocks, and on the final
# netlist with its parasitics once that exists. Each probe runs its check on
# the synthesized netlist of 1.4 and passes only if the check fails there.
.PHONY: r15-check-fifo-reset r15-check-fifo-reset-probe r15-check-pll-reset r15-check-pll-reset-probe

R15_TOP_FINAL   := $(R15_TOP)/7_final.v
R15_TOP_SPEF    := $(R15_TOP)/7_final.spef
R15_CHAN_VIEWS  := $(R15_CHAN)/yice_chan_CORNER.lib
R15_TOP_NETLISTS = synth:$(R15_TOP)/1_synth.v $(if $(wildcard $(R15_TOP_FINAL)),final:$(R15_TOP_FINAL))
R15_CHECK_RESET  = scripts/check_reset_crossing.tcl
R15_CHECK_PLL    = scripts/check_pll_reset.sh scripts/check_pll_reset.tcl

# rst_fft_n, through the FFT reset synchronizer, reaches clk_core only at the
# data pin of a synchronizer's first stage
r15-check-fifo-reset: $(R15_TOP)/1_synth.v $(R15_SDC)/yice_top.func.sdc $(R15_CHECK_RESET)
	@mkdir -p $(R15_TOP_CHECK)/fifo_reset
	@test -n "$(wildcard $(R15_TOP_FINAL))" || echo "note: no final netlist $(R15_TOP_FINAL) yet"
	for entry in $(R15_TOP_NETLISTS); do \
	    name=$${entry%%:*}; netlist=$${entry#*:}; views=""; \
	    if [ $$name = final ]; then views="$(subst CORNER,ss,$(R15_CHAN_VIEWS))"; fi; \
	    CROSSING_NETLIST=$$netlist CROSSING_SDC=$(R15_SDC)/yice_top.func.sdc CROSSING_LIBERTY="$$views" \
	        CROSSING_REPORT=$(R15_TOP_CHECK)/fifo_reset/$$name.rpt \
	        $(TIMER) $(R15_CHECK_RESET) > $(R15_TOP_CHECK)/fifo_reset/$$name.log 2>&1; \
	    status=$$?; \
	    grep -s -E '^(ok|FAIL|pass)' $(R15_TOP_CHECK)/fifo_reset/$$name.rpt | tail -6; \
	    if [ $$status -ne 0 ] || ! tail -1 $(R15_TOP_CHECK)/fifo_reset/$$name.rpt | grep -q '^pass:'; then \
	        echo "FAIL: $$name netlist (exit $$status, log $(R15_TOP_CHECK)/fifo_reset/$$name.log)"; \
	        grep -s -m 3 '^Error' $(R15_TOP_CHECK)/fifo_reset/$$name.log; exit 1; \
	    fi; \
	done

r15-check-fifo-reset-probe: $(R14_TOP)/1_synth.v $(R14_SRC)/patched $(R15_CHECK_RESET)
	@mkdir -p $(R15_TOP_CHECK)/fifo_reset
	if CROSSING_NETLIST=$(R14_TOP)/1_synth.v CROSSING_SDC=$(R14_SRC)/constraints/yice_top.func.sdc \
	        CROSSING_REPORT=$(R15_TOP_CHECK)/fifo_reset/probe_1v4.rpt \
	        $(TIMER) $(R15_CHECK_RESET) > $(R15_TOP_CHECK)/fifo_reset/probe_1v4.log 2>&1; then \
	    echo "FAIL: the FIFO reset check passes on the 1.4 netlist"; exit 1; \
	elif tail -1 $(R15_TOP_CHECK)/fifo_reset/probe_1v4.rpt | grep -q '^FAIL: rst_fft_n reaches'; then \
	    echo "pass: the FIFO reset check fails on the 1.4 netlist"; \
	    grep '^FAIL' $(R15_TOP_CHECK)/fifo_reset/probe_1v4.rpt | head -4; \
	else \
	    echo "FAIL: the FIFO reset check did not run on the 1.4 netlist (log $(R15_TOP_CHECK)/fifo_reset/probe_1v4.log)"; \
	    exit 1; \
	fi

# Setup and hold at the PLL's rst pin at SS and FF, from clk_ref registers,
# with no exception and no negative slack
r15-check-pll-reset: $(R15_TOP)/1_synth.v $(R15_SDC)/yice_top.func.sdc $(R15_CHECK_PLL)
	@test -n "$(wildcard $(R15_TOP_FINAL))" || echo "note: no final netlist $(R15_TOP_FINAL) yet"
	TIMER="$(TIMER)" CHECK_DIR=$(R15_TOP_CHECK)/pll_reset/synth PLL_NETLIST=$(R15_TOP)/1_synth.v \
	    PLL_SDC=$(R15_SDC)/yice_top.func.sdc scripts/check_pll_reset.sh
	$(if $(wildcard $(R15_TOP_FINAL)),TIMER="$(TIMER)" CHECK_DIR=$(R15_TOP_CHECK)/pll_reset/final \
	    PLL_NETLIST=$(R15_TOP_FINAL) PLL_SPEF=$(R15_TOP_SPEF) PLL_LIBERTY="$(R15_CHAN_VIEWS)" \
	    PLL_SDC=$(R15_SDC)/yice_top.func.sdc scripts/check_pll_reset.sh)

r15-check-pll-reset-probe: $(R14_TOP)/1_synth.v $(R14_SRC)/patched $(R15_CHECK_PLL)
	@mkdir -p $(R15_TOP_CHECK)/pll_reset
	TIMER="$(TIMER)" CHECK_DIR=$(R15_TOP_CHECK)/pll_reset/probe_1v4 PLL_NETLIST=$(R14_TOP)/1_synth.v \
	    PLL_SDC=$(R14_SRC)/constraints/yice_top.func.sdc scripts/check_pll_reset.sh > $(R15_TOP_CHECK)/pll_reset/probe_1v4.txt \
	    2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "FAIL: the PLL reset check passes on the 1.4 netlist"; exit 1; \
	elif tail -1 $(R15_TOP_CHECK)/pll_reset/probe_1v4.txt | grep -q '^FAIL: the PLL.s rst pin is not timed'; then \
	    echo "pass: the PLL reset check fails on the 1.4 netlist"; grep '^FAIL' $(R15_TOP_CHECK)/pll_reset/probe_1v4.txt | head -6; \
	else \
	    echo "FAIL: the PLL reset check did not run on the 1.4 netlist"; tail -3 $(R15_TOP_CHECK)/pll_reset/probe_1v4.txt; exit 1; \
	fi

R15_TOP_OWN_CHECKS := r15-check-fifo-reset r15-check-fifo-reset-probe r15-check-pll-reset r15-check-pll-reset-probe

R15_OWN_CHECKS := r15-check-census r15-check-census-probe r15-check-kinds r15-check-scan r15-check-reset \
    r15-check-gating r15-check-pairing r15-check-survivors r15-check-slvt r15-check-power r15-check-geometry \
    r15-check-abstract $(R15_TOP_OWN_CHECKS)

# ----------------------------------------------------------------------------
# Handoff views of 1.5
# ----------------------------------------------------------------------------
R15_HANDOFF := $(R15)/handoff
R15_HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(foreach view,.gds .lef .v .def .spef _spares.txt \
    $(foreach corner,$(CORNERS),_$(corner).lib) $(foreach mode,$(MODES),.$(mode).sdc),$(R15_HANDOFF)/$(level)/$(level)$(view)))

# $(1) level
define r15_handoff
$(R15_HANDOFF)/$(1)/$(1).gds: $(R15_FLOW)/$(1)/7_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(R15_HANDOFF)/$(1)/$(1).v $(R15_HANDOFF)/$(1)/$(1).def $(R15_HANDOFF)/$(1)/$(1).spef: \
    $(R15_HANDOFF)/$(1)/$(1).%: $(R15_FLOW)/$(1)/7_final.odb
	@mkdir -p $$(@D)
	cp $(R15_FLOW)/$(1)/7_final.$$* $$@

$(R15_HANDOFF)/$(1)/$(1)_spares.txt: $(R15_FLOW)/$(1)/7_final_spares.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(R15_HANDOFF)/$(1)/$(1).%.sdc: $(R15_FLOW)/$(1)/7_final.odb $(R15_SDC)/$(1).%.sdc $(SETUP) flow/handoff_sdc.tcl
	@mkdir -p $$(@D)
	FLOW_LEVEL=$(1) FLOW_DIR=$(R15_FLOW)/$(1) $(R15_ENV) FLOW_FINAL=7_final FLOW_MODE=$$* HANDOFF_DIR=$$(@D) \
	    $$(call layout,flow/handoff_sdc.tcl,$$(@D)/sdc_$$*.log) > /dev/null
endef

$(foreach level,$(LEVELS),$(eval $(call r15_handoff,$(level))))

$(addprefix $(R15_HANDOFF)/yice_chan/,$(notdir $(R15_ABSTRACT))): $(R15_HANDOFF)/yice_chan/%: $(R15_CHAN)/%
	@mkdir -p $(@D)
	cp $< $@

$(R15_HANDOFF)/yice_top/yice_top.lef: $(R15_TOP)/7_final.odb $(SETUP) flow/top_abstract.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(R15_TOP) $(R15_ENV) FLOW_FINAL=7_final HANDOFF_DIR=$(@D) \
	    $(call layout,flow/top_abstract.tcl,$(@D)/lef.log) > /dev/null

$(R15_HANDOFF)/yice_top/yice_top_%.lib: $(R15_TOP)/7_final.odb $(R15_ABSTRACT) $(SETUP) flow/top_model.tcl \
    $(R15_SDC)/yice_top.func.sdc
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(R15_TOP) $(R15_ENV) FLOW_CORNER=$* FLOW_FINAL=7_final HANDOFF_DIR=$(@D) \
	    $(OPENROAD) flow/top_model.tcl > $(@D)/lib_$*.log 2>&1 || (tail -20 $(@D)/lib_$*.log; exit 1)

# The spare lists hold every spare cell of the census.
.PHONY: r15-handoff
r15-handoff: $(R15_HANDOFF_VIEWS) $(PLL_BUILT) $(R15_CENSUS)
	for level in $(LEVELS); do \
	    listed=$$(grep -c '^spare_' $(R15_HANDOFF)/$$level/$${level}_spares.txt); \
	    counted=$$(awk '$$1 == "spare" && $$2 == "cells" && NF == 3 {print $$3}' $(R15_CHECK)/census/$$level.rpt); \
	    if [ -n "$$counted" ] && [ "$$listed" = "$$counted" ]; then \
	        echo "ok    $$level: $$listed spare cells listed, as in the census"; \
	    else \
	        echo "FAIL  $$level: $$listed spare cells listed, census $${counted:-missing}"; exit 1; \
	    fi; \
	done
	HANDOFF_ROOT=$(R15_HANDOFF) HANDOFF_STEP=views $(OPENROAD) scripts/check_handoff.tcl
	HANDOFF_ROOT=$(R15_HANDOFF) HANDOFF_STEP=liberty $(TIMER) scripts/check_handoff.tcl
	for level in $(LEVELS); do \
	    HANDOFF_ROOT=$(R15_HANDOFF) HANDOFF_STEP=link HANDOFF_LEVEL=$$level $(OPENROAD) scripts/check_handoff.tcl \
	        || exit 1; \
	done

# ----------------------------------------------------------------------------
# Sign-off of 1.5
# ----------------------------------------------------------------------------
.PHONY: signoff-r15-chan signoff-r15-top

signoff-r15-chan: r15-chan r15-abstract $(R15_CHAN)/1_synth.v $(R15_SRC)/patched
	signoff run signoff/yice_chan_1v5.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/yice_chan-1v5

signoff-r15-top: r15-top $(R15_TOP)/1_synth.v signoff-r15-chan $(PLL_BUILT) $(R15_SRC)/patched
	signoff run signoff/yice_top_1v5.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/yice_top-1v5

# ----------------------------------------------------------------------------
# Pictures of 1.5
# ----------------------------------------------------------------------------
.PHONY: r15-pictures

runs/yice_chan_1v5_routed.png: $(R15_CHAN)/7_final.odb flow/picture.tcl
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R15_CHAN) $(R15_ENV) FLOW_PICTURE=$@ FLOW_PICTURE_STAGE=7_final \
	    QT_QPA_PLATFORM=offscreen $(PICTURE) flow/picture.tcl > $(R15_CHAN)/picture_routed.log 2>&1

runs/yice_top_1v5_routed.png: $(R15_TOP)/7_final.odb $(R15_ABSTRACT) flow/picture.tcl
	FLOW_LEVEL=yice_top FLOW_DIR=$(R15_TOP) $(R15_ENV) FLOW_PICTURE=$@ FLOW_PICTURE_STAGE=7_final \
	    QT_QPA_PLATFORM=offscreen $(PICTURE) flow/picture.tcl > $(R15_TOP)/picture_routed.log 2>&1

r15-pictures: runs/yice_chan_1v5_routed.png runs/yice_top_1v5_routed.png
