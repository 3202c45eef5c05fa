# ============================================================================
# synth.tcl : gatesyn synthesis of carme_lsa
# ============================================================================

set top      $::env(DESIGN_TOP)
set out_dir  $::env(SYNTH_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner first, since it sets the units; the SRAM view comes last
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)

set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Register names must survive for the rtl check and for the layout scripts,
# which find the synchronizers, the ECO logic and the macros by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Synthesize
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

report_results
report_cell_usage
report_checks -path_count 5
write_netlist $out_dir/synth.v
