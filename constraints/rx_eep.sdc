# ============================================================================
# rx_eep.sdc : clock of the EEP logic synthesized alone
# ============================================================================

create_clock -name core_clk -period 12.0 [get_ports clk]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
