# ============================================================================
# trial.mk  --  release 1.3 trial, the L8 hold-off synthesized alone
# ============================================================================
# The port hold-off of review row L8 is sketched in r13/l8_trial.patch
# against the 1.2 sources. This trial applies it to a copy of them, builds
# yice_port_holdoff alone from the cell kinds of a spare group, and counts its
# cells by kind, to size the spare groups that release 1.3 leaves at each
# decision port for the metal-only ECO of release 1.4. No release target
# reads a file of build/r13/trial.

R13_TRIAL       := build/r13/trial
R13_TRIAL_SRC   := $(R13_TRIAL)/src
R13_TRIAL_PATCH := r13/l8_trial.patch
R13_TRIAL_TOP   := yice_port_holdoff
R13_TRIAL_RTL   := $(R13_TRIAL_SRC)/rtl/yice_pkg.sv $(R13_TRIAL_SRC)/rtl/yice_port_holdoff.sv
R13_TRIAL_SDC   := r13/l8_trial.sdc

# Kinds of a spare group. Synthesis maps a register to the plain twin of the
# spare scan flop, and each one takes one spare flop.
SPARE_CELLS := SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R \
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R TIELOx1_ASAP7_75t_R
SPARE_FLOP  := SDFHx1_ASAP7_75t_R
TRIAL_FLOP  := DFFHQNx1_ASAP7_75t_R
TRIAL_CELLS := $(TRIAL_FLOP) $(filter-out $(SPARE_FLOP),$(SPARE_CELLS))

.PHONY: r13-trial r13-trial-sim

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
$(R13_TRIAL_SRC)/patched: $(R12_SRC)/patched $(R13_TRIAL_PATCH)
	rm -rf $(R13_TRIAL_SRC)
	mkdir -p $(R13_TRIAL_SRC)
	cp -r $(R12_SRC)/rtl $(R12_SRC)/tb $(R12_SRC)/tests $(R12_SDC) $(R13_TRIAL_SRC)/
	patch -s -p1 -d $(R13_TRIAL_SRC) < $(R13_TRIAL_PATCH)
	touch $@

$(R13_TRIAL_RTL): $(R13_TRIAL_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis and count
# ----------------------------------------------------------------------------
$(R13_TRIAL)/1_synth.v: $(R13_TRIAL_SRC)/patched $(R13_TRIAL_SDC) tools/synth_trial.tcl tools/tools.mk
	$(call synthesize_cells,$(R13_TRIAL_TOP),$@,$(R13_TRIAL_SDC),$(TRIAL_CELLS),$(R13_TRIAL_RTL)) \
	    > $(R13_TRIAL)/1_synth.log 2>&1 || (tail -20 $(R13_TRIAL)/1_synth.log; exit 1)

$(R13_TRIAL)/count.rpt: $(R13_TRIAL)/1_synth.v r13/spare_count.py
	python3 r13/spare_count.py $< $(R13_TRIAL_TOP) "$(SPARE_CELLS)" $(TRIAL_FLOP)=$(SPARE_FLOP) > $@ \
	    || (cat $@; exit 1)
	cat $@

r13-trial: $(R13_TRIAL)/count.rpt $(R13_TRIAL)/sim.log

# ----------------------------------------------------------------------------
# Directed simulation of the module alone
# ----------------------------------------------------------------------------
$(R13_TRIAL)/sim.log: $(R13_TRIAL_SRC)/patched r13/l8_trial_tb.sv
	$(SIMULATE) $(R13_TRIAL_RTL) r13/l8_trial_tb.sv --top l8_trial_tb > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv -f $@.new $@
	tail -1 $@

r13-trial-sim: $(R13_TRIAL)/sim.log
