# ============================================================================
# release.mk  --  release 1.3, spare groups in both levels
# ============================================================================
# Release 1.3 takes the final layouts of 1.2 and adds spare groups to both
# levels as an ECO in build/r13. No RTL, constraint or placed 1.2 cell
# changes. The sources are those of 1.2 with the bench change of 1.3.

R13       := build/r13
R13_SRC   := $(R13)/src
R13_FLOW  := $(R13)/flow
R13_CHAN  := $(R13_FLOW)/yice_chan
R13_TOP   := $(R13_FLOW)/yice_top
R13_CHECK := $(R13)/checks
R13_PATCHES := r13/bench.patch
R13_ENV    = FLOW_SDC_DIR=$(R12_SDC) FLOW_HOOKS=$(LAYOUT_HOOKS)
R13_SPARES := r13/spares.tcl r13/settings.tcl r13/clock_leaf.tcl
R13_TRIAL_COUNT := $(R13_TRIAL)/count.rpt

.PHONY: r13-src r13-chan r13-top r13-gds r13-abstract r13-spare-lists

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
$(R13_SRC)/src.stamp: $(R12_SRC)/patched $(R13_PATCHES) FORCE
	@mkdir -p $(@D)
	@(cd $(R12_SRC) && find rtl tb tests constraints -type f | sort | xargs md5sum; cd $(CURDIR) && md5sum $(R13_PATCHES) /dev/null) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
$(R13_SRC)/patched: $(R13_SRC)/src.stamp
	rm -rf $(R13_SRC)/rtl $(R13_SRC)/tb $(R13_SRC)/tests $(R13_SRC)/constraints
	cp -r $(R12_SRC)/rtl $(R12_SRC)/tb $(R12_SRC)/tests $(R12_SRC)/constraints $(R13_SRC)/
	for patch in $(R13_PATCHES); do patch -s -p1 -d $(R13_SRC) < $$patch || exit 1; done
	touch $@

r13-src: $(R13_SRC)/patched

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# $(1) level, $(2) its 1.2 folder, $(3) inputs that the start also reads
define r13_level
$(R13_FLOW)/$(1)/start.stamp: $(2)/7_final.def $(3) $(SETUP) eco/start.tcl $(R13_SPARES) FORCE
	$$(stamp)
$(R13_FLOW)/$(1)/6_route.odb: $(R13_FLOW)/$(1)/start.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(R13_FLOW)/$(1) $(R13_ENV) ECO_START_DEF=$(2)/7_final.def \
	    $$(call layout,eco/start.tcl,$(R13_FLOW)/$(1)/6_start.log) > /dev/null \
	    || (tail -20 $(R13_FLOW)/$(1)/6_start.log; exit 1)
	FLOW_LEVEL=$(1) FLOW_DIR=$(R13_FLOW)/$(1) $(R13_ENV) \
	    $$(call layout,r13/spares.tcl,$(R13_FLOW)/$(1)/6_spares.log) > /dev/null \
	    || (grep -E 'ERROR|Error' $(R13_FLOW)/$(1)/6_spares.log | tail -20; exit 1)
	grep '^spares:' $(R13_FLOW)/$(1)/6_spares.log | tail -3

# Timing after the tie nets, and repair only where a limit fails
$(R13_FLOW)/$(1)/eco.stamp: $(R13_FLOW)/$(1)/6_route.odb $(3) $(SETUP) flow/eco.tcl flow/eco_check.tcl \
    flow/eco_report.tcl $(R12_SDC)/$(1).func.sdc FORCE
	$$(stamp)
$(R13_FLOW)/$(1)/6_eco.odb: $(R13_FLOW)/$(1)/eco.stamp
	for corner in ss ff; do \
	    FLOW_LEVEL=$(1) FLOW_DIR=$(R13_FLOW)/$(1) $(R13_ENV) FLOW_CORNER=$$$$corner FLOW_ECO_STATE=6_route \
	        $$(call layout,flow/eco_check.tcl,$(R13_FLOW)/$(1)/6_eco_check_route_$$$$corner.log) > /dev/null || exit 1; \
	done
	FLOW_LEVEL=$(1) FLOW_DIR=$(R13_FLOW)/$(1) $(R13_ENV) $$(call layout,flow/eco.tcl,$(R13_FLOW)/$(1)/6_eco.log) > /dev/null \
	    || (tail -20 $(R13_FLOW)/$(1)/6_eco.log; exit 1)
	for corner in ss ff; do \
	    FLOW_LEVEL=$(1) FLOW_DIR=$(R13_FLOW)/$(1) $(R13_ENV) FLOW_CORNER=$$$$corner FLOW_ECO_STATE=6_eco \
	        $$(call layout,flow/eco_check.tcl,$(R13_FLOW)/$(1)/6_eco_check_eco_$$$$corner.log) > /dev/null || exit 1; \
	done
	FLOW_LEVEL=$(1) FLOW_DIR=$(R13_FLOW)/$(1) $(R13_ENV) \
	    $$(call layout,flow/eco_report.tcl,$(R13_FLOW)/$(1)/6_eco_report.log) > /dev/null
	cat $(R13_FLOW)/$(1)/6_eco_summary.rpt

# Fill, extraction and final timing at SS and FF
$(R13_FLOW)/$(1)/final.stamp: $(R13_FLOW)/$(1)/6_eco.odb $(3) $(SETUP) flow/final.tcl flow/timing.tcl \
    $(R12_SDC)/$(1).func.sdc FORCE
	$$(stamp)
$(R13_FLOW)/$(1)/7_final.odb: $(R13_FLOW)/$(1)/final.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(R13_FLOW)/$(1) $(R13_ENV) $$(call layout,flow/final.tcl,$(R13_FLOW)/$(1)/7_final.log) > /dev/null \
	    || (tail -20 $(R13_FLOW)/$(1)/7_final.log; exit 1)
	for corner in ss ff; do \
	    FLOW_LEVEL=$(1) FLOW_DIR=$(R13_FLOW)/$(1) $(R13_ENV) FLOW_CORNER=$$$$corner \
	        $$(call layout,flow/timing.tcl,$(R13_FLOW)/$(1)/7_timing_$$$$corner.log) > /dev/null || exit 1; \
	    cat $(R13_FLOW)/$(1)/7_timing_$$$${corner}_summary.rpt; \
	done

# The spares of the final layout: instance, cell, group, location
$(R13_FLOW)/$(1)/7_final_spares.txt: $(R13_FLOW)/$(1)/7_final.odb r13/spare_list.tcl r13/settings.tcl
	FLOW_LEVEL=$(1) FLOW_DIR=$(R13_FLOW)/$(1) $(R13_ENV) \
	    $$(call layout,r13/spare_list.tcl,$(R13_FLOW)/$(1)/7_spare_list.log) > /dev/null \
	    || (tail -20 $(R13_FLOW)/$(1)/7_spare_list.log; exit 1)
endef

$(eval $(call r13_level,yice_chan,$(R12_CHAN),))
$(eval $(call r13_level,yice_top,$(R12_TOP),$(R13_CHAN)/yice_chan.lef $(foreach corner,$(CORNERS),$(R13_CHAN)/yice_chan_$(corner).lib)))

$(R13_CHAN)/7_final.gds: $(R13_CHAN)/7_final.odb
	python3 $(KLAYOUT_TECH) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(R13_CHAN)/klayout.lyt \
	    --lef-files $(abspath $(TECH_LEF) $(LIBRARY_LEFS)) --reference-dir $(abspath $(R13_CHAN)) \
	    > $(R13_CHAN)/7_gds.log 2>&1
	GDS_ALLOW_EMPTY="fakeram_256x128|yice_pll" QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=yice_chan \
	    -rd in_def=$(abspath $(R13_CHAN)/7_final.def) -rd in_files="$(abspath $(CELL_GDS))" \
	    -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(R13_CHAN)/klayout.lyt) \
	    -rd layer_map="" -r $(STREAM) >> $(R13_CHAN)/7_gds.log 2>&1 \
	    || (tail -20 $(R13_CHAN)/7_gds.log; exit 1)

# The partition's views, one session a corner
R13_ABSTRACT := $(R13_CHAN)/yice_chan.lef $(foreach corner,$(CORNERS),$(R13_CHAN)/yice_chan_$(corner).lib)

$(R13_CHAN)/abstract.stamp: $(R13_CHAN)/7_final.odb $(SETUP) flow/chan_abstract.tcl $(R12_SDC)/yice_chan.func.sdc FORCE
	$(stamp)
$(R13_ABSTRACT) &: $(R13_CHAN)/abstract.stamp
	for corner in $(CORNERS); do \
	    FLOW_LEVEL=yice_chan FLOW_DIR=$(R13_CHAN) $(R13_ENV) FLOW_CORNER=$$corner FLOW_FINAL=7_final \
	        $(call layout,flow/chan_abstract.tcl,$(R13_CHAN)/8_abstract_$$corner.log) > /dev/null || exit 1; \
	done

$(R13_TOP)/7_final.gds: $(R13_TOP)/7_final.odb $(R13_CHAN)/7_final.gds
	python3 $(KLAYOUT_TECH) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(R13_TOP)/klayout.lyt \
	    --lef-files $(abspath $(TECH_LEF) $(LIBRARY_LEFS) $(R13_CHAN)/yice_chan.lef) --reference-dir $(abspath $(R13_TOP)) \
	    > $(R13_TOP)/7_gds.log 2>&1
	GDS_ALLOW_EMPTY="fakeram_256x128|yice_pll" QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=yice_top \
	    -rd in_def=$(abspath $(R13_TOP)/7_final.def) -rd in_files="$(abspath $(CELL_GDS) $(R13_CHAN)/7_final.gds)" \
	    -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(R13_TOP)/klayout.lyt) \
	    -rd layer_map="" -r $(STREAM) >> $(R13_TOP)/7_gds.log 2>&1 \
	    || (tail -20 $(R13_TOP)/7_gds.log; exit 1)

r13-chan: $(R13_CHAN)/7_final.gds
r13-abstract: $(R13_ABSTRACT)
r13-top: $(R13_TOP)/7_final.gds
r13-gds: r13-chan r13-top
r13-spare-lists: $(R13_CHAN)/7_final_spares.txt $(R13_TOP)/7_final_spares.txt

# ----------------------------------------------------------------------------
# Release 1.3 rebuilt
# ----------------------------------------------------------------------------
# The final DEF, netlist and SPEF of both levels and the partition's views
# must equal those of the release run of 1.3, whose checksums
# r13/release_1v3.md5 holds; the GDS is compared by size.
.PHONY: release-1v3
release-1v3: r13-gds r13-abstract
	md5sum -c r13/release_1v3.md5
	while read -r size file; do \
	    test "$$(stat -c %s $$file)" = "$$size" || { echo "FAIL: $$file is not $$size bytes"; exit 1; }; \
	    echo "$$file: $$size bytes"; \
	done < r13/release_1v3.sizes

# ----------------------------------------------------------------------------
# Own checks of 1.3
# ----------------------------------------------------------------------------
.PHONY: r13-check-census r13-check-census-probe r13-check-abstract r13-check-geometry

R13_CENSUS := $(R13_CHECK)/census/yice_chan.rpt $(R13_CHECK)/census/yice_top.rpt

# Spare census and reach of each final layout
$(R13_CHECK)/census/%.rpt: $(R13_FLOW)/%/7_final.odb scripts/spare_census.tcl scripts/check_spares.py $(R13_SPARES) \
    $(R13_TRIAL_COUNT)
	@mkdir -p $(@D)
	FLOW_LEVEL=$* FLOW_DIR=$(R13_FLOW)/$* $(R13_ENV) FLOW_CHECK_DB=$< CENSUS_DUMP=$(@D)/$*.cells \
	    $(call layout,scripts/spare_census.tcl,$(@D)/$*_dump.log) > /dev/null \
	    || (tail -20 $(@D)/$*_dump.log; exit 1)
	python3 scripts/check_spares.py $* $(@D)/$*.cells $(R13_TRIAL_COUNT) > $@.new \
	    || (cat $@.new; rm -f $@.new; exit 1)
	mv -f $@.new $@
	cat $@

r13-check-census: $(R13_CENSUS)

# The census must fail on a copy of each layout without the group whose
# loss leaves the largest reach. The copy is made in the dump's session.
r13-check-census-probe: $(R13_CENSUS)
	status=0; \
	for level in $(LEVELS); do \
	    group=$$(python3 scripts/check_spares.py --critical-group $(R13_CHECK)/census/$$level.cells) || exit 1; \
	    FLOW_LEVEL=$$level FLOW_CHECK_DB=$(R13_FLOW)/$$level/7_final.odb CENSUS_DROP=$$group \
	        CENSUS_DUMP=$(R13_CHECK)/census/$$level.probe.cells \
	        $(call layout,scripts/spare_census.tcl,$(R13_CHECK)/census/$${level}_probe.log) > /dev/null || exit 1; \
	    if python3 scripts/check_spares.py $$level $(R13_CHECK)/census/$$level.probe.cells $(R13_TRIAL_COUNT) \
	            > $(R13_CHECK)/census/$$level.probe.rpt; then \
	        echo "FAIL: $$level census passes without $$group"; status=1; \
	    else \
	        echo "pass: $$level census fails without $$group"; \
	        grep '^FAIL' $(R13_CHECK)/census/$$level.probe.rpt; \
	    fi; \
	done; \
	exit $$status

# The 1.3 abstract holds the 1.2 abstract's pins and obstructions
r13-check-abstract: $(R13_CHAN)/yice_chan.lef $(R12_CHAN)/yice_chan.lef
	python3 scripts/check_abstract.py $(R12_CHAN)/yice_chan.lef $(R13_CHAN)/yice_chan.lef

# Utilization, geometry and scan of the final layouts, with the spare flops
# counted apart and held to the census
r13-check-geometry: $(R13_CHAN)/7_final.odb $(R13_TOP)/7_final.odb $(R13_CENSUS)
	@mkdir -p $(R13_CHECK)
	status=0; \
	for level in $(LEVELS); do \
	    FLOW_LEVEL=$$level FLOW_DIR=$(R13_FLOW)/$$level FLOW_SDC_DIR=$(R12_SDC) FLOW_CHECK_DB=$(R13_FLOW)/$$level/7_final.odb \
	        SPARE_CENSUS=$(R13_CHECK)/census/$$level.rpt \
	        $(call layout,scripts/check_floorplan.tcl,$(R13_CHECK)/check_floorplan_$$level.log) || status=1; \
	done; \
	exit $$status

# The checks of 1.2, pointed at the final layouts and sources of 1.3
$(R13_CHECK)/yice_chan/netlist.v: $(R13_CHAN)/7_final.odb scripts/export_netlist.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R13_CHAN) FLOW_SDC_DIR=$(R12_SDC) CHECK_DIR=$(@D) FLOW_CHECK_DB=$< \
	    $(call layout,scripts/export_netlist.tcl,$(@D)/export.log) > /dev/null

$(R13_CHECK)/yice_top/netlist.v: $(R13_TOP)/7_final.odb $(R13_CHECK)/yice_chan/netlist.v scripts/export_netlist.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(R13_TOP) FLOW_SDC_DIR=$(R12_SDC) CHECK_DIR=$(@D) FLOW_CHECK_DB=$< \
	    $(call layout,scripts/export_netlist.tcl,$(@D)/export.log) > /dev/null

R13_NETLISTS := $(R13_CHECK)/yice_chan/netlist.v $(R13_CHECK)/yice_top/netlist.v
R13_LEVEL_RTL = $(filter-out $(R13_SRC)/rtl/yice_pll.sv,$(patsubst %,$(R13_SRC)/%,$(RTL)))

.PHONY: r13-check-scan r13-check-reset r13-check-gating r13-check-pairing r13-check-slvt r13-check-power
.PHONY: r13-check-survivors r13-check-kinds r13-check-flat

r13-check-scan: $(CHECKS)/cells.v $(R13_NETLISTS)
	$(CHECK_ENV) CHECK_DIR=$(R13_CHECK)/yice_chan scripts/check_scan.sh yice_chan
	$(CHECK_ENV) CHECK_DIR=$(R13_CHECK)/yice_top scripts/check_scan.sh yice_top

r13-check-reset: $(CHECKS)/cells.v $(R13_NETLISTS) $(R13_SRC)/patched tests/reset_banks_probe.sv
	$(CHECK_ENV) CHECK_DIR=$(R13_CHECK)/reset RESET_SOURCES="$$(printf '%s\n' $(R13_LEVEL_RTL))" \
	    RESET_NETLIST="$(R13_NETLISTS)" RESET_PROBE=tests/reset_banks_probe.sv \
	    scripts/check_reset.sh

r13-check-gating: $(CHECKS)/cells.v $(R13_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(R13_CHECK)/gating GATING_DESIGN=r13/yice_top.json scripts/check_gating.sh

r13-check-pairing: $(CHECKS)/cells.v $(R13_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(R13_CHECK)/pairing PAIRING_DESIGN=r13/yice_top.json \
	    PAIRING_PROBE=$(R13_SRC)/tests/chan_probe.sv scripts/check_pairing.sh

r13-check-survivors: $(CHECKS)/cells.v $(R13_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(R13_CHECK)/survivors SURVIVOR_SOURCES=$(R13_SRC) SURVIVOR_DESIGN=r13/yice_top.json \
	    scripts/check_survivors.sh

r13-check-slvt: $(R13_CHAN)/7_final.odb $(R13_TOP)/7_final.odb
	@mkdir -p $(R13_CHECK)/yice_chan $(R13_CHECK)/yice_top
	FLOW_LEVEL=yice_chan FLOW_DIR=$(R13_CHAN) FLOW_SDC_DIR=$(R12_SDC) FLOW_CHECK_DB=$(R13_CHAN)/7_final.odb \
	    $(call layout,scripts/check_slvt.tcl,$(R13_CHECK)/yice_chan/slvt.log)
	FLOW_LEVEL=yice_top FLOW_DIR=$(R13_TOP) FLOW_SDC_DIR=$(R12_SDC) FLOW_CHECK_DB=$(R13_TOP)/7_final.odb \
	    $(call layout,scripts/check_slvt.tcl,$(R13_CHECK)/yice_top/slvt.log)

r13-check-power: $(CHECKS)/cells.v $(R13_NETLISTS)
	$(CHECK_ENV) CHECK_DIR=$(R13_CHECK)/power POWER_CHAN_DB=$(R13_CHAN)/7_final.odb \
	    POWER_CHAN_SPEF=$(R13_CHAN)/7_final.spef POWER_TOP_DB=$(R13_TOP)/7_final.odb \
	    POWER_TOP_SPEF=$(R13_TOP)/7_final.spef POWER_NETLISTS=$(R13_CHECK) POWER_JOBS=$(FLOW_THREADS) \
	    LAYOUT="$(LAYOUT_RUN)" scripts/check_power.sh

# Cells of the final layouts of 1.2 and 1.3 by kind, the spares as a class
# of their own, and their leakage at TT
r13-check-kinds: $(R12_CHAN)/7_final.odb $(R12_TOP)/7_final.odb $(R13_CHAN)/7_final.odb $(R13_TOP)/7_final.odb \
    $(R13_ABSTRACT)
	@mkdir -p $(R13_CHECK)/kinds
	for release in yice_chan:1v2:$(R12_CHAN) yice_chan:1v3:$(R13_CHAN) yice_top:1v2:$(R12_TOP) yice_top:1v3:$(R13_TOP); do \
	    level=$${release%%:*}; rest=$${release#*:}; name=$${rest%%:*}; folder=$${rest#*:}; \
	    FLOW_LEVEL=$$level FLOW_DIR=$$folder CELL_KINDS_REPORT=$(R13_CHECK)/kinds/$${level}_$$name.rpt \
	        $(call layout,scripts/cell_kinds.tcl,$(R13_CHECK)/kinds/$${level}_$$name.log) > /dev/null || exit 1; \
	    FLOW_LEVEL=$$level FLOW_DIR=$$folder FLOW_SDC_DIR=$(R12_SDC) FLOW_CORNER=tt FLOW_CHECK_DB=$$folder/7_final.odb \
	        $(call layout,scripts/leakage.tcl,$(R13_CHECK)/kinds/leakage_$${level}_$$name.log) | grep -E '^(leakage|ERROR)' \
	        | tee -a $(R13_CHECK)/kinds/$${level}_$$name.rpt | grep -q '^leakage' || exit 1; \
	done

# Flat timing reads the 1.3 sign-off runs of both levels. The spare flops'
# clock pins stand on their tie cells, and their number must equal the
# census: the top's own and four copies of the partition's.
r13-check-flat: $(R13_CENSUS)
	CHECK_DIR=$(R13_CHECK)/flat TOP_DIR=build/signoff/yice_top-1v3 CHAN_DIR=build/signoff/yice_chan-1v3 \
	    SPARE_FLOPS=$$(python3 scripts/check_spares.py --flops $(R13_CENSUS)) \
	    scripts/check_flat.sh signoff

R13_OWN_CHECKS := r13-check-census r13-check-census-probe r13-check-kinds r13-check-scan r13-check-reset \
    r13-check-gating r13-check-pairing r13-check-survivors r13-check-slvt r13-check-power r13-check-geometry \
    r13-check-abstract

# ----------------------------------------------------------------------------
# Handoff views of 1.3
# ----------------------------------------------------------------------------
R13_HANDOFF := $(R13)/handoff
R13_HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(foreach view,.gds .lef .v .spef _spares.txt \
    $(foreach corner,$(CORNERS),_$(corner).lib) $(foreach mode,$(MODES),.$(mode).sdc),$(R13_HANDOFF)/$(level)/$(level)$(view)))

# $(1) level
define r13_handoff
$(R13_HANDOFF)/$(1)/$(1).gds: $(R13_FLOW)/$(1)/7_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(R13_HANDOFF)/$(1)/$(1).v: $(R13_FLOW)/$(1)/7_final.odb
	@mkdir -p $$(@D)
	cp $(R13_FLOW)/$(1)/7_final.v $$@

$(R13_HANDOFF)/$(1)/$(1).spef: $(R13_FLOW)/$(1)/7_final.odb
	@mkdir -p $$(@D)
	cp $(R13_FLOW)/$(1)/7_final.spef $$@

$(R13_HANDOFF)/$(1)/$(1)_spares.txt: $(R13_FLOW)/$(1)/7_final_spares.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(R13_HANDOFF)/$(1)/$(1).%.sdc: $(R13_FLOW)/$(1)/7_final.odb $(R12_SDC)/$(1).%.sdc $(SETUP) flow/handoff_sdc.tcl
	@mkdir -p $$(@D)
	FLOW_LEVEL=$(1) FLOW_DIR=$(R13_FLOW)/$(1) FLOW_SDC_DIR=$(R12_SDC) FLOW_FINAL=7_final FLOW_MODE=$$* HANDOFF_DIR=$$(@D) \
	    $$(call layout,flow/handoff_sdc.tcl,$$(@D)/sdc_$$*.log) > /dev/null
endef

$(foreach level,$(LEVELS),$(eval $(call r13_handoff,$(level))))

$(addprefix $(R13_HANDOFF)/yice_chan/,$(notdir $(R13_ABSTRACT))): $(R13_HANDOFF)/yice_chan/%: $(R13_CHAN)/%
	@mkdir -p $(@D)
	cp $< $@

$(R13_HANDOFF)/yice_top/yice_top.lef: $(R13_TOP)/7_final.odb $(SETUP) flow/top_abstract.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(R13_TOP) FLOW_SDC_DIR=$(R12_SDC) FLOW_FINAL=7_final HANDOFF_DIR=$(@D) \
	    $(call layout,flow/top_abstract.tcl,$(@D)/lef.log) > /dev/null

$(R13_HANDOFF)/yice_top/yice_top_%.lib: $(R13_TOP)/7_final.odb $(R13_ABSTRACT) $(SETUP) flow/top_model.tcl \
    $(R12_SDC)/yice_top.func.sdc
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(R13_TOP) FLOW_SDC_DIR=$(R12_SDC) FLOW_CORNER=$* FLOW_FINAL=7_final HANDOFF_DIR=$(@D) \
	    $(OPENROAD) flow/top_model.tcl > $(@D)/lib_$*.log 2>&1 || (tail -20 $(@D)/lib_$*.log; exit 1)

# The spare lists hold every spare cell of the census.
.PHONY: r13-handoff
r13-handoff: $(R13_HANDOFF_VIEWS) $(PLL_BUILT) $(R13_CENSUS)
	for level in $(LEVELS); do \
	    listed=$$(grep -c '^spare_' $(R13_HANDOFF)/$$level/$${level}_spares.txt); \
	    counted=$$(awk '$$1 == "spare" && $$2 == "cells" {print $$3}' $(R13_CHECK)/census/$$level.rpt); \
	    if [ -n "$$counted" ] && [ "$$listed" = "$$counted" ]; then \
	        echo "ok    $$level: $$listed spare cells listed, as in the census"; \
	    else \
	        echo "FAIL  $$level: $$listed spare cells listed, census $${counted:-missing}"; exit 1; \
	    fi; \
	done
	HANDOFF_ROOT=$(R13_HANDOFF) HANDOFF_STEP=views $(OPENROAD) scripts/check_handoff.tcl
	HANDOFF_ROOT=$(R13_HANDOFF) HANDOFF_STEP=liberty $(TIMER) scripts/check_handoff.tcl
	for level in $(LEVELS); do \
	    HANDOFF_ROOT=$(R13_HANDOFF) HANDOFF_STEP=link HANDOFF_LEVEL=$$level $(OPENROAD) scripts/check_handoff.tcl \
	        || exit 1; \
	done

# ----------------------------------------------------------------------------
# Sign-off of 1.3
# ----------------------------------------------------------------------------
.PHONY: signoff-r13-chan signoff-r13-top

signoff-r13-chan: r13-chan r13-abstract $(R12_CHAN)/1_synth.v $(R13_SRC)/patched
	signoff run signoff/yice_chan_1v3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/yice_chan-1v3

signoff-r13-top: r13-top $(R12_TOP)/1_synth.v signoff-r13-chan $(PLL_BUILT)
	signoff run signoff/yice_top_1v3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/yice_top-1v3

# ----------------------------------------------------------------------------
# Pictures of 1.3
# ----------------------------------------------------------------------------
.PHONY: r13-pictures
R13_PICTURE_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef views/yice_pll.lef $(R13_CHAN)/yice_chan.lef

runs/yice_chan_1v3_spares.png: $(R13_CHAN)/7_final.odb $(R13_ABSTRACT) eco/picture.py
	PICTURE_MARK='^spare_' python3 eco/picture.py $(R13_CHAN)/7_final.def $@ $(R13_PICTURE_LEFS)

runs/yice_top_1v3_spares.png: $(R13_TOP)/7_final.odb $(R13_ABSTRACT) eco/picture.py
	PICTURE_MARK='^spare_' python3 eco/picture.py $(R13_TOP)/7_final.def $@ $(R13_PICTURE_LEFS)

r13-pictures: runs/yice_chan_1v3_spares.png runs/yice_top_1v3_spares.png
