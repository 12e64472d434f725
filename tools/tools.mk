# ===========================================================================
# tools.mk: tool commands of the flow
# ===========================================================================

# ---------------------------------------------------------------- synthesis
SYNTH              = gatesyn
SYNTH_RUN          = $(SYNTH) tools/synth.tcl

# ---------------------------------------------------------------- layout
# Every step stops at what the tool would drop, default or guess, which
# includes a constraint that matches nothing. The codes allowed are read
# and judged in tools/README.rst.
PNR                = laypnr
PNR_ALLOW          = ORD-2056
PNR_RUN            = $(PNR) -threads $(THREADS) -no_splash --no-guess --allow $(PNR_ALLOW) -exit
export PNR_HOOKS   = tools/pnr_hooks.tcl

# ---------------------------------------------------------------- pictures
PICTURE_RUN        = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# ---------------------------------------------------------------- equivalence
EQCHECK            = eqcheck
REFERENCE_RUN      = $(SYNTH) ref
EQCHECK_RUN        = $(EQCHECK) --config
EQUIVALENCE_FILES  = tools/equivalence.mk tools/eqcheck_job.yaml

PYTHON             = python3

# ---------------------------------------------------------------- simulation
# Second simulator of the testbench, beside Verilator
export BENCH_SIMULATOR = poppy sim --threads 4
