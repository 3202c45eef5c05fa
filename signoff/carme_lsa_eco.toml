# carme_lsa_eco sign-off configuration, the ECO revision on the routed base
include = ["signoff/carme_lsa_eco.limits.toml", "signoff/power_sources.toml"]
design = "build/eco/design.json"
# Magic reads the flattened layout in a time that grows with the square of
# its pin shapes, which would take over a day here (signoff/pending). At 2
# the DRC's wait for it ends after 120 minutes, against about 60 to 90 that
# the KLayout deck takes here
patience = 2

# ----------------------------------------------------------------------------
# Macro, layout of the ECO on the routed base, and the patched copy
# ----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports: a budget of a third of the 12 ns shift-capture path
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports in shift mode, where only the chains move
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns of transition, which no cell meets; the flow reads a copy without that limit and the SDC's own limit holds them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[files]
synth = "build/eco/flow/synth/synth.v"
def = "build/eco/routed.def"
gds = "build/eco/carme_lsa.gds"

# The start is the base's routed layout as make rebuilds it
[frozen]
start = "build/flow/routed.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_vc_buffers.u_rx_buffers.u_eep.eep_pending*", "u_vc_buffers.u_rx_buffers.u_eep.eep_commit*",
          "u_vc_buffers.u_rx_buffers.start_slot*", "u_vc_buffers.u_rx_buffers.start_index*",
          "u_vc_buffers.u_rx_drain.restart_q*"]
reason = "the patched RTL adds eep_pending, one flop a receive VC, and eep_commit in rx_eep, and drops the start records of the link-reset discard (start_slot, start_index) and the drain's record clear (restart_q, restart_qq); each new flop joins an existing core_clk leaf with no new clock buffer, and each removed one leaves its leaf (specification, section 15.4.4)"


# Crossings, functional mode
[[crossing]]
scheme = "synchroniser"
from = ["model_out_ready"]
to = ["u_vc_buffers.u_model_fifos.u_out_ready_sync.stage1"]
reason = "per-VC readiness level of the payload, taken through sync_2ff into core_clk (specification, section 10.2)"

[[crossing]]
scheme = "synchroniser"
from = ["u_vc_buffers.u_model_fifos.u_up_fifo.wr_gray", "u_vc_buffers.u_model_fifos.u_up_fifo.rd_gray", "u_vc_buffers.u_model_fifos.u_down_fifo.wr_gray", "u_vc_buffers.u_model_fifos.u_down_fifo.rd_gray"]
reason = "Gray pointers of the two model FIFOs, through two-flop synchronizers (specification, section 10)"

[[crossing]]
scheme = "synchroniser"
from = ["u_vc_buffers.u_model_fifos.u_core_half.state", "u_vc_buffers.u_model_fifos.u_model_half.state", "u_vc_buffers.u_tx_buffers.tx_space_ok"]
reason = "two-bit port state of each FIFO half, which changes one bit a step so that every sample is the old or the new state, and per-VC transmit readiness, a static level (specification, sections 2.2 and 10.1)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_req", "u_ring_node.u_core_end.access_ack"]
reason = "four-phase request and acknowledge between ring_clk and core_clk (specification, section 2.1)"

[[crossing]]
scheme = "qualified"
from = ["u_vc_buffers.u_model_fifos.u_up_fifo.storage"]
to = ["u_vc_buffers.u_tx_buffers.stage_vc", "u_vc_buffers.u_tx_buffers.stage_word"]
reason = "model-to-link FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_vc_buffers.u_model_fifos.u_down_fifo.storage"]
to = ["u_vc_buffers.u_model_fifos.model_out_data", "u_vc_buffers.u_model_fifos.model_out_vc", "u_vc_buffers.u_model_fifos.out_open", "u_vc_buffers.u_model_fifos.eep_pending", "u_vc_buffers.u_model_fifos.model_out_valid", "u_vc_buffers.u_model_fifos.u_down_fifo.rd_bin", "u_vc_buffers.u_model_fifos.u_down_fifo.rd_gray"]
reason = "link-to-model FIFO words, read only after the synchronized write pointer has passed them; the open-packet and pending-EEP flags take a word's packet end only when it is popped"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame"]
to = ["u_ring_node.u_core_end.reg_addr", "u_ring_node.u_core_end.reg_wdata", "u_ring_node.u_core_end.reg_write"]
reason = "address, data and command held stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.answer_id", "u_reg_file.answer_low", "u_reg_file.reg_err"]
to = ["u_ring_node.frame"]
reason = "read answer held stable while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "raw core reset: its own synchronizer and the peer-in-reset flags of the model and ring domains (specification, section 2.2)"

[[crossing]]
scheme = "reset"
from = ["model_rst_n"]
modes = ["func"]
reason = "raw model reset: its own synchronizer and the core half's peer-in-reset flag (specification, section 2.2)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "raw ring reset: its own synchronizer and the core end's peer-in-reset flag (specification, section 2.2)"

[[allow]]
what = "latch"
names = ["*_side.hold_index*", "*_side.hold_bit*"]
reason = "each side array holds its word index and bit in latches that close on the rising edge, as its clock gates hold their enables (specification, section 9.1)"

# Coverage, places that the bench cannot reach in function mode
[[coverage.exclude]]
module = "reset_sync"
text = ["scan_mode ? rst_in_n"]
reason = "scan_mode is 1 only in test modes, where the pin resets every register directly; function mode holds it at 0 (interface, section 1.5)"

[[coverage.exclude]]
module = "model_fifo_half"
text = ["scan_mode ? !peer_rst_raw_n"]
reason = "scan_mode is 1 only in test modes, where the raw peer reset closes the port directly; function mode holds it at 0 (interface, section 1.5)"

[[coverage.exclude]]
module = "qos_arbiter"
text = ["(cfg_slot_len == 16'd0) ? 16'd1"]
reason = "the register file already takes SLOT_LEN 0 as 1, so cfg_slot_len is never 0 here (specification, section 16)"

[[coverage.exclude]]
module = "ring_node"
text = ["default: begin"]
reason = "the three unused codes of the 3-bit node state are never assigned, so no state reaches the default"

[[coverage.exclude]]
module = "ring_node"
text = ["else if (!access_ack_sync)"]
reason = "a new access reaches NODE_ACCESS at least 17 ring cycles after the last one ended (8 bytes out, 8 in, one decision), and the acknowledge is low within 2 ring cycles of the request falling or of a core reset, so it is never still high there"

# DRC as at the base: the kit's density rules and Magic's full rules
[decks]
density = true
magic   = true
