Revision 2 answers SLVERR to unmapped or misaligned AXI4-Lite addresses and reads 2 in the low byte of ID.
diff --git a/rtl/binner.sv b/rtl/binner.sv
index 930b805..b5aae24 100644
--- a/rtl/binner.sv
+++ b/rtl/binner.sv
@@ -506,12 +506,14 @@ module binner #(
     .s_axil_wstrb        (s_axil_wstrb),
     .s_axil_bvalid       (s_axil_bvalid),
     .s_axil_bready       (s_axil_bready),
+    .s_axil_bresp        (s_axil_bresp),
     .s_axil_arvalid      (s_axil_arvalid),
     .s_axil_arready      (arready_reg),
     .s_axil_araddr       (s_axil_araddr),
     .s_axil_rvalid       (s_axil_rvalid),
     .s_axil_rready       (s_axil_rready),
     .s_axil_rdata        (s_axil_rdata),
+    .s_axil_rresp        (s_axil_rresp),
     .irq                 (irq),
     .reg_origin_x        (reg_origin_x),
     .reg_origin_y        (reg_origin_y),
@@ -550,8 +552,6 @@ module binner #(
   assign s_axil_arready = arready_reg & lite_rst_n;
 
   // CONSTANT OUTPUTS
-  assign s_axil_bresp = 2'b00;
-  assign s_axil_rresp = 2'b00;
-  assign scan_out     = 48'd0;
+  assign scan_out = 48'd0;
 
 endmodule
diff --git a/rtl/lite_regs.sv b/rtl/lite_regs.sv
index fab9bff..1864f40 100644
--- a/rtl/lite_regs.sv
+++ b/rtl/lite_regs.sv
@@ -15,12 +15,14 @@ module lite_regs (
   input  logic [3:0]  s_axil_wstrb,
   output logic        s_axil_bvalid,
   input  logic        s_axil_bready,
+  output logic [1:0]  s_axil_bresp,
   input  logic        s_axil_arvalid,
   output logic        s_axil_arready,
   input  logic [11:0] s_axil_araddr,
   output logic        s_axil_rvalid,
   input  logic        s_axil_rready,
   output logic [31:0] s_axil_rdata,
+  output logic [1:0]  s_axil_rresp,
   output logic        irq,
 
   // REGISTER VALUES
@@ -74,7 +76,7 @@ module lite_regs (
   localparam logic [11:0] ERROR_OFFSET      = 12'h048;
   localparam logic [11:0] RECORD_OFFSET     = 12'h04C;
   localparam logic [23:0] ID_PREFIX         = 24'h424E00;
-  localparam logic [7:0]  REVISION          = 8'd1;
+  localparam logic [7:0]  REVISION          = 8'd2;
 
   logic        write_take;
   logic        read_take;
@@ -95,6 +97,8 @@ module lite_regs (
   logic [3:0]  event_level;
   logic [31:0] read_value;
   logic [7:0]  revision;
+  logic        read_error;
+  logic        write_error;
 
   // WRITE HANDSHAKE
   // Both readies rise for one cycle once both valids are seen, and the write
@@ -133,6 +137,30 @@ module lite_regs (
 
   assign read_take = s_axil_arready & s_axil_arvalid;
 
+  // RESPONSE CODES
+  // Unmapped and misaligned addresses answer SLVERR. Each code is loaded at its
+  // handshake and held until the next one.
+  function automatic logic unmapped(input logic [11:0] address);
+    return (address[1:0] != 2'b00)
+         | ((address > POOL_NEXT_OFFSET) & (address < PATCH_OFFSET))
+         | (address > RECORD_OFFSET);
+  endfunction
+
+  always_ff @(posedge lite_clk) begin
+    if (!lite_rst_n) begin
+      read_error  <= 1'b0;
+      write_error <= 1'b0;
+    end else begin
+      if (read_take)
+        read_error <= unmapped(s_axil_araddr);
+      if (write_take)
+        write_error <= unmapped(s_axil_awaddr);
+    end
+  end
+
+  assign s_axil_rresp = {read_error, 1'b0};
+  assign s_axil_bresp = {write_error, 1'b0};
+
   // CONFIGURATION REGISTERS
   // Strobes are merged into the addressed register's current value.
   always_comb begin
diff --git a/tb/binner_ref_pkg.sv b/tb/binner_ref_pkg.sv
index edfd611..49abcac 100644
--- a/tb/binner_ref_pkg.sv
+++ b/tb/binner_ref_pkg.sv
@@ -25,7 +25,7 @@ package binner_ref_pkg;
   localparam bit [11:0] REG_RECORD_COUNT = 12'h04C;
 
   // REVISION
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
   localparam bit [31:0] ID_VALUE = {24'h424E_00, 8'(REVISION)};
 
   localparam bit [1:0] RESP_OKAY = 2'b00;
