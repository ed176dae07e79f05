# Tool commands and options

# Synthesis
SYNTH_THREADS := 4
SYNTH_VT := RVT LVT SLVT
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_SPARES_RUN = gatesyn tools/synth_spares.tcl
# The scripts that each synthesis reads, for the stages' input hashes
SYNTH_SCRIPTS := tools/synth.tcl tools/synth_common.tcl
SYNTH_SPARES_SCRIPTS := tools/synth_spares.tcl tools/synth_common.tcl

# Router, which runs each layout stage script
PNR_THREADS := 4
PNR = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_NETLIST_RUN = $(PNR) tools/write_netlist.tcl

# Bound the tree builder's skew, which it otherwise spends on timing. Build the
# tree of SLVT cells at both grades: left to choose, it took RVT cells at
# 900 MHz (ten levels, 392 to 405 ps, 6.0 mW) and SLVT at 1.0 GHz. Aim the
# leaves at 60 ps: a flop's clock-pin energy is flat from 5 to 80 ps, and
# against 40 ps the tree of the 1.0 GHz grade took 15 to 18 um2 less.
export CTS_ARGS := -max_skew 30 -library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120 -max_slew 60

# Let the ECO stage's repair spend area on setup. At the default price of area it
# stopped 157 ps short on the cones that a functional ECO copies from synthesis.
export ECO_OPT_CONFIG := -area_per_period 20 -effort high

# Simulator, four-state check of the reset
XCHECK_RUN = tools/xcheck.sh

# Equivalence
EQCHECK_THREADS := 4
EQCHECK_BUDGET_S := 1800
EQUIV_RUN = EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) tools/eqcheck.sh
# Equivalence of two netlists: golden, netlist, work folder
EQUIV_NETLIST_RUN = $(EQUIV_RUN) --golden
EQUIV_SCRIPTS := tools/eqcheck.sh tools/write_netlist.tcl

# Versions, for the record of each run
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# Let the router give spare setup slack back for area: set_opt_config -spend_slack 1
# took 10,699 to 10,576 um2 of standard cells at 900 MHz and 11,207 to 11,097 um2
# at 1.0 GHz on one pair of trial layouts.
export REPAIR_OPT_CONFIG := -spend_slack 1
