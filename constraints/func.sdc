# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk  -period 12.0  [get_ports core_clk]
create_clock -name model_clk -period 50.0  [get_ports model_clk]
create_clock -name ring_clk  -period 100.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test pins held in their functional state
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM Liberty limits address and mask pins to 0.04 ns, which no cell
# meets, and its other inputs to 0.5 ns by default. The flow reads a copy
# without the 0.04 ns limit, so this design limit is the one that holds at
# the address and mask pins. The timer takes a transition limit on the
# design, not on pins, so the SRAM's 0.5 ns holds for every net.
set_max_transition 0.5 [current_design]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the usual derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core  [at_mean_arrival core_clk]
set model [at_mean_arrival model_clk]
set ring  [at_mean_arrival ring_clk]

# Lane, core_clk, east edge
set_input_delay  {*}$core -max 4.8 [get_ports {lane_in_data* lane_in_k* lane_in_valid}]
set_input_delay  {*}$core -min 0.0 [get_ports {lane_in_data* lane_in_k* lane_in_valid}]
set_output_delay {*}$core -max 4.8 [get_ports {lane_out_data* lane_out_k* lane_out_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {lane_out_data* lane_out_k* lane_out_valid}]

# Passing bus, core_clk, south in and north out
set_input_delay  {*}$core -max 6.6 [get_ports {pass_in_data* pass_in_be* pass_in_valid}]
set_input_delay  {*}$core -min 0.0 [get_ports {pass_in_data* pass_in_be* pass_in_valid}]
set_output_delay {*}$core -max 6.6 [get_ports {pass_out_data* pass_out_be* pass_out_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {pass_out_data* pass_out_be* pass_out_valid}]

# Model, model_clk, west edge
set_input_delay  {*}$model -max 25.0 [get_ports {model_in_data* model_in_vc* model_in_valid}]
set_input_delay  {*}$model -min 0.0  [get_ports {model_in_data* model_in_vc* model_in_valid}]
set_output_delay {*}$model -max 25.0 [get_ports {model_in_ready* model_out_data* model_out_vc* model_out_valid}]
set_output_delay {*}$model -min 0.0  [get_ports {model_in_ready* model_out_data* model_out_vc* model_out_valid}]

# Control ring, ring_clk, west edge
set_input_delay  {*}$ring -max 45.0 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay  {*}$ring -min 0.0  [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring -max 45.0 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring -min 0.0  [get_ports {ring_out_data* ring_out_frame}]

# Scan ports are quiet in this mode but keep the shift-mode budgets, so
# that no port is left unconstrained. Chains 0 to 13 are in core_clk,
# chain 14 in model_clk and chain 15 in ring_clk.
set_input_delay  {*}$core  -max 4.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay  {*}$core  -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay  {*}$model -max 4.0 [get_ports {scan_in[14]}]
set_input_delay  {*}$model -min 0.0 [get_ports {scan_in[14]}]
set_input_delay  {*}$ring  -max 4.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring  -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$core  -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$core  -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$model -max 4.0 [get_ports {scan_out[14]}]
set_output_delay {*}$model -min 0.0 [get_ports {scan_out[14]}]
set_output_delay {*}$ring  -max 4.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring  -min 0.0 [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset carries a nominal delay on its own clock, which the bound below
# replaces.
set_input_delay  {*}$core  0.0 [get_ports core_rst_n]
set_input_delay  {*}$model 0.0 [get_ports model_rst_n]
set_input_delay  {*}$ring  0.0 [get_ports ring_rst_n]

# Each raw reset clears its own synchronizer and sets the peer-in-reset
# flags of the other domains at any time. Bound the wire so that every flag
# sees the edge within one core cycle. Hold is dropped, since the reset is
# asserted with no relation to any clock.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {core_rst_n model_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n model_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# model_out_ready comes from the payload's model_clk registers. The model
# side reads it on model_clk within the port budget, and sync_2ff takes it
# into core_clk for the drain.
set_input_delay  {*}$model -max 25.0 [get_ports model_out_ready*]
set_input_delay  {*}$model -min 0.0  [get_ports model_out_ready*]

# Into core_clk the level crosses asynchronously. The drain's margin of 16
# words assumes it reaches its synchronizer within one core cycle after the
# budget, so that path is bounded to the 25 ns budget plus 12 ns, and hold
# is dropped.
set ready_sync [get_cells -hierarchical *u_out_ready_sync.stage1*]
set_max_delay 37.0 -ignore_clock_latency -from [get_ports model_out_ready*] -to $ready_sync
set_false_path -hold -from [get_ports model_out_ready*] -to $ready_sync

# Model FIFOs: Gray pointers through two-flop synchronizers, and words read
# only once the pointer has passed. The skew between pointer bits must stay
# under one core cycle, so the paths are bounded to 12 ns without latency,
# and the asynchronous hold check is dropped.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk]  -to [get_clocks model_clk]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks model_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]  -to [get_clocks model_clk]
set_false_path -hold -from [get_clocks model_clk] -to [get_clocks core_clk]

# Ring handshake: address, data and command are held while the request is
# high, so only the synchronized request and acknowledge are sampled on a
# changing value. The same 12 ns bound keeps the held words ahead of them.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
