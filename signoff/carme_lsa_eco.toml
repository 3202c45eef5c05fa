# carme_lsa_eco sign-off configuration, the ECO revision
include = ["signoff/carme_lsa_eco.limits.toml", "signoff/power_sources.toml"]
design = "build/eco/design.json"
patience = 3

# ----------------------------------------------------------------------------
# Function: the patched copy that make eco-design writes
# ----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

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
