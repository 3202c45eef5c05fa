# ============================================================================
# rtl.patch : ECO revision, EEP on link reset in the receive buffers
# ============================================================================

--- a/rtl/rx_buffers.sv
+++ b/rtl/rx_buffers.sv
@@ -33,8 +33,8 @@
   output logic [NUM_VC*2-1:0] slot_head,
   output logic [NUM_VC*6-1:0] slot_last,
   input  logic [NUM_VC-1:0]   drain_done,
-  input  logic [NUM_VC*6-1:0] drain_index,
-  output logic [NUM_VC-1:0]   drain_drop
+  input  logic [NUM_VC-1:0]   out_ready,
+  output logic [NUM_VC-1:0]   drain_ready
 );
 
   import carme_pkg::*;
@@ -50,9 +50,7 @@
   logic [NUM_VC-1:0][3:0][5:0] last_index;
   logic [NUM_VC-1:0][7:0]      fct;
 
-  // start of the open packet: first word after the last committed end
-  logic [NUM_VC-1:0][1:0]      start_slot;
-  logic [NUM_VC-1:0][5:0]      start_index;
+  // no open packet: the last committed word holds a packet end
   logic [NUM_VC-1:0]           start_at_write;
 
   // frame being written
@@ -67,15 +65,14 @@
   logic [NUM_VC-1:0][2:0]      committed_next;
   logic [NUM_VC-1:0][2:0]      free_next;
   logic [NUM_VC-1:0][3:0][5:0] last_next;
-  logic [NUM_VC-1:0][1:0]      start_slot_next;
-  logic [NUM_VC-1:0][5:0]      start_index_next;
   logic [NUM_VC-1:0]           start_at_write_next;
-  logic [NUM_VC-1:0]           drop;
+  logic [NUM_VC-1:0][2:0]      free_d;
 
   // ==========================================================================
   // Events
   // ==========================================================================
 
+  logic              commit_seen;
   logic              open_event;
   logic              word_event;
   logic              commit_event;
@@ -96,7 +93,7 @@
   // A link restart overrides the stream in its cycle and drops the frame.
   assign open_event   = rxw_open && !link_restart && |open_hit;
   assign word_event   = rxw_valid && frame_open && !link_restart && !frame_count[6];
-  assign commit_event = rxw_commit && frame_open && !link_restart;
+  assign commit_event = commit_seen && frame_open && !link_restart;
   assign free_event   = frame_open && (rxw_abort || link_restart);
 
   // A committed frame with no word written frees its slot at once, and the
@@ -120,43 +117,21 @@
     committed_next      = committed;
     free_next           = free_count;
     last_next           = last_index;
-    start_slot_next     = start_slot;
-    start_index_next    = start_index;
     start_at_write_next = start_at_write;
-    drop                = '0;
 
     for (int v = 0; v < NUM_VC; v++) begin
-      logic [1:0] distance;
-      logic       partial;
-
       // slot drained
       if (drain_done[v]) begin
         head_next[v]      = head_slot[v] + 2'd1;
         committed_next[v] = committed[v] - 3'd1;
         free_next[v]      = free_count[v] + 3'd1;
-        if (!start_at_write[v] && start_slot[v] == head_slot[v]) begin
-          start_slot_next[v]  = head_slot[v] + 2'd1;
-          start_index_next[v] = '0;
-        end
       end
 
       // frame committed
       if (fill_event && frame_hit[v]) begin
-        committed_next[v]             = committed_next[v] + 3'd1;
-        last_next[v][frame_slot]      = frame_count[5:0] - 6'd1;
-        if (frame_end) begin
-          if (frame_end_index == frame_count[5:0] - 6'd1) begin
-            start_at_write_next[v] = 1'b1;
-          end else begin
-            start_at_write_next[v] = 1'b0;
-            start_slot_next[v]     = frame_slot;
-            start_index_next[v]    = frame_end_index + 6'd1;
-          end
-        end else if (start_at_write[v]) begin
-          start_at_write_next[v] = 1'b0;
-          start_slot_next[v]     = frame_slot;
-          start_index_next[v]    = '0;
-        end
+        committed_next[v]        = committed_next[v] + 3'd1;
+        last_next[v][frame_slot] = frame_count[5:0] - 6'd1;
+        start_at_write_next[v]   = frame_end && frame_end_index == frame_count[5:0] - 6'd1;
       end
 
       if (open_event && open_hit[v])
@@ -164,18 +139,9 @@
       if ((free_event || empty_event) && frame_hit[v])
         free_next[v] = free_next[v] + 3'd1;
 
-      // Link restart: drop the committed words of the open packet. The drain
-      // issues nothing in this cycle, so drain_index is settled.
-      distance = start_slot[v] - head_slot[v];
-      partial  = start_index[v] != 6'd0
-                 && !(distance == 2'd0 && drain_index[v*6 +: 6] >= start_index[v]);
+      // Link restart: the committed words stay, and u_eep marks each open
+      // packet for its EEP.
       if (link_restart) begin
-        if (!start_at_write[v]) begin
-          committed_next[v] = {1'b0, distance} + {2'b00, partial};
-          if (partial)
-            last_next[v][start_slot[v]] = start_index[v] - 6'd1;
-          drop[v] = distance == 2'd0 && !partial;
-        end
         start_at_write_next[v] = 1'b1;
         free_next[v]           = 3'd4 - committed_next[v];
       end
@@ -187,15 +153,11 @@
       head_slot      <= '0;
       committed      <= '0;
       free_count     <= {NUM_VC{3'd4}};
-      start_slot     <= '0;
-      start_index    <= '0;
       start_at_write <= '1;
     end else begin
       head_slot      <= head_next;
       committed      <= committed_next;
-      free_count     <= free_next;
-      start_slot     <= start_slot_next;
-      start_index    <= start_index_next;
+      free_count     <= free_d;
       start_at_write <= start_at_write_next;
     end
   end
@@ -208,72 +170,162 @@
   // Open frame and write port
   // ==========================================================================
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      frame_open <= 1'b0;
-    end else if (open_event) begin
-      frame_open <= 1'b1;
-    end else if (commit_event || free_event) begin
-      frame_open <= 1'b0;
-    end
+  logic              frame_open_next;
+  logic [3:0]        frame_vc_next;
+  logic [1:0]        frame_slot_next;
+  logic [6:0]        frame_count_next;
+  logic              frame_end_next;
+  logic [5:0]        frame_end_index_next;
+  logic [NUM_RX-1:0] wr_en_next;
+  logic [8:0]        wr_addr_next;
+  logic [32:0]       wr_data_next;
+
+  logic              frame_open_d;
+  logic [3:0]        frame_vc_d;
+  logic [1:0]        frame_slot_d;
+  logic [6:0]        frame_count_d;
+  logic              frame_end_d;
+  logic [5:0]        frame_end_index_d;
+  logic [NUM_RX-1:0] wr_en_d;
+  logic [8:0]        wr_addr_d;
+  logic              wr_side_d;
+  logic [7:0]        wr_types_d;
+
+  always_comb begin
+    frame_open_next = frame_open;
+    if (open_event)
+      frame_open_next = 1'b1;
+    else if (commit_event || free_event)
+      frame_open_next = 1'b0;
   end
 
-  always_ff @(posedge clk) begin
+  always_comb begin
+    frame_vc_next        = frame_vc;
+    frame_slot_next      = frame_slot;
+    frame_count_next     = frame_count;
+    frame_end_next       = frame_end;
+    frame_end_index_next = frame_end_index;
     if (open_event) begin
-      frame_vc    <= rxw_vc;
-      frame_slot  <= open_slot;
-      frame_count <= '0;
-      frame_end   <= 1'b0;
+      frame_vc_next    = rxw_vc;
+      frame_slot_next  = open_slot;
+      frame_count_next = '0;
+      frame_end_next   = 1'b0;
     end else if (word_event) begin
-      frame_count <= frame_count + 7'd1;
+      frame_count_next = frame_count + 7'd1;
       if (has_end(rxw_word)) begin
-        frame_end       <= 1'b1;
-        frame_end_index <= frame_count[5:0];
+        frame_end_next       = 1'b1;
+        frame_end_index_next = frame_count[5:0];
       end
     end
   end
 
+  always_comb begin
+    for (int m = 0; m < NUM_RX; m++)
+      wr_en_next[m] = word_event && frame_vc[3:1] == 3'(m);
+    wr_addr_next = word_event ? {frame_vc[0], frame_slot, frame_count[5:0]} : wr_addr;
+    wr_data_next = word_event ? rxw_word : wr_data;
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      wr_en <= '0;
+      frame_open <= 1'b0;
+      wr_en      <= '0;
     end else begin
-      for (int m = 0; m < NUM_RX; m++)
-        wr_en[m] <= word_event && frame_vc[3:1] == 3'(m);
+      frame_open <= frame_open_d;
+      wr_en      <= wr_en_d;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (word_event) begin
-      wr_addr <= {frame_vc[0], frame_slot, frame_count[5:0]};
-      wr_data <= rxw_word;
-    end
+    frame_vc        <= frame_vc_d;
+    frame_slot      <= frame_slot_d;
+    frame_count     <= frame_count_d;
+    frame_end       <= frame_end_d;
+    frame_end_index <= frame_end_index_d;
+    wr_addr         <= wr_addr_d;
+    wr_data         <= {wr_side_d, wr_data_next[31:8], wr_types_d};
   end
 
   // ==========================================================================
   // FCT counts
   // ==========================================================================
 
+  logic [NUM_VC-1:0][7:0] fct_next;
+  logic [NUM_VC-1:0]      fct_bump_next;
+  logic [NUM_VC-1:0]      fct_low_next;
+  logic [NUM_VC-1:0]      fct_low_d;
+
+  always_comb begin
+    for (int v = 0; v < NUM_VC; v++) begin
+      if (link_run_start) begin
+        fct_next[v]      = {5'd0, free_next[v]};
+        fct_bump_next[v] = 1'b1;
+      end else if (link_restart) begin
+        fct_next[v]      = '0;
+        fct_bump_next[v] = 1'b0;
+      end else begin
+        fct_next[v]      = fct[v] + {7'd0, drain_done[v]} + {7'd0, empty_event && frame_hit[v]};
+        fct_bump_next[v] = drain_done[v] || (empty_event && frame_hit[v]);
+      end
+      fct_low_next[v] = fct_next[v][0];
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fct      <= '0;
       fct_bump <= '0;
     end else begin
-      for (int v = 0; v < NUM_VC; v++) begin
-        if (link_run_start) begin
-          fct[v]      <= {5'd0, free_next[v]};
-          fct_bump[v] <= 1'b1;
-        end else if (link_restart) begin
-          fct[v]      <= '0;
-          fct_bump[v] <= 1'b0;
-        end else begin
-          fct[v]      <= fct[v] + {7'd0, drain_done[v]} + {7'd0, empty_event && frame_hit[v]};
-          fct_bump[v] <= drain_done[v] || (empty_event && frame_hit[v]);
-        end
-      end
+      for (int v = 0; v < NUM_VC; v++)
+        fct[v] <= {fct_next[v][7:1], fct_low_d[v]};
+      fct_bump <= fct_bump_next;
     end
   end
 
   // ==========================================================================
+  // EEP on link reset
+  // ==========================================================================
+
+  rx_eep #(.NUM_VC(NUM_VC)) u_eep (
+    .clk                  (clk),
+    .rst_n                (rst_n),
+    .link_restart         (link_restart),
+    .start_at_write       (start_at_write),
+    .committed            (committed),
+    .head_slot            (head_slot),
+    .frame_vc             (frame_vc),
+    .frame_slot           (frame_slot),
+    .rxw_commit           (rxw_commit),
+    .out_ready            (out_ready),
+    .frame_open_next      (frame_open_next),
+    .frame_vc_next        (frame_vc_next),
+    .frame_slot_next      (frame_slot_next),
+    .frame_count_next     (frame_count_next),
+    .frame_end_next       (frame_end_next),
+    .frame_end_index_next (frame_end_index_next),
+    .wr_en_next           (wr_en_next),
+    .wr_addr_next         (wr_addr_next),
+    .wr_side_next         (wr_data_next[32]),
+    .wr_types_next        (wr_data_next[7:0]),
+    .free_next            (free_next),
+    .fct_low_next         (fct_low_next),
+    .frame_open_d         (frame_open_d),
+    .frame_vc_d           (frame_vc_d),
+    .frame_slot_d         (frame_slot_d),
+    .frame_count_d        (frame_count_d),
+    .frame_end_d          (frame_end_d),
+    .frame_end_index_d    (frame_end_index_d),
+    .wr_en_d              (wr_en_d),
+    .wr_addr_d            (wr_addr_d),
+    .wr_side_d            (wr_side_d),
+    .wr_types_d           (wr_types_d),
+    .free_d               (free_d),
+    .fct_low_d            (fct_low_d),
+    .commit_seen          (commit_seen),
+    .drain_ready          (drain_ready)
+  );
+
+  // ==========================================================================
   // Outputs
   // ==========================================================================
 
@@ -288,6 +340,4 @@
     end
   end
 
-  assign drain_drop = drop;
-
 endmodule
--- a/rtl/rx_drain.sv
+++ b/rtl/rx_drain.sv
@@ -15,8 +15,6 @@
   input  logic [NUM_VC*2-1:0]  slot_head,
   input  logic [NUM_VC*6-1:0]  slot_last,
   output logic [NUM_VC-1:0]    drain_done,
-  output logic [NUM_VC*6-1:0]  drain_index,
-  input  logic [NUM_VC-1:0]    drain_drop,
 
   // port 1 of the receive macros
   output logic [NUM_RX-1:0]    rd_en,
@@ -118,7 +116,6 @@
       select_hit[v] = issue && select == 4'(v);
       last_word[v]  = index[v] == slot_last[v*6 +: 6];
       drain_done[v] = select_hit[v] && last_word[v];
-      drain_index[v*6 +: 6] = index[v];
     end
   end
 
@@ -128,7 +125,7 @@
       current <= '0;
     end else begin
       for (int v = 0; v < NUM_VC; v++) begin
-        if (drain_drop[v] || drain_done[v])
+        if (drain_done[v])
           index[v] <= '0;
         else if (select_hit[v])
           index[v] <= index[v] + 6'd1;
@@ -189,8 +186,6 @@
   logic [NUM_VC-1:0] arrive_hit;
   logic [NUM_VC-1:0] discard_next;
   logic [NUM_VC-1:0] open_next;
-  logic              restart_q;
-  logic              restart_qq;
 
   always_comb begin
     word = '0;
@@ -229,24 +224,10 @@
       discard_next = discard_next | open_next;
       open_next    = '0;
     end
-    if (restart_qq) begin
-      discard_next = '0;
-      open_next    = '0;
-    end
   end
 
-  // Link initialisation may remove the end that a record waits for, so it
-  // clears the records. The clear waits two cycles for the last words read
-  // before it, which still belong to the records as they stood.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      restart_q  <= 1'b0;
-      restart_qq <= 1'b0;
-    end else begin
-      restart_q  <= link_restart;
-      restart_qq <= restart_q;
-    end
-  end
+  // Link initialisation keeps the records, because every packet cut by it
+  // still ends in the buffer, with its own end or with the EEP.
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- /dev/null
+++ b/rtl/rx_eep.sv
@@ -0,0 +1,178 @@
+// ============================================================================
+// rx_eep.sv : EEP behind each open receive packet at link reset
+// ============================================================================
+
+module rx_eep #(
+  parameter int NUM_VC = 10,
+  parameter int NUM_RX = (NUM_VC + 1) / 2
+) (
+  input  logic                clk,
+  input  logic                rst_n,
+  input  logic                link_restart,
+
+  // registers of the receive manager and the drain's readiness
+  input  logic [NUM_VC-1:0]   start_at_write,
+  input  logic [NUM_VC*3-1:0] committed,
+  input  logic [NUM_VC*2-1:0] head_slot,
+  input  logic [3:0]          frame_vc,
+  input  logic [1:0]          frame_slot,
+  input  logic                rxw_commit,
+  input  logic [NUM_VC-1:0]   out_ready,
+
+  // next state of the registers that the EEP also loads
+  input  logic                frame_open_next,
+  input  logic [3:0]          frame_vc_next,
+  input  logic [1:0]          frame_slot_next,
+  input  logic [6:0]          frame_count_next,
+  input  logic                frame_end_next,
+  input  logic [5:0]          frame_end_index_next,
+  input  logic [NUM_RX-1:0]   wr_en_next,
+  input  logic [8:0]          wr_addr_next,
+  input  logic                wr_side_next,
+  input  logic [7:0]          wr_types_next,
+  input  logic [NUM_VC*3-1:0] free_next,
+  input  logic [NUM_VC-1:0]   fct_low_next,
+
+  // register inputs
+  output logic                frame_open_d,
+  output logic [3:0]          frame_vc_d,
+  output logic [1:0]          frame_slot_d,
+  output logic [6:0]          frame_count_d,
+  output logic                frame_end_d,
+  output logic [5:0]          frame_end_index_d,
+  output logic [NUM_RX-1:0]   wr_en_d,
+  output logic [8:0]          wr_addr_d,
+  output logic                wr_side_d,
+  output logic [7:0]          wr_types_d,
+  output logic [NUM_VC*3-1:0] free_d,
+  output logic [NUM_VC-1:0]   fct_low_d,
+
+  // commit and readiness as the manager and the drain see them
+  output logic                commit_seen,
+  output logic [NUM_VC-1:0]   drain_ready
+);
+
+  import carme_pkg::*;
+
+  logic [NUM_VC-1:0] eep_pending;
+  logic [NUM_VC-1:0] eep_ready;
+  logic [NUM_VC-1:0] eep_waiting;
+  logic [NUM_VC-1:0] eep_first;
+  logic [NUM_VC-1:0] eep_done;
+  logic [NUM_VC-1:0] frame_hit;
+  logic              eep_start;
+  logic              eep_commit;
+  logic [3:0]        eep_vc;
+  logic [1:0]        eep_head;
+  logic [1:0]        eep_count;
+  logic [1:0]        eep_slot;
+
+  // ==========================================================================
+  // Marks
+  // ==========================================================================
+
+  always_comb begin
+    for (int v = 0; v < NUM_VC; v++) begin
+      frame_hit[v]   = frame_vc == 4'(v);
+      eep_ready[v]   = eep_pending[v] && !committed[v*3 + 2];
+      eep_waiting[v] = eep_pending[v] && committed[v*3 + 2];
+    end
+  end
+
+  assign commit_seen = rxw_commit || eep_commit;
+
+  always_comb begin
+    for (int v = 0; v < NUM_VC; v++)
+      eep_done[v] = eep_commit && frame_hit[v] && !link_restart;
+  end
+
+  // A commit lost to a link reset in its own cycle leaves the mark set, and
+  // the EEP is committed again.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      eep_pending <= '0;
+      eep_commit  <= 1'b0;
+    end else begin
+      for (int v = 0; v < NUM_VC; v++)
+        eep_pending[v] <= (link_restart && !start_at_write[v]) || (eep_pending[v] && !eep_done[v]);
+      eep_commit <= eep_start;
+    end
+  end
+
+  // ==========================================================================
+  // Grant
+  // ==========================================================================
+
+  // Lowest ready VC, one EEP at a time. The frame registers are free when no
+  // frame will be open in the next cycle, which a frame's open can share.
+  always_comb begin
+    eep_first = '0;
+    for (int v = NUM_VC - 1; v >= 0; v--) begin
+      if (eep_ready[v])
+        eep_first = NUM_VC'(1) << v;
+    end
+  end
+
+  always_comb begin
+    eep_vc    = '0;
+    eep_head  = '0;
+    eep_count = '0;
+    for (int v = 0; v < NUM_VC; v++) begin
+      eep_vc    = eep_vc | ({4{eep_first[v]}} & 4'(v));
+      eep_head  = eep_head | ({2{eep_first[v]}} & head_slot[v*2 +: 2]);
+      eep_count = eep_count | ({2{eep_first[v]}} & committed[v*3 +: 2]);
+    end
+  end
+
+  assign eep_slot  = eep_head + eep_count;
+  assign eep_start = !frame_open_next && !eep_commit && |eep_ready;
+
+  // ==========================================================================
+  // Frame registers
+  // ==========================================================================
+
+  // The registers take a frame of one word with its end at word 0, so the
+  // manager's commit in the next cycle sets the slot's last index to 0 and
+  // closes the packet.
+  assign frame_open_d      = frame_open_next || eep_start;
+  assign frame_vc_d        = eep_start ? eep_vc : frame_vc_next;
+  assign frame_slot_d      = eep_start ? eep_slot : frame_slot_next;
+  assign frame_count_d     = eep_start ? 7'd1 : frame_count_next;
+  assign frame_end_d       = frame_end_next || eep_start;
+  assign frame_end_index_d = eep_start ? 6'd0 : frame_end_index_next;
+
+  // ==========================================================================
+  // Write port
+  // ==========================================================================
+
+  // Bits [31:8] keep the last frame word, which no reader of an EEP uses.
+  always_comb begin
+    for (int m = 0; m < NUM_RX; m++)
+      wr_en_d[m] = wr_en_next[m] || (eep_commit && frame_vc[3:1] == 3'(m));
+  end
+
+  assign wr_addr_d  = eep_commit ? {frame_vc[0], frame_slot, 6'd0} : wr_addr_next;
+  assign wr_side_d  = wr_side_next || eep_commit;
+  assign wr_types_d = eep_commit ? EEP_WORD[7:0] : wr_types_next;
+
+  // ==========================================================================
+  // Free slots, FCT counts and drain hold
+  // ==========================================================================
+
+  // The EEP's slot leaves the free count at its commit, which is then 3
+  // minus the slots committed before it. A waiting VC gives the first slot
+  // that the drain frees to its EEP. Its free count and F are 0 from the
+  // link reset on, so the drain can raise only bit 0, and masking that bit
+  // holds both.
+  always_comb begin
+    for (int v = 0; v < NUM_VC; v++) begin
+      if (eep_done[v])
+        free_d[v*3 +: 3] = {1'b0, ~committed[v*3 +: 2]};
+      else
+        free_d[v*3 +: 3] = {free_next[v*3 + 1 +: 2], free_next[v*3] && !eep_waiting[v]};
+      fct_low_d[v]   = fct_low_next[v] && !eep_pending[v];
+      drain_ready[v] = out_ready[v] && !eep_ready[v];
+    end
+  end
+
+endmodule
--- a/rtl/vc_buffers.sv
+++ b/rtl/vc_buffers.sv
@@ -111,8 +111,7 @@
   logic [NUM_VC*2-1:0] slot_head;
   logic [NUM_VC*6-1:0] slot_last;
   logic [NUM_VC-1:0]   drain_done;
-  logic [NUM_VC*6-1:0] drain_index;
-  logic [NUM_VC-1:0]   drain_drop;
+  logic [NUM_VC-1:0]   drain_ready;
 
   logic                out_push;
   logic [32:0]         out_word;
@@ -144,8 +143,8 @@
     .slot_head      (slot_head),
     .slot_last      (slot_last),
     .drain_done     (drain_done),
-    .drain_index    (drain_index),
-    .drain_drop     (drain_drop)
+    .out_ready      (out_ready_sync),
+    .drain_ready    (drain_ready)
   );
 
   rx_drain #(.NUM_VC(NUM_VC)) u_rx_drain (
@@ -156,13 +155,11 @@
     .slot_head      (slot_head),
     .slot_last      (slot_last),
     .drain_done     (drain_done),
-    .drain_index    (drain_index),
-    .drain_drop     (drain_drop),
     .rd_en          (rx_rd_en),
     .rd_addr        (rx_rd_addr),
     .rd_data        (rx_rd_data),
     .rd_side        (rx_rd_side),
-    .out_ready      (out_ready_sync),
+    .out_ready      (drain_ready),
     .fifo_open      (core_open),
     .fifo_used      (out_used),
     .model_cut      (model_cut),
