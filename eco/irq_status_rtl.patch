--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -72,6 +72,7 @@
   localparam logic [4:0] TAG_ERR_COUNT = 5'd16;
   localparam logic [4:0] OVF_COUNT     = 5'd17;
   localparam logic [4:0] SF_COUNT      = 5'd18;
+  localparam logic [4:0] IRQ_STATUS    = 5'd19;
 
   localparam logic [31:0] ALIGN_LO_RESET   = 32'h2828_5AA5;
   localparam logic [31:0] ALIGN_HI_RESET   = 32'hF6F6_F628;
@@ -192,7 +193,7 @@
   // ---------------------------------------------------------------------------
 
   assign index          = paddr[6:2];
-  assign mapped         = (paddr[11:7] == 5'd0) & (index <= SF_COUNT);
+  assign mapped         = (paddr[11:7] == 5'd0) & (index <= IRQ_STATUS);
   assign write_strobe   = psel & penable & pwrite & ~rst;
   assign write_accepted = write_strobe & ~unmapped_q & ~refused_q;
 
@@ -538,6 +539,7 @@
       TAG_ERR_COUNT: read_value = {16'd0, tag_error_count_q};
       OVF_COUNT:     read_value = {16'd0, overflow_count_q};
       SF_COUNT:      read_value = {16'd0, sf_count_q};
+      IRQ_STATUS:    read_value = {26'd0, events_q & irq_en_q};
       default:       read_value = 32'd0;
     endcase
   end
