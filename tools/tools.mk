# COMMANDS
# Synthesis, layout, simulation and equivalence, with their fixed options. Everything outside tools/
# calls them through these variables.
THREADS ?= 4

SYNTH = tools/synth.sh
SYNTH_FLAVORS = RVT LVT SLVT
SYNTH_CLOCK_GATE = ICGx2_ASAP7_75t_R
SYNTH_SDC_DIR = /opt/signoff

PNR = laypnr -no_init -no_splash -threads $(THREADS)

SIM = tools/simulate.sh
export SIM

EQUIV = tools/equiv.sh
