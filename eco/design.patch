# ============================================================================
# design.patch : ECO revision, the EEP logic in the design file list
# ============================================================================

--- a/design.json
+++ b/design.json
@@ -14,6 +14,7 @@
     "rtl/retry_ctrl.sv",
     "rtl/tx_framer.sv",
     "rtl/link_tx.sv",
+    "rtl/rx_eep.sv",
     "rtl/rx_buffers.sv",
     "rtl/rx_drain.sv",
     "rtl/tx_buffers.sv",
