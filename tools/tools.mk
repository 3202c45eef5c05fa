# ============================================================================
# tools.mk : tool command lines for the project Makefile
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl
RUN_SYNTH     = gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# Reference for the equivalence check, with the scan outputs removed
RUN_REFERENCE = gatesyn ref --top $(DESIGN_TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
                --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt \
                -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

RUN_PNR = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The job runs in the real folder, with its inputs in in/ below it
EQUIV_JOB := tools/equiv.yml
RUN_EQUIV  = cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yml

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

RUN_SIM = poppy sim

# ----------------------------------------------------------------------------
# Stage logs
# ----------------------------------------------------------------------------

CHECK_LOG = tools/check_log.sh
