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

# The same for the patched RTL of the ECO
RUN_ECO_REFERENCE = gatesyn ref --top $(DESIGN_TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
                    --remove-port scan_out --findings $(ECO_EQUIV_DIR)/in/findings.txt \
                    -o $(ECO_EQUIV_DIR)/in/ref.v $(ECO_RTL_FILES)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

RUN_PNR = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# The ECO stage runs at its own thread count, with the router's own repair
# settings in a hook
RUN_ECO_PNR = ECO_REPAIR_HOOK=tools/eco_repair.tcl laypnr -no_init -no_splash -exit -threads $(ECO_THREADS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The job runs in the real folder, with its inputs in in/ below it
EQUIV_JOB := tools/equiv.yml
RUN_EQUIV  = cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yml
RUN_ECO_EQUIV = cd $$(realpath $(1)) && eqcheck --config job.yml

# A job that must be refuted: exit 1, its verdict of a difference, and a
# differing point that matches $(2). The verdict line is shown in any case.
ECO_EQUIV_REFUTED = cd $$(realpath $(1)) || exit 1; eqcheck --config job.yml > check.log 2>&1; status=$$?; \
                    grep -F 'Verdict:' check.log; test $$status -eq 1 \
                    && grep -q -F 'Verdict: NOT-EQUIVALENT (exit 1)' check.log && grep -E 'Found difference for PO: $(2)' check.log

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

RUN_SIM = poppy sim

# Flops get a unit delay in the scan shift, because clock gates and buffers
# have none and a gated flop would otherwise take its neighbour's new value.
SIM_CELL_MODELS = -DFUNCTIONAL -v $(CELL_MODEL_DIR)/primitives.v -v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v
SIM_OPTIONS     = --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)

RUN_SCAN_SIM       = $(RUN_SIM) --top scan_shift_tb $(SIM_OPTIONS) -nospecify -DUNIT_DELAY=\#1 $(SIM_CELL_MODELS)
RUN_FOUR_STATE_SIM = $(RUN_SIM) --top four_state_tb $(SIM_OPTIONS) -DUNIT_DELAY= $(SIM_CELL_MODELS)
RUN_CROSSING_SIM   = $(RUN_SIM) --top crossing_tb $(SIM_OPTIONS)

# The bench starts its registers at 0, as sign-off's two-state runs do.
# In four states the model port reads unknown at its first reset check.
RUN_BENCH_SIM = $(RUN_SIM) --top carme_lsa_tb $(SIM_OPTIONS) --x-initial 0 -DUNIT_DELAY= $(SIM_CELL_MODELS)

# ----------------------------------------------------------------------------
# Stage logs
# ----------------------------------------------------------------------------

CHECK_LOG = tools/check_log.sh
