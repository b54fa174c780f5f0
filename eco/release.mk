# ============================================================================
# release.mk  --  release 1.1 as an ECO of the release 1.0 layouts
# ============================================================================
# Release 1.0 is the main flow's build/flow. Release 1.1 takes copies of
# its sources with the patches of eco/ applied, resynthesizes them for
# equivalence and the cell count, and builds its layouts in build/eco from
# the 1.0 final layouts by the scripted ECO stage eco/release.tcl.

ECO       := build/eco
ECO_SRC   := $(ECO)/src
ECO_FLOW  := $(ECO)/flow
ECO_CHAN  := $(ECO_FLOW)/yice_chan
ECO_TOP   := $(ECO_FLOW)/yice_top
ECO_CHECK := $(ECO)/checks
PATCHES   := eco/rtl.patch eco/bench.patch eco/constraints.patch
ECO_SDC   := $(ECO_SRC)/constraints
ECO_RTL   := $(patsubst %,$(ECO_SRC)/%,$(RTL))

.PHONY: eco-src eco-synth eco-chan eco-top eco-gds eco-abstract release-1v0 release-1v1
.PHONY: signoff-eco-chan signoff-eco-top eco-checks eco-handoff eco-pictures

# ----------------------------------------------------------------------------
# Sources of 1.1
# ----------------------------------------------------------------------------
$(ECO_SRC)/src.stamp: $(PATCHES) $(RTL) $(wildcard tb/*.sv tests/*.sv constraints/*.sdc) FORCE
	$(stamp)
$(ECO_SRC)/patched: $(ECO_SRC)/src.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SDC)
	cp -r rtl tb tests constraints $(ECO_SRC)/
	for patch in $(PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(ECO_RTL) $(ECO_SRC)/tb/yice_tb.sv $(foreach level,yice_chan yice_top,$(foreach mode,func shift,$(ECO_SDC)/$(level).$(mode).sdc)): \
    $(ECO_SRC)/patched

eco-src: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# Resynthesis
# ----------------------------------------------------------------------------
# $(1) level
define eco_synth
$(ECO_FLOW)/$(1)/synth.stamp: $(ECO_RTL) $(ECO_SDC)/$(1).func.sdc tools/synth.tcl tools/tools.mk \
    views/yice_pll_ss.lib FORCE
	$$(stamp)
$(ECO_FLOW)/$(1)/1_synth.v: $(ECO_FLOW)/$(1)/synth.stamp
	$$(call synthesize,$(1),$$@,$(ECO_SDC)/$(1).func.sdc,$(ECO_RTL)) > $(ECO_FLOW)/$(1)/1_synth.log 2>&1 \
	    || (tail -20 $(ECO_FLOW)/$(1)/1_synth.log; exit 1)
	python3 scripts/cell_count.py $$@ > $(ECO_FLOW)/$(1)/1_synth_count.rpt
	cat $(ECO_FLOW)/$(1)/1_synth_count.rpt
endef

$(eval $(call eco_synth,yice_chan))
$(eval $(call eco_synth,yice_top))

eco-synth: $(ECO_CHAN)/1_synth.v $(ECO_TOP)/1_synth.v

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# The start is the 1.0 final DEF, read with the 1.1 views. Its timing is
# measured one corner a session before and after the edit.
# $(1) level, $(2) short name, $(3) further start inputs
define eco_stages
$(ECO_FLOW)/$(1)/start.stamp: $(BUILD)/$(1)/7_final.def $(SETUP) eco/start.tcl flow/eco_check.tcl \
    $(ECO_SDC)/$(1).func.sdc $(3) FORCE
	$$(stamp)
$(ECO_FLOW)/$(1)/6_start.odb: $(ECO_FLOW)/$(1)/start.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(ECO_FLOW)/$(1) FLOW_SDC_DIR=$(ECO_SDC) ECO_START_DEF=$(BUILD)/$(1)/7_final.def \
	    $$(call layout,eco/start.tcl,$(ECO_FLOW)/$(1)/6_start.log) > /dev/null \
	    || (tail -20 $(ECO_FLOW)/$(1)/6_start.log; exit 1)
	for corner in ss ff; do \
	    FLOW_LEVEL=$(1) FLOW_DIR=$(ECO_FLOW)/$(1) FLOW_SDC_DIR=$(ECO_SDC) FLOW_CORNER=$$$$corner FLOW_ECO_STATE=6_start \
	        $$(call layout,flow/eco_check.tcl,$(ECO_FLOW)/$(1)/6_start_check_$$$$corner.log) > /dev/null || exit 1; \
	done

$(ECO_FLOW)/$(1)/eco.stamp: $(ECO_FLOW)/$(1)/6_start.odb eco/release.tcl eco/$(2)_edit.tcl eco/report.tcl \
    $(ECO_SDC)/$(1).func.sdc FORCE
	$$(stamp)
$(ECO_FLOW)/$(1)/6_eco.odb: $(ECO_FLOW)/$(1)/eco.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(ECO_FLOW)/$(1) FLOW_SDC_DIR=$(ECO_SDC) ECO_EDIT=eco/$(2)_edit.tcl \
	    $$(call layout,eco/release.tcl,$(ECO_FLOW)/$(1)/6_eco.log) > /dev/null \
	    || (grep -E 'Error|error' $(ECO_FLOW)/$(1)/6_eco.log | tail -20; exit 1)
	for corner in ss ff; do \
	    FLOW_LEVEL=$(1) FLOW_DIR=$(ECO_FLOW)/$(1) FLOW_SDC_DIR=$(ECO_SDC) FLOW_CORNER=$$$$corner FLOW_ECO_STATE=6_eco \
	        $$(call layout,flow/eco_check.tcl,$(ECO_FLOW)/$(1)/6_eco_check_$$$$corner.log) > /dev/null || exit 1; \
	done
	tclsh eco/report.tcl $(1) $(ECO_FLOW)/$(1)
	head -40 $(ECO_FLOW)/$(1)/6_eco_summary.rpt

$(ECO_FLOW)/$(1)/final.stamp: $(ECO_FLOW)/$(1)/6_eco.odb $(SETUP) flow/final.tcl flow/timing.tcl \
    $(ECO_SDC)/$(1).func.sdc FORCE
	$$(stamp)
$(ECO_FLOW)/$(1)/7_final.odb: $(ECO_FLOW)/$(1)/final.stamp
	FLOW_LEVEL=$(1) FLOW_DIR=$(ECO_FLOW)/$(1) FLOW_SDC_DIR=$(ECO_SDC) $$(call layout,flow/final.tcl,$(ECO_FLOW)/$(1)/7_final.log) > /dev/null \
	    || (tail -20 $(ECO_FLOW)/$(1)/7_final.log; exit 1)
	for corner in ss ff; do \
	    FLOW_LEVEL=$(1) FLOW_DIR=$(ECO_FLOW)/$(1) FLOW_SDC_DIR=$(ECO_SDC) FLOW_CORNER=$$$$corner \
	        $$(call layout,flow/timing.tcl,$(ECO_FLOW)/$(1)/7_timing_$$$$corner.log) > /dev/null || exit 1; \
	    cat $(ECO_FLOW)/$(1)/7_timing_$$$${corner}_summary.rpt; \
	done

$(ECO_FLOW)/$(1)/7_final.gds: $(ECO_FLOW)/$(1)/7_final.odb $(4)
	python3 $(KLAYOUT_TECH) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_FLOW)/$(1)/klayout.lyt \
	    --lef-files $(abspath $(TECH_LEF) $(LIBRARY_LEFS) $(5)) --reference-dir $(abspath $(ECO_FLOW)/$(1)) \
	    > $(ECO_FLOW)/$(1)/7_gds.log 2>&1
	GDS_ALLOW_EMPTY="fakeram_256x128|yice_pll" QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) \
	    -rd in_def=$(abspath $(ECO_FLOW)/$(1)/7_final.def) -rd in_files="$(abspath $(CELL_GDS) $(4))" \
	    -rd seal_file="" -rd out_file=$(abspath $$@) -rd tech_file=$(abspath $(ECO_FLOW)/$(1)/klayout.lyt) \
	    -rd layer_map="" -r $(STREAM) >> $(ECO_FLOW)/$(1)/7_gds.log 2>&1 \
	    || (tail -20 $(ECO_FLOW)/$(1)/7_gds.log; exit 1)

eco-$(2): $(ECO_FLOW)/$(1)/7_final.gds
endef

# The partition's 1.1 views, one session a corner, for the top's ECO
ECO_ABSTRACT := $(ECO_CHAN)/yice_chan.lef $(foreach corner,$(CORNERS),$(ECO_CHAN)/yice_chan_$(corner).lib)

$(ECO_CHAN)/abstract.stamp: $(ECO_CHAN)/7_final.odb $(SETUP) flow/chan_abstract.tcl $(ECO_SDC)/yice_chan.func.sdc FORCE
	$(stamp)
$(ECO_ABSTRACT) &: $(ECO_CHAN)/abstract.stamp
	for corner in $(CORNERS); do \
	    FLOW_LEVEL=yice_chan FLOW_DIR=$(ECO_CHAN) FLOW_SDC_DIR=$(ECO_SDC) FLOW_CORNER=$$corner FLOW_FINAL=7_final \
	        $(call layout,flow/chan_abstract.tcl,$(ECO_CHAN)/8_abstract_$$corner.log) > /dev/null || exit 1; \
	done

$(eval $(call eco_stages,yice_chan,chan,,,))
$(eval $(call eco_stages,yice_top,top,$(ECO_ABSTRACT),$(ECO_CHAN)/7_final.gds,$(ECO_CHAN)/yice_chan.lef))

eco-abstract: $(ECO_ABSTRACT)
eco-gds: eco-chan eco-top

# ----------------------------------------------------------------------------
# Release 1.0 rebuilt
# ----------------------------------------------------------------------------
# The final DEF, netlist and SPEF of both levels must equal those of the
# release run of 1.0, whose checksums eco/release_1v0.md5 holds. The GDS
# carries a time stamp, so it is compared by size.
# eco/release_1v0.md5 and eco/release_1v0.sizes were taken from the build of
# the release run of 1.0 (run 24, commit 11f25db).
release-1v0: gds
	md5sum -c eco/release_1v0.md5
	while read -r size file; do \
	    test "$$(stat -c %s $$file)" = "$$size" || { echo "FAIL: $$file is not $$size bytes"; exit 1; }; \
	    echo "$$file: $$size bytes"; \
	done < eco/release_1v0.sizes

# ----------------------------------------------------------------------------
# Release 1.1 rebuilt
# ----------------------------------------------------------------------------
# The final DEF, netlist and SPEF of both levels and the partition's views
# must equal those of the release run of 1.1, whose checksums
# eco/release_1v1.md5 holds; the GDS is compared by size. Both files were
# taken from a rebuild of commit 0f49214 whose ECO records and files were
# equal to those of run 34 (commit 66bab18), and are checked against run 34's
# own files in record R17.
release-1v1: eco-gds eco-abstract
	md5sum -c eco/release_1v1.md5
	while read -r size file; do \
	    test "$$(stat -c %s $$file)" = "$$size" || { echo "FAIL: $$file is not $$size bytes"; exit 1; }; \
	    echo "$$file: $$size bytes"; \
	done < eco/release_1v1.sizes

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURE_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef views/yice_pll.lef $(ECO_CHAN)/yice_chan.lef

runs/yice_chan_eco.png: $(ECO_CHAN)/7_final.odb $(ECO_ABSTRACT) eco/picture.py
	python3 eco/picture.py $(ECO_CHAN)/7_final.def $@ $(PICTURE_LEFS)

runs/yice_top_eco.png: $(ECO_TOP)/7_final.odb $(ECO_ABSTRACT) eco/picture.py
	python3 eco/picture.py $(ECO_TOP)/7_final.def $@ $(PICTURE_LEFS)

runs/yice_chan_1v1_routed.png: $(ECO_CHAN)/7_final.odb flow/picture.tcl
	FLOW_LEVEL=yice_chan FLOW_DIR=$(ECO_CHAN) FLOW_SDC_DIR=$(ECO_SDC) FLOW_PICTURE=$@ FLOW_PICTURE_STAGE=7_final QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) flow/picture.tcl > $(ECO_CHAN)/picture_routed.log 2>&1

runs/yice_top_1v1_routed.png: $(ECO_TOP)/7_final.odb flow/picture.tcl
	FLOW_LEVEL=yice_top FLOW_DIR=$(ECO_TOP) FLOW_SDC_DIR=$(ECO_SDC) FLOW_PICTURE=$@ FLOW_PICTURE_STAGE=7_final QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) flow/picture.tcl > $(ECO_TOP)/picture_routed.log 2>&1

eco-pictures: runs/yice_chan_eco.png runs/yice_top_eco.png runs/yice_chan_1v1_routed.png runs/yice_top_1v1_routed.png

# ----------------------------------------------------------------------------
# Own checks on the 1.1 layouts
# ----------------------------------------------------------------------------
# The checks of the main flow, pointed at the final layouts of the ECO and
# at the patched sources. Scan, reset, SLVT and the floorplan read the final
# stage, since the ECO has no placement stage of its own.
ECO_LEVEL_RTL = $(filter-out $(ECO_SRC)/rtl/yice_pll.sv,$(ECO_RTL))

$(ECO_CHECK)/yice_chan/netlist.v: $(ECO_CHAN)/7_final.odb scripts/export_netlist.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_chan FLOW_DIR=$(ECO_CHAN) FLOW_SDC_DIR=$(ECO_SDC) CHECK_DIR=$(@D) FLOW_CHECK_DB=$< \
	    $(call layout,scripts/export_netlist.tcl,$(@D)/export.log) > /dev/null

$(ECO_CHECK)/yice_top/netlist.v: $(ECO_TOP)/7_final.odb $(ECO_CHECK)/yice_chan/netlist.v scripts/export_netlist.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(ECO_TOP) FLOW_SDC_DIR=$(ECO_SDC) CHECK_DIR=$(@D) FLOW_CHECK_DB=$< \
	    $(call layout,scripts/export_netlist.tcl,$(@D)/export.log) > /dev/null

ECO_NETLISTS := $(ECO_CHECK)/yice_chan/netlist.v $(ECO_CHECK)/yice_top/netlist.v

.PHONY: eco-check-scan eco-check-reset eco-check-gating eco-check-pairing eco-check-slvt eco-check-power
.PHONY: eco-check-geometry eco-check-flat

eco-check-scan: $(CHECKS)/cells.v $(ECO_NETLISTS)
	$(CHECK_ENV) CHECK_DIR=$(ECO_CHECK)/yice_chan scripts/check_scan.sh yice_chan
	$(CHECK_ENV) CHECK_DIR=$(ECO_CHECK)/yice_top scripts/check_scan.sh yice_top

eco-check-reset: $(CHECKS)/cells.v $(ECO_NETLISTS) $(ECO_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(ECO_CHECK)/reset RESET_SOURCES="$$(printf '%s\n' $(ECO_LEVEL_RTL))" \
	    RESET_NETLIST="$(ECO_NETLISTS)" \
	    scripts/check_reset.sh

eco-check-gating: $(CHECKS)/cells.v $(ECO_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(ECO_CHECK)/gating GATING_DESIGN=eco/yice_top.json scripts/check_gating.sh

eco-check-pairing: $(CHECKS)/cells.v $(ECO_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(ECO_CHECK)/pairing PAIRING_DESIGN=eco/yice_top.json \
	    PAIRING_PROBE=$(ECO_SRC)/tests/chan_probe.sv scripts/check_pairing.sh

eco-check-slvt: $(ECO_CHAN)/7_final.odb $(ECO_TOP)/7_final.odb
	@mkdir -p $(ECO_CHECK)/yice_chan $(ECO_CHECK)/yice_top
	FLOW_LEVEL=yice_chan FLOW_DIR=$(ECO_CHAN) FLOW_SDC_DIR=$(ECO_SDC) FLOW_CHECK_DB=$(ECO_CHAN)/7_final.odb \
	    $(call layout,scripts/check_slvt.tcl,$(ECO_CHECK)/yice_chan/slvt.log)
	FLOW_LEVEL=yice_top FLOW_DIR=$(ECO_TOP) FLOW_SDC_DIR=$(ECO_SDC) FLOW_CHECK_DB=$(ECO_TOP)/7_final.odb \
	    $(call layout,scripts/check_slvt.tcl,$(ECO_CHECK)/yice_top/slvt.log)

eco-check-power: $(CHECKS)/cells.v $(ECO_NETLISTS)
	$(CHECK_ENV) CHECK_DIR=$(ECO_CHECK)/power POWER_CHAN_DB=$(ECO_CHAN)/7_final.odb \
	    POWER_CHAN_SPEF=$(ECO_CHAN)/7_final.spef POWER_TOP_DB=$(ECO_TOP)/7_final.odb \
	    POWER_TOP_SPEF=$(ECO_TOP)/7_final.spef POWER_NETLISTS=$(ECO_CHECK) POWER_JOBS=$(FLOW_THREADS) \
	    LAYOUT="$(LAYOUT_RUN)" scripts/check_power.sh

eco-check-geometry: $(ECO_CHAN)/7_final.odb $(ECO_TOP)/7_final.odb
	@mkdir -p $(ECO_CHECK)
	status=0; \
	FLOW_LEVEL=yice_chan FLOW_DIR=$(ECO_CHAN) FLOW_SDC_DIR=$(ECO_SDC) FLOW_CHECK_DB=$(ECO_CHAN)/7_final.odb \
	    $(call layout,scripts/check_floorplan.tcl,$(ECO_CHECK)/check_floorplan_chan.log) || status=1; \
	FLOW_LEVEL=yice_top FLOW_DIR=$(ECO_TOP) FLOW_SDC_DIR=$(ECO_SDC) FLOW_CHECK_DB=$(ECO_TOP)/7_final.odb \
	    $(call layout,scripts/check_floorplan.tcl,$(ECO_CHECK)/check_floorplan_top.log) || status=1; \
	exit $$status

# Flat timing reads the 1.1 sign-off runs of both levels.
eco-check-flat:
	CHECK_DIR=$(ECO_CHECK)/flat TOP_DIR=build/signoff/yice_top-1v1 CHAN_DIR=build/signoff/yice_chan-1v1 \
	    scripts/check_flat.sh signoff

# The tests that kill the top's surviving mutants (mutant 25: the bypass
# clock test), each seen passing on the 1.1 sources and failing on its mutant.
.PHONY: eco-check-survivors
eco-check-survivors: $(CHECKS)/cells.v $(ECO_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(ECO_CHECK)/survivors SURVIVOR_SOURCES=$(ECO_SRC) SURVIVOR_DESIGN=eco/yice_top.json \
	    scripts/check_survivors.sh

ECO_OWN_CHECKS := eco-check-scan eco-check-reset eco-check-gating eco-check-pairing eco-check-slvt \
    eco-check-power eco-check-geometry

# ----------------------------------------------------------------------------
# Handoff views of 1.1
# ----------------------------------------------------------------------------
ECO_HANDOFF := $(ECO)/handoff
ECO_HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(foreach view,.gds .lef .v .spef \
    $(foreach corner,$(CORNERS),_$(corner).lib) $(foreach mode,$(MODES),.$(mode).sdc),$(ECO_HANDOFF)/$(level)/$(level)$(view)))

# $(1) level
define eco_handoff
$(ECO_HANDOFF)/$(1)/$(1).gds: $(ECO_FLOW)/$(1)/7_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(ECO_HANDOFF)/$(1)/$(1).v: $(ECO_FLOW)/$(1)/7_final.odb
	@mkdir -p $$(@D)
	cp $(ECO_FLOW)/$(1)/7_final.v $$@

$(ECO_HANDOFF)/$(1)/$(1).spef: $(ECO_FLOW)/$(1)/7_final.odb
	@mkdir -p $$(@D)
	cp $(ECO_FLOW)/$(1)/7_final.spef $$@

$(ECO_HANDOFF)/$(1)/$(1).%.sdc: $(ECO_FLOW)/$(1)/7_final.odb $(ECO_SDC)/$(1).%.sdc $(SETUP) flow/handoff_sdc.tcl
	@mkdir -p $$(@D)
	FLOW_LEVEL=$(1) FLOW_DIR=$(ECO_FLOW)/$(1) FLOW_SDC_DIR=$(ECO_SDC) FLOW_FINAL=7_final FLOW_MODE=$$* HANDOFF_DIR=$$(@D) \
	    $$(call layout,flow/handoff_sdc.tcl,$$(@D)/sdc_$$*.log) > /dev/null
endef

$(foreach level,$(LEVELS),$(eval $(call eco_handoff,$(level))))

$(addprefix $(ECO_HANDOFF)/yice_chan/,$(notdir $(ECO_ABSTRACT))): $(ECO_HANDOFF)/yice_chan/%: $(ECO_CHAN)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/yice_top/yice_top.lef: $(ECO_TOP)/7_final.odb $(SETUP) flow/top_abstract.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(ECO_TOP) FLOW_SDC_DIR=$(ECO_SDC) FLOW_FINAL=7_final HANDOFF_DIR=$(@D) \
	    $(call layout,flow/top_abstract.tcl,$(@D)/lef.log) > /dev/null

$(ECO_HANDOFF)/yice_top/yice_top_%.lib: $(ECO_TOP)/7_final.odb $(ECO_ABSTRACT) $(SETUP) flow/top_model.tcl \
    $(ECO_SDC)/yice_top.func.sdc
	@mkdir -p $(@D)
	FLOW_LEVEL=yice_top FLOW_DIR=$(ECO_TOP) FLOW_SDC_DIR=$(ECO_SDC) FLOW_CORNER=$* FLOW_FINAL=7_final HANDOFF_DIR=$(@D) \
	    $(OPENROAD) flow/top_model.tcl > $(@D)/lib_$*.log 2>&1 || (tail -20 $(@D)/lib_$*.log; exit 1)

eco-handoff: $(ECO_HANDOFF_VIEWS) $(PLL_BUILT)
	HANDOFF_ROOT=$(ECO_HANDOFF) HANDOFF_STEP=views $(OPENROAD) scripts/check_handoff.tcl
	HANDOFF_ROOT=$(ECO_HANDOFF) HANDOFF_STEP=liberty $(TIMER) scripts/check_handoff.tcl
	for level in $(LEVELS); do \
	    HANDOFF_ROOT=$(ECO_HANDOFF) HANDOFF_STEP=link HANDOFF_LEVEL=$$level $(OPENROAD) scripts/check_handoff.tcl \
	        || exit 1; \
	done

# ----------------------------------------------------------------------------
# Sign-off of 1.1
# ----------------------------------------------------------------------------
# make signoff builds release 1.0 again, shows it equal to the layout that
# was signed off, runs the ECO and signs 1.1 off at both levels with every
# own check. signoff-1v0 signs release 1.0 off as before.
signoff-eco-chan: eco-chan $(ECO_CHAN)/1_synth.v $(ECO_SRC)/patched
	signoff run signoff/yice_chan_1v1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/yice_chan-1v1

signoff-eco-top: eco-top $(ECO_TOP)/1_synth.v signoff-eco-chan $(PLL_BUILT)
	signoff run signoff/yice_top_1v1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/yice_top-1v1
