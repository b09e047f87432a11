# ==============================================================================
# tools.mk : commands and options of the synthesis, layout and proof tools
# ==============================================================================

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# A constraint line that synthesis cannot run is only a warning with this tag
SYNTH_SDC_SKIPPED := [SDC-002]

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------
LAYOUT_TOOL   := laypnr
LAYOUT_HOOKS  := tools/layout_hooks.tcl
LAYOUT_RUN     = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit

# Scripts that open a second database in one session need OpenROAD itself.
OPENROAD_RUN   = openroad -threads $(THREADS) -no_splash -exit

# ------------------------------------------------------------------------------
#  Equivalence
# ------------------------------------------------------------------------------
# The scan enable is held low and the scan outputs are left out, since scan
# is added by the layout and compared in functional mode only.
EQUIV_TOOL    := eqcheck
EQUIV_WALL    := 1800
EQUIV_RUN      = python3 tools/eqcheck/run.py \
                   --threads $(THREADS) --wall $(EQUIV_WALL) \
                   --clock clk fb_clk --constant scan_en=0 --remove-port scan_out \
                   --ignore-cell 'sg13g2_fill_*' 'sg13g2_decap_*' sg13g2_antennanp

.PHONY: eqcheck
eqcheck: equiv

# ECO patch: the start netlist with the patch applied against the new
# netlist, register by register, with the scan enable held low.
# Its thread count is fixed, because it is a word of the patch's stamp.
ECO_PROVE_WALL    := 1800
ECO_PROVE_THREADS := 8
ECO_PROVE_FILES   := tools/eqcheck/eco_prove.py tools/eqcheck/eco.yaml.in tools/eqcheck/run.py
ECO_PROVE_RUN      = python3 tools/eqcheck/eco_prove.py --top $(TOP) --lib $(EQUIV_LIBS) \
                       --threads $(ECO_PROVE_THREADS) --wall $(ECO_PROVE_WALL) \
                       --clock clk fb_clk --constant scan_en=0 --remove-port scan_out \
                       --ignore-cell 'sg13g2_fill_*' 'sg13g2_decap_*' sg13g2_antennanp

# Mutant proofs start from the reset and synthesize the mutated module.
MUTANT_WALL    := 1200
MUTANT_THREADS := 2
MUTANT_RUN      = python3 tools/eqcheck/mutants.py \
                    --threads $(MUTANT_THREADS) --wall $(MUTANT_WALL) --period-ps 7519

# Release 1.1 proofs: each gated module against its release 1.0 form, from
# reset, with the clock gates read as load enables.
GATED_WALL    := 1200
GATED_THREADS := 2
GATED_RUN      = python3 tools/eqcheck/gated.py \
                   --threads $(GATED_THREADS) --wall $(GATED_WALL) --period-ps 7519

# ------------------------------------------------------------------------------
#  Simulation
# ------------------------------------------------------------------------------
SIM_TOOL      := poppy
SIM_RUN        = $(SIM_TOOL) sim

# Netlist runs take a file list, a top and plusargs from the scripts.
SIM_THREADS   := 4
SIM_GATE_RUN   = tools/sim_gate.sh $(SIM_THREADS)

# ------------------------------------------------------------------------------
#  Versions
# ------------------------------------------------------------------------------
TOOL_VERSIONS  = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; \
                 $(EQUIV_TOOL) --version; $(SIM_TOOL) --version
