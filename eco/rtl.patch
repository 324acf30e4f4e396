diff -ru a/rtl/tau_apb_if.sv b/rtl/tau_apb_if.sv
--- a/rtl/tau_apb_if.sv
+++ b/rtl/tau_apb_if.sv
@@ -3,7 +3,9 @@
 // we raise REQ with the address, direction and write data held in flops, wait
 // for the synchronized ACK, then capture the core's held response, complete the
 // transfer and drop REQ. A transfer the core does not answer in time ends with
-// PSLVERR, which also covers a core in reset.
+// PSLVERR, which also covers a core in reset. Each request carries a tag that
+// toggles on each issue, and only a response with the same tag completes the
+// transfer, so an answer to an earlier, timed-out request never does.
 module tau_apb_if (
   input  logic clk,
   input  logic reset,
@@ -22,19 +24,24 @@
   output logic req_write,
   output logic [11:0] req_address,
   output logic [31:0] req_write_data,
+  output logic req_tag,
   input  logic ack,
   input  logic ready,
   input  logic [31:0] response_data,
-  input  logic response_error
+  input  logic response_error,
+  input  logic response_tag
 );
 
-  // Wait states before PSLVERR
-  localparam int WAIT_LIMIT = 8;
+  // Wait states before PSLVERR. With core_clk at 10 ns, a weight commit
+  // directly after another transfer takes at most 12, and one whose request
+  // is raised at ISSUE_LIMIT at most 15 (interface document, APB transfers).
+  localparam int WAIT_LIMIT = 16;
 
   // REQ is not raised after ISSUE_LIMIT wait states, so that an answer can
   // never race the timeout once the core has acted on a write. A request
-  // raised at the end of access cycle w is answered with w + 4 wait states.
-  localparam int ANSWER_CYCLES = 4;
+  // raised at the end of access cycle w is answered with at most w + 9 wait
+  // states at any core_clk period up to 10 ns; one more is kept as margin.
+  localparam int ANSWER_CYCLES = 10;
   localparam int ISSUE_LIMIT = WAIT_LIMIT - ANSWER_CYCLES;
 
   // Core handshake synchronizers
@@ -56,31 +63,33 @@
   // Transfer phases
   logic setup_phase;
   logic access_phase;
-  logic [2:0] wait_count;
+  logic [3:0] wait_count;
   logic issue;
   logic answered;
   logic timeout;
 
   assign setup_phase = apb_psel & ~apb_penable;
   assign access_phase = apb_psel & apb_penable & ~apb_pready;
-  assign issue = ~req & ~ack_sync & ready_sync & (setup_phase | access_phase & (wait_count <= 3'(ISSUE_LIMIT)));
-  assign answered = req & ack_sync;
-  assign timeout = access_phase & ~answered & (wait_count == 3'(WAIT_LIMIT - 1));
+  assign issue = ~req & ~ack_sync & ready_sync & (setup_phase | access_phase & (wait_count <= 4'(ISSUE_LIMIT)));
+  assign answered = req & ack_sync & (response_tag == req_tag);
+  assign timeout = access_phase & ~answered & (wait_count == 4'(WAIT_LIMIT - 1));
 
   // The wait counter has no reset, so that wait states spent while this
   // interface is held in reset still count toward the limit.
   always_ff @(posedge clk) begin
     if (!access_phase) begin
       wait_count <= '0;
-    end else if (wait_count != 3'(WAIT_LIMIT - 1)) begin
-      wait_count <= wait_count + 3'd1;
+    end else if (wait_count != 4'(WAIT_LIMIT - 1)) begin
+      wait_count <= wait_count + 4'd1;
     end
   end
 
-  // Handshake and completion
+  // Handshake and completion. The tag changes only when a request is
+  // issued, so it is held with the request.
   always_ff @(posedge clk) begin
     if (reset) begin
       req <= 1'b0;
+      req_tag <= 1'b0;
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
     end else begin
@@ -91,6 +100,9 @@
       end else if (issue) begin
         req <= 1'b1;
       end
+      if (issue) begin
+        req_tag <= ~req_tag;
+      end
     end
   end
 
diff -ru a/rtl/tau_engine.sv b/rtl/tau_engine.sv
--- a/rtl/tau_engine.sv
+++ b/rtl/tau_engine.sv
@@ -63,10 +63,12 @@
   logic req_write;
   logic [11:0] req_address;
   logic [31:0] req_write_data;
+  logic req_tag;
   logic ack;
   logic ready;
   logic [31:0] response_data;
   logic response_error;
+  logic response_tag;
   logic pready;
 
   tau_apb_if u_apb_if (
@@ -85,10 +87,12 @@
     .req_write(req_write),
     .req_address(req_address),
     .req_write_data(req_write_data),
+    .req_tag(req_tag),
     .ack(ack),
     .ready(ready),
     .response_data(response_data),
-    .response_error(response_error)
+    .response_error(response_error),
+    .response_tag(response_tag)
   );
 
   // No transfer completes while the interface is in reset
@@ -118,10 +122,12 @@
     .req_write(req_write),
     .req_address(req_address),
     .req_write_data(req_write_data),
+    .req_tag(req_tag),
     .ack(ack),
     .ready(ready),
     .response_data(response_data),
     .response_error(response_error),
+    .response_tag(response_tag),
     .enable(enable),
     .seed_pt_min(seed_pt_min),
     .score_min(score_min),
diff -ru a/rtl/tau_regs.sv b/rtl/tau_regs.sv
--- a/rtl/tau_regs.sv
+++ b/rtl/tau_regs.sv
@@ -3,7 +3,7 @@
 // ACK, and drop ACK when REQ falls. READY rises only once REQ has been seen
 // low after a reset, so a request left over from before the reset is never
 // performed. Weight writes are passed to tau_weight_mem and answered when it
-// reports write_done.
+// reports write_done. The request's tag is returned with the held response.
 module tau_regs (
   input  logic clk,
   input  logic reset,
@@ -15,10 +15,12 @@
   input  logic [11:0] req_address,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [31:0] req_write_data,
+  input  logic req_tag,
   output logic ack,
   output logic ready,
   output logic [31:0] response_data,
   output logic response_error,
+  output logic response_tag,
 
   output logic enable,
   output logic [13:0] seed_pt_min,
@@ -190,11 +192,12 @@
   end
 
   // The response is not reset, so a core reset while pclk is capturing a
-  // read answer cannot change the data under it.
+  // read answer cannot change the data under it. Its tag is the request's.
   always_ff @(posedge register_clk) begin
     if (start) begin
       response_data <= req_write ? 32'd0 : read_value;
       response_error <= access_error;
+      response_tag <= req_tag;
     end else if (weight_done) begin
       response_error <= weight_write_error;
     end
