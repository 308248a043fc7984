THREADS ?= 4
PYTHON ?= python3

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
SIGNOFF := signoff

SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1)
PNR_VERSION = $(shell $(PNR) --version 2>&1)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>&1)

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# EQUIVALENCE
EQUIV_SETUP := tools/equiv_job.py
EQUIV_PREPARE = $(PYTHON) $(EQUIV_SETUP)
EQUIV_RUN = $(EQUIV) --config

# SPARE MAPPING
# Maps each patch of a metal-only fix onto the spare masters.
SPARE_MAP := tools/spare_map.sh
