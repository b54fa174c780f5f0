# ============================================================================
# release.mk  --  release 1.4, skip hold-off by a metal-only ECO of the top
# ============================================================================
# Release 1.4 takes the final top of 1.3 and connects spare cells into the
# skip hold-off at the four decision ports, in metal and via layers only, in
# build/r14. The partition is that of 1.3 with its 1.3 views.

R14       := build/r14
R14_SRC   := $(R14)/src
R14_FLOW  := $(R14)/flow
R14_CHAN  := $(R14_FLOW)/yice_chan
R14_TOP   := $(R14_FLOW)/yice_top
R14_CHECK := $(R14)/checks
R14_PATCHES := r14/rtl.patch $(wildcard r14/bench.patch)
R14_RTL   := $(patsubst %,$(R14_SRC)/%,$(RTL))
R14_ENV    = FLOW_SDC_DIR=$(R12_SDC) FLOW_HOOKS=$(LAYOUT_HOOKS)
R14_TOP_ENV = FLOW_LEVEL=yice_top FLOW_DIR=$(R14_TOP) $(R14_ENV)
R14_EDIT  := r14/assign.py r14/holdoff_gates.txt
R14_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

.PHONY: r14-src r14-synth r14-edit r14-route r14-top r14-spare-list

# ----------------------------------------------------------------------------
# Sources and synthesis
# ----------------------------------------------------------------------------
$(R14_SRC)/src.stamp: $(R13_SRC)/patched $(R14_PATCHES) FORCE
	@mkdir -p $(@D)
	@(cd $(R13_SRC) && find rtl tb tests constraints -type f | sort | xargs md5sum; cd $(CURDIR) && md5sum $(R14_PATCHES) /dev/null) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
$(R14_SRC)/patched: $(R14_SRC)/src.stamp
	rm -rf $(R14_SRC)/rtl $(R14_SRC)/tb $(R14_SRC)/tests $(R14_SRC)/constraints
	cp -r $(R13_SRC)/rtl $(R13_SRC)/tb $(R13_SRC)/tests $(R13_SRC)/constraints $(R14_SRC)/
	for patch in $(R14_PATCHES); do patch -s -p1 -d $(R14_SRC) < $$patch || exit 1; done
	touch $@

$(R14_RTL): $(R14_SRC)/patched

r14-src: $(R14_SRC)/patched

# The top's settings of 1.1 to 1.3, for equivalence only
$(R14_TOP)/synth.stamp: $(R14_RTL) $(R12_SDC)/yice_top.func.sdc tools/synth.tcl tools/tools.mk views/yice_pll_ss.lib FORCE
	$(stamp)
$(R14_TOP)/1_synth.v: $(R14_TOP)/synth.stamp
	$(call synthesize,yice_top,$@,$(R12_SDC)/yice_top.func.sdc,$(R14_RTL)) > $(R14_TOP)/1_synth.log 2>&1 \
	    || (tail -20 $(R14_TOP)/1_synth.log; exit 1)
	python3 scripts/cell_count.py $@ > $(R14_TOP)/1_synth_count.rpt
	cat $(R14_TOP)/1_synth_count.rpt

r14-synth: $(R14_TOP)/1_synth.v

# ----------------------------------------------------------------------------
# The 1.3 partition views, read by the top's stages
# ----------------------------------------------------------------------------
R14_CHAN_VIEWS := $(addprefix $(R14_CHAN)/,$(notdir $(R13_ABSTRACT)))

$(R14_CHAN_VIEWS): $(R14_CHAN)/%: $(R13_CHAN)/%
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Start, edits and routing
# ----------------------------------------------------------------------------
$(R14_TOP)/start.stamp: $(R13_TOP)/7_final.def $(R14_CHAN_VIEWS) $(SETUP) eco/start.tcl FORCE
	$(stamp)
$(R14_TOP)/6_start.odb: $(R14_TOP)/start.stamp
	$(R14_TOP_ENV) ECO_START_DEF=$(R13_TOP)/7_final.def \
	    $(call layout,eco/start.tcl,$(R14_TOP)/6_start.log) > /dev/null || (tail -20 $(R14_TOP)/6_start.log; exit 1)

# Every gate of the change on a spare of its kind, the four ports together
$(R14_TOP)/assign.stamp: $(R13_TOP)/7_final.def $(R13_TOP)/7_final.v $(R14_EDIT) FORCE
	$(stamp)
$(R14_TOP)/edits.txt $(R14_TOP)/table.txt &: $(R14_TOP)/assign.stamp
	python3 r14/assign.py $(R13_TOP)/7_final.v $(R13_TOP)/7_final.def r14/holdoff_gates.txt $(R14_CELL_LEFS) \
	    --edits $(R14_TOP)/edits.txt --table $(R14_TOP)/table.txt

# The edit alone, for its timing with estimated wires
$(R14_TOP)/edit.stamp: $(R14_TOP)/6_start.odb $(R14_TOP)/edits.txt r14/edit.tcl r14/edits.tcl FORCE
	$(stamp)
$(R14_TOP)/6_edit.odb: $(R14_TOP)/edit.stamp
	$(R14_TOP_ENV) $(call layout,r14/edit.tcl,$(R14_TOP)/6_edit.log) > /dev/null || (tail -20 $(R14_TOP)/6_edit.log; exit 1)
	grep '^edit:' $(R14_TOP)/6_edit.log

# Slack of every tapped net and port endpoint: 1.3 extracted, then 1.3 and
# the edit with wires estimated from the placement. The edit stops when a
# register that it takes into use fails there.
R14_TAPS := $(foreach corner,ss ff,$(R14_TOP)/taps_1v3_$(corner).rpt $(R14_TOP)/taps_6_start_$(corner).rpt \
    $(R14_TOP)/taps_6_edit_$(corner).rpt)

$(R14_TOP)/taps.stamp: $(R14_TOP)/6_edit.odb $(R13_TOP)/7_final.spef $(R14_TOP)/table.txt r14/edit_timing.tcl FORCE
	$(stamp)
$(R14_TAPS) &: $(R14_TOP)/taps.stamp
	for corner in ss ff; do \
	    $(R14_TOP_ENV) FLOW_CORNER=$$corner TIMING_DB=$(R13_TOP)/7_final.odb TIMING_SPEF=$(R13_TOP)/7_final.spef \
	        TIMING_TAPS=$(R14_TOP)/table.txt TIMING_REPORT=$(R14_TOP)/taps_1v3_$$corner.rpt \
	        $(call layout,r14/edit_timing.tcl,$(R14_TOP)/taps_1v3_$$corner.log) > /dev/null || exit 1; \
	    for state in 6_start 6_edit; do \
	        $(R14_TOP_ENV) FLOW_CORNER=$$corner TIMING_DB=$(R14_TOP)/$$state.odb TIMING_TAPS=$(R14_TOP)/table.txt \
	            TIMING_REPORT=$(R14_TOP)/taps_$${state}_$$corner.rpt \
	            $(call layout,r14/edit_timing.tcl,$(R14_TOP)/taps_$${state}_$$corner.log) > /dev/null || exit 1; \
	    done; \
	done
	awk '$$2 == "new" && ($$5 < 0 || $$6 < 0) {print "FAIL: " FILENAME ": " $$0; bad = 1} END {exit bad}' \
	    $(R14_TOP)/taps_6_edit_ss.rpt $(R14_TOP)/taps_6_edit_ff.rpt
	grep -h '^worst' $(R14_TAPS)

r14-edit: $(R14_TAPS)

# Only the touched nets are routed again
$(R14_TOP)/route.stamp: $(R14_TOP)/6_start.odb $(R14_TOP)/edits.txt r14/route.tcl r14/edits.tcl $(R14_TAPS) FORCE
	$(stamp)
$(R14_TOP)/6_route.odb: $(R14_TOP)/route.stamp
	$(R14_TOP_ENV) $(call layout,r14/route.tcl,$(R14_TOP)/6_route.log) > /dev/null \
	    || (grep -E 'ERROR|Error' $(R14_TOP)/6_route.log | tail -20; exit 1)
	grep '^route:' $(R14_TOP)/6_route.log

r14-route: $(R14_TOP)/6_route.odb

# Extracted timing and limits at SS and FF. Repair would need cells, which
# a metal-only change does not have beyond the spare buffers and inverters,
# so a failure stops the stage.
$(R14_TOP)/eco.stamp: $(R14_TOP)/6_route.odb $(SETUP) flow/eco_check.tcl $(R12_SDC)/yice_top.func.sdc FORCE
	$(stamp)
$(R14_TOP)/6_eco.odb: $(R14_TOP)/eco.stamp
	for corner in ss ff; do \
	    $(R14_TOP_ENV) FLOW_CORNER=$$corner FLOW_ECO_STATE=6_route \
	        $(call layout,flow/eco_check.tcl,$(R14_TOP)/6_eco_check_route_$$corner.log) > /dev/null || exit 1; \
	    grep '^eco check' $(R14_TOP)/6_eco_check_route_$$corner.log; \
	    grep -q 'check 6_route [a-z]*: 0 setup and 0 hold endpoints failing' $(R14_TOP)/6_eco_check_route_$$corner.log \
	        && grep -q 'max slew fails 0' $(R14_TOP)/6_eco_check_route_$$corner.log \
	        && grep -q 'max cap fails 0' $(R14_TOP)/6_eco_check_route_$$corner.log \
	        || { echo "FAIL: the routed edit misses a limit at $$corner and needs repair"; exit 1; }; \
	done
	cp $(R14_TOP)/6_route.odb $@

# Views and final timing at SS and FF
$(R14_TOP)/final.stamp: $(R14_TOP)/6_eco.odb $(SETUP) r14/final.tcl flow/timing.tcl $(R12_SDC)/yice_top.func.sdc FORCE
	$(stamp)
$(R14_TOP)/7_final.odb: $(R14_TOP)/final.stamp
	$(R14_TOP_ENV) $(call layout,r14/final.tcl,$(R14_TOP)/7_final.log) > /dev/null || (tail -20 $(R14_TOP)/7_final.log; exit 1)
	for corner in ss ff; do \
	    $(R14_TOP_ENV) FLOW_CORNER=$$corner $(call layout,flow/timing.tcl,$(R14_TOP)/7_timing_$$corner.log) > /dev/null \
	        || exit 1; \
	    cat $(R14_TOP)/7_timing_$${corner}_summary.rpt; \
	done

$(R14_TOP)/7_final_spares.txt: $(R14_TOP)/7_final.odb $(R14_TOP)/table.txt r14/spare_list.tcl r13/settings.tcl
	$(R14_TOP_ENV) $(call layout,r14/spare_list.tcl,$(R14_TOP)/7_spare_list.log) > /dev/null \
	    || (tail -20 $(R14_TOP)/7_spare_list.log; exit 1)
	grep '^spare list:' $(R14_TOP)/7_spare_list.log

$(R14_TOP)/7_final.gds: $(R14_TOP)/7_final.odb $(R13_CHAN)/7_final.gds
	python3 $(KLAYOUT_TECH) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(R14_TOP)/klayout.lyt \
	    --lef-files $(abspath $(TECH_LEF) $(LIBRARY_LEFS) $(R14_CHAN)/yice_chan.lef) --reference-dir $(abspath $(R14_TOP)) \
	    > $(R14_TOP)/7_gds.log 2>&1
	GDS_ALLOW_EMPTY="fakeram_256x128|yice_pll" QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=yice_top \
	    -rd in_def=$(abspath $(R14_TOP)/7_final.def) -rd in_files="$(abspath $(CELL_GDS) $(R13_CHAN)/7_final.gds)" \
	    -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(R14_TOP)/klayout.lyt) \
	    -rd layer_map="" -r $(STREAM) >> $(R14_TOP)/7_gds.log 2>&1 \
	    || (tail -20 $(R14_TOP)/7_gds.log; exit 1)

r14-top: $(R14_TOP)/7_final.gds
r14-spare-list: $(R14_TOP)/7_final_spares.txt

# ----------------------------------------------------------------------------
# Release 1.4 rebuilt
# ----------------------------------------------------------------------------
# The final DEF, netlist and SPEF of the top must equal those of the release
# run of 1.4, whose checksums r14/release_1v4.md5 holds; the GDS is
# compared by size.
.PHONY: release-1v4
release-1v4: r14-top
	md5sum -c r14/release_1v4.md5
	while read -r size file; do \
	    test "$$(stat -c %s $$file)" = "$$size" || { echo "FAIL: $$file is not $$size bytes"; exit 1; }; \
	    echo "$$file: $$size bytes"; \
	done < r14/release_1v4.sizes

# ----------------------------------------------------------------------------
# Own checks of 1.4
# ----------------------------------------------------------------------------
.PHONY: r14-check-census r14-check-census-probe r14-check-scan r14-check-geometry r14-check-xor r14-check-xor-probe
.PHONY: r14-check-reset r14-check-gating r14-check-pairing r14-check-survivors r14-check-slvt r14-check-power
.PHONY: r14-check-kinds r14-check-flat r14-check-miss

R14_CENSUS := $(R14_CHECK)/census/yice_top.rpt

# Every spare at its 1.3 place and cell, those in use on the edits table's
# nets, the rest tied
$(R14_CHECK)/census/yice_top.cells: $(R14_TOP)/7_final.odb scripts/spare_census.tcl r13/settings.tcl r13/clock_leaf.tcl
	@mkdir -p $(@D)
	$(R14_TOP_ENV) FLOW_CHECK_DB=$< CENSUS_DUMP=$@ \
	    $(call layout,scripts/spare_census.tcl,$(@D)/yice_top_dump.log) > /dev/null || (tail -20 $(@D)/yice_top_dump.log; exit 1)

$(R14_CENSUS): $(R14_CHECK)/census/yice_top.cells $(R13_CHECK)/census/yice_top.rpt $(R14_TOP)/table.txt r14/check_census.py \
    scripts/check_spares.py
	python3 r14/check_census.py $< $(R13_CHECK)/census/yice_top.cells $(R14_TOP)/table.txt > $@.new \
	    || (cat $@.new; rm -f $@.new; exit 1)
	mv -f $@.new $@
	cat $@

r14-check-census: $(R14_CENSUS)

# The census must fail on the 1.3 layout, whose spares are all tied
r14-check-census-probe: $(R14_CENSUS)
	if python3 r14/check_census.py $(R13_CHECK)/census/yice_top.cells $(R13_CHECK)/census/yice_top.cells \
	        $(R14_TOP)/table.txt > $(R14_CHECK)/census/probe.rpt; then \
	    echo "FAIL: the 1.4 census passes on the 1.3 layout"; exit 1; \
	else \
	    echo "pass: the 1.4 census fails on the 1.3 layout"; grep '^FAIL' $(R14_CHECK)/census/probe.rpt; \
	fi

# Netlists: the 1.4 top beside the 1.3 partition
$(R14_CHECK)/yice_chan/netlist.v: $(R13_CHECK)/yice_chan/netlist.v
	@mkdir -p $(@D)
	cp $(R13_CHECK)/yice_chan/netlist.v $(R13_CHECK)/yice_chan/chains.txt $(@D)/

$(R14_CHECK)/yice_top/netlist.v: $(R14_TOP)/7_final.odb $(R14_CHECK)/yice_chan/netlist.v scripts/export_netlist.tcl
	@mkdir -p $(@D)
	$(R14_TOP_ENV) CHECK_DIR=$(@D) FLOW_CHECK_DB=$< \
	    $(call layout,scripts/export_netlist.tcl,$(@D)/export.log) > /dev/null

R14_NETLISTS := $(R14_CHECK)/yice_chan/netlist.v $(R14_CHECK)/yice_top/netlist.v
R14_LEVEL_RTL = $(filter-out $(R14_SRC)/rtl/yice_pll.sv,$(patsubst %,$(R14_SRC)/%,$(RTL)))

# Chains of 1.3 plus the spare flops in use, and a shift through each
r14-check-scan: $(CHECKS)/cells.v $(R14_NETLISTS) $(R13_NETLISTS) $(R14_CENSUS)
	python3 r14/check_chains.py $(R13_CHECK)/yice_top/chains.txt $(R14_CHECK)/yice_top/chains.txt $(R14_CENSUS)
	$(CHECK_ENV) CHECK_DIR=$(R14_CHECK)/yice_top scripts/check_scan.sh yice_top

r14-check-geometry: $(R14_TOP)/7_final.odb $(R14_CENSUS)
	$(R14_TOP_ENV) FLOW_CHECK_DB=$(R14_TOP)/7_final.odb SPARE_CENSUS=$(R14_CENSUS) \
	    $(call layout,scripts/check_floorplan.tcl,$(R14_CHECK)/check_floorplan_yice_top.log)

# Metal and via layers only, and nothing over the PLL
$(R14_CHECK)/xor.rpt: $(R13_TOP)/7_final.gds $(R14_TOP)/7_final.gds r14/layout_xor.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) r14/layout_xor.py $(R13_TOP)/7_final.gds $(R14_TOP)/7_final.gds yice_top $@.new \
	    || (rm -f $@.new; exit 1)
	mv -f $@.new $@

r14-check-xor: $(R14_CHECK)/xor.rpt

# The XOR must fail between the 1.2 and 1.3 tops, which differ in their
# base layers by the spares
r14-check-xor-probe: $(R12_TOP)/7_final.gds $(R13_TOP)/7_final.gds r14/layout_xor.py
	@mkdir -p $(R14_CHECK)
	if $(PYTHON_EXE) r14/layout_xor.py $(R12_TOP)/7_final.gds $(R13_TOP)/7_final.gds yice_top \
	        $(R14_CHECK)/xor_probe.rpt > /dev/null; then \
	    echo "FAIL: the layout XOR passes between the 1.2 and 1.3 tops"; exit 1; \
	else \
	    echo "pass: the layout XOR fails between the 1.2 and 1.3 tops"; grep '^FAIL' $(R14_CHECK)/xor_probe.rpt; \
	fi

# The checks of 1.3, pointed at the 1.4 top and sources
r14-check-reset: $(CHECKS)/cells.v $(R14_NETLISTS) $(R14_SRC)/patched tests/reset_banks_probe.sv
	$(CHECK_ENV) CHECK_DIR=$(R14_CHECK)/reset RESET_SOURCES="$$(printf '%s\n' $(R14_LEVEL_RTL))" \
	    RESET_NETLIST="$(R14_NETLISTS)" RESET_PROBE=tests/reset_banks_probe.sv \
	    scripts/check_reset.sh

r14-check-gating: $(CHECKS)/cells.v $(R14_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(R14_CHECK)/gating GATING_DESIGN=r14/yice_top.json scripts/check_gating.sh

r14-check-pairing: $(CHECKS)/cells.v $(R14_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(R14_CHECK)/pairing PAIRING_DESIGN=r14/yice_top.json \
	    PAIRING_PROBE=$(R14_SRC)/tests/chan_probe.sv scripts/check_pairing.sh

r14-check-survivors: $(CHECKS)/cells.v $(R14_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(R14_CHECK)/survivors SURVIVOR_SOURCES=$(R14_SRC) SURVIVOR_DESIGN=r14/yice_top.json \
	    scripts/check_survivors.sh

r14-check-slvt: $(R14_TOP)/7_final.odb
	@mkdir -p $(R14_CHECK)/yice_top
	$(R14_TOP_ENV) FLOW_CHECK_DB=$(R14_TOP)/7_final.odb \
	    $(call layout,scripts/check_slvt.tcl,$(R14_CHECK)/yice_top/slvt.log)

r14-check-power: $(CHECKS)/cells.v $(R14_NETLISTS)
	$(CHECK_ENV) CHECK_DIR=$(R14_CHECK)/power POWER_CHAN_DB=$(R13_CHAN)/7_final.odb \
	    POWER_CHAN_SPEF=$(R13_CHAN)/7_final.spef POWER_TOP_DB=$(R14_TOP)/7_final.odb \
	    POWER_TOP_SPEF=$(R14_TOP)/7_final.spef POWER_NETLISTS=$(R14_CHECK) POWER_JOBS=$(FLOW_THREADS) \
	    LAYOUT="$(LAYOUT_RUN)" scripts/check_power.sh

# Cells of the 1.3 and 1.4 tops by kind, spares as a class of their own
r14-check-kinds: $(R13_TOP)/7_final.odb $(R14_TOP)/7_final.odb $(R14_CHAN_VIEWS)
	@mkdir -p $(R14_CHECK)/kinds
	for release in 1v3:$(R13_TOP) 1v4:$(R14_TOP); do \
	    name=$${release%%:*}; folder=$${release#*:}; \
	    FLOW_LEVEL=yice_top FLOW_DIR=$$folder CELL_KINDS_REPORT=$(R14_CHECK)/kinds/yice_top_$$name.rpt \
	        $(call layout,scripts/cell_kinds.tcl,$(R14_CHECK)/kinds/yice_top_$$name.log) > /dev/null || exit 1; \
	done

# Flat timing reads the sign-off runs of the 1.4 top and the 1.3 partition.
# The spare flops still tied stand apart: the top's and four copies of the
# partition's.
r14-check-flat: $(R14_CENSUS) $(R13_CENSUS)
	CHECK_DIR=$(R14_CHECK)/flat TOP_DIR=build/signoff/yice_top-1v4 CHAN_DIR=build/signoff/yice_chan-1v3 \
	    SPARE_FLOPS=$$(python3 scripts/check_spares.py --flops $(R13_CHECK)/census/yice_chan.rpt $(R14_CENSUS)) \
	    scripts/check_flat.sh signoff

R14_OWN_CHECKS := r14-check-census r14-check-census-probe r14-check-scan r14-check-geometry r14-check-xor \
    r14-check-xor-probe r14-check-reset r14-check-gating r14-check-pairing r14-check-survivors r14-check-slvt \
    r14-check-power r14-check-kinds r14-check-miss r14-check-port-timing r13-check-census r13-check-abstract

# ----------------------------------------------------------------------------
# Handoff views of 1.4
# ----------------------------------------------------------------------------
# The partition's are those of 1.3.
R14_HANDOFF := $(R14)/handoff
R14_HANDOFF_VIEWS := $(foreach view,.gds .lef .v .spef _spares.txt $(foreach corner,$(CORNERS),_$(corner).lib) \
    $(foreach mode,$(MODES),.$(mode).sdc),$(R14_HANDOFF)/yice_chan/yice_chan$(view)) \
    $(foreach view,.gds .lef .v .def .spef _spares.txt _chains.txt $(foreach corner,$(CORNERS),_$(corner).lib) \
    $(foreach mode,$(MODES),.$(mode).sdc),$(R14_HANDOFF)/yice_top/yice_top$(view))

$(R14_HANDOFF)/yice_chan/%: $(R13_HANDOFF)/yice_chan/%
	@mkdir -p $(@D)
	cp $< $@

$(R14_HANDOFF)/yice_top/yice_top.gds: $(R14_TOP)/7_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(R14_HANDOFF)/yice_top/yice_top.v $(R14_HANDOFF)/yice_top/yice_top.def $(R14_HANDOFF)/yice_top/yice_top.spef: \
    $(R14_HANDOFF)/yice_top/yice_top.%: $(R14_TOP)/7_final.odb
	@mkdir -p $(@D)
	cp $(R14_TOP)/7_final.$* $@

$(R14_HANDOFF)/yice_top/yice_top_spares.txt: $(R14_TOP)/7_final_spares.txt
	@mkdir -p $(@D)
	cp $< $@

$(R14_HANDOFF)/yice_top/yice_top_chains.txt: $(R14_CHECK)/yice_top/netlist.v
	@mkdir -p $(@D)
	cp $(R14_CHECK)/yice_top/chains.txt $@

$(R14_HANDOFF)/yice_top/yice_top.%.sdc: $(R14_TOP)/7_final.odb $(R12_SDC)/yice_top.%.sdc $(SETUP) flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(R14_TOP_ENV) FLOW_FINAL=7_final FLOW_MODE=$* HANDOFF_DIR=$(@D) \
	    $(call layout,flow/handoff_sdc.tcl,$(@D)/sdc_$*.log) > /dev/null

$(R14_HANDOFF)/yice_top/yice_top.lef: $(R14_TOP)/7_final.odb $(SETUP) flow/top_abstract.tcl
	@mkdir -p $(@D)
	$(R14_TOP_ENV) FLOW_FINAL=7_final HANDOFF_DIR=$(@D) \
	    $(call layout,flow/top_abstract.tcl,$(@D)/lef.log) > /dev/null

$(R14_HANDOFF)/yice_top/yice_top_%.lib: $(R14_TOP)/7_final.odb $(R14_CHAN_VIEWS) $(SETUP) flow/top_model.tcl \
    $(R12_SDC)/yice_top.func.sdc
	@mkdir -p $(@D)
	$(R14_TOP_ENV) FLOW_CORNER=$* FLOW_FINAL=7_final HANDOFF_DIR=$(@D) \
	    $(OPENROAD) flow/top_model.tcl > $(@D)/lib_$*.log 2>&1 || (tail -20 $(@D)/lib_$*.log; exit 1)

# The top's spare list marks every spare of the census in use
.PHONY: r14-handoff
r14-handoff: $(R14_HANDOFF_VIEWS) $(PLL_BUILT) $(R14_CENSUS)
	listed=$$(grep -c '^spare_' $(R14_HANDOFF)/yice_top/yice_top_spares.txt); \
	marked=$$(grep '^spare_' $(R14_HANDOFF)/yice_top/yice_top_spares.txt | awk '$$6 != "tied"' | wc -l); \
	counted=$$(awk '$$1 == "spare" && $$2 == "cells" && NF == 3 {print $$3}' $(R14_CENSUS)); \
	used=$$(awk '$$1 == "spare" && $$2 == "cells" && $$3 == "used" {print $$4}' $(R14_CENSUS)); \
	if [ -n "$$counted" ] && [ "$$listed" = "$$counted" ] && [ -n "$$used" ] && [ "$$marked" = "$$used" ]; then \
	    echo "ok    yice_top: $$listed spare cells listed and $$marked marked in use, as in the census"; \
	else \
	    echo "FAIL  yice_top: $$listed listed and $$marked in use, census $${counted:-missing} and $${used:-missing}"; exit 1; \
	fi
	HANDOFF_ROOT=$(R14_HANDOFF) HANDOFF_STEP=views $(OPENROAD) scripts/check_handoff.tcl
	HANDOFF_ROOT=$(R14_HANDOFF) HANDOFF_STEP=liberty $(TIMER) scripts/check_handoff.tcl
	for level in $(LEVELS); do \
	    HANDOFF_ROOT=$(R14_HANDOFF) HANDOFF_STEP=link HANDOFF_LEVEL=$$level $(OPENROAD) scripts/check_handoff.tcl \
	        || exit 1; \
	done

# ----------------------------------------------------------------------------
# Sign-off of 1.4
# ----------------------------------------------------------------------------
# The partition is that of 1.3, signed off again under yice_chan-1v3.
.PHONY: signoff-r14-top

signoff-r14-top: r14-top $(R14_TOP)/1_synth.v signoff-r13-chan $(PLL_BUILT) $(R14_SRC)/patched
	signoff run signoff/yice_top_1v4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/yice_top-1v4

# ----------------------------------------------------------------------------
# Picture of 1.4
# ----------------------------------------------------------------------------
.PHONY: r14-pictures
R14_PICTURE_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef views/yice_pll.lef $(R14_CHAN)/yice_chan.lef

runs/yice_top_1v4_ports.png: $(R14_TOP)/7_final.odb $(R14_TOP)/table.txt $(R14_CHAN_VIEWS) r14/picture.py eco/picture.py
	python3 r14/picture.py $(R14_TOP)/7_final.def $(R14_TOP)/table.txt $@ $(R14_PICTURE_LEFS)

r14-pictures: runs/yice_top_1v4_ports.png

# ----------------------------------------------------------------------------
# Listed miss of row C4
# ----------------------------------------------------------------------------
# +test=skip_two fails on the pairing while the pending row c4-two-skips
# stands, and is reported as a listed miss, not as a pass. The check fails
# if the run passes with the row in place, or fails in any other way.
r14-check-miss: $(CHECKS)/cells.v $(R14_SRC)/patched
	$(CHECK_ENV) CHECK_DIR=$(R14_CHECK)/listed LISTED_SOURCES=$(R14_SRC) LISTED_DESIGN=r14/yice_top.json \
	    scripts/check_listed_miss.sh

# ----------------------------------------------------------------------------
# Port paths of 1.3 and 1.4, extracted
# ----------------------------------------------------------------------------
.PHONY: r14-check-port-timing
R14_PORT_TIMING := $(foreach corner,ss ff,$(R14_CHECK)/port_timing_1v4_$(corner).rpt)

$(R14_PORT_TIMING): $(R14_CHECK)/port_timing_1v4_%.rpt: $(R14_TOP)/7_final.odb $(R14_TOP)/table.txt r14/edit_timing.tcl
	@mkdir -p $(@D)
	$(R14_TOP_ENV) FLOW_CORNER=$* TIMING_DB=$(R14_TOP)/7_final.odb TIMING_SPEF=$(R14_TOP)/7_final.spef \
	    TIMING_TAPS=$(R14_TOP)/table.txt TIMING_REPORT=$@ \
	    $(call layout,r14/edit_timing.tcl,$(R14_CHECK)/port_timing_1v4_$*.log) > /dev/null

r14-check-port-timing: $(R14_PORT_TIMING) $(R14_TAPS)
	for corner in ss ff; do \
	    echo "$$corner: 1.3 against 1.4, setup and hold in ps"; \
	    paste $(R14_TOP)/taps_1v3_$$corner.rpt $(R14_CHECK)/port_timing_1v4_$$corner.rpt \
	        | awk -F'\t' 'NR > 2 && $$1 ~ / end / {split($$1, a, " +"); split($$2, b, " +"); \
	            printf "%-4s %-20s %9s %9s %9s %9s\n", a[1], a[3], a[5], a[6], b[5], b[6]}'; \
	done
