--- a/tb/romblon_psf_bench_pkg.sv
+++ b/tb/romblon_psf_bench_pkg.sv
@@ -35,8 +35,9 @@
   localparam logic [11:0] TAG_ERR_COUNT = 12'h040;
   localparam logic [11:0] OVF_COUNT     = 12'h044;
   localparam logic [11:0] SF_COUNT      = 12'h048;
+  localparam logic [11:0] IRQ_STATUS    = 12'h04C;
 
-  localparam int REGISTERS = 19;
+  localparam int REGISTERS = 20;
 
   // EVENTS and IRQ_EN bits
   localparam int EV_TAG_ERR     = 0;
@@ -70,6 +71,11 @@
     endcase
   endfunction
 
+  // IRQ_STATUS as EVENTS and IRQ_EN make it
+  function automatic logic [31:0] irq_status_value(logic [31:0] events, logic [31:0] enables);
+    return {26'd0, events[5:0] & enables[5:0]};
+  endfunction
+
   // ==========================================================================
   // Words and profiles
   // ==========================================================================
--- a/tb/romblon_psf_tb.sv
+++ b/tb/romblon_psf_tb.sv
@@ -193,6 +193,7 @@
   int           ack_delay          = 4;
   int           switches_done      = 0;
   bit           reselect_in_reset  = 1'b0;
+  bit           keep_switch_done   = 1'b0;
 
   bit           outputs_judged     = 1'b0;
   bit           core_reset_active  = 1'b1;
@@ -582,12 +583,27 @@
   bit          apb_store     = 1'b0;
   string       apb_what      = "";
 
+  // Edges of the last access, counted in pclk edges. apb_chain starts the
+  // next access in the cycle after this one, with no idle cycle between.
+  int          pclk_edge      = 0;
+  int          apb_setup_edge = 0;
+  int          apb_end_edge   = 0;
+  int          apb_idle       = 0;
+  bit          apb_chain      = 1'b0;
+
+  always @(posedge pclk)
+    pclk_edge = pclk_edge + 1;
+
   initial begin : apb_master
     int waits;
+    bit chained;
+    chained = 1'b0;
     forever begin
       wait (apb_request);
-      @(posedge pclk);
-      #1.0;
+      if (!chained) begin
+        @(posedge pclk);
+        #1.0;
+      end
       psel    = 1'b1;
       penable = 1'b0;
       pwrite  = apb_write;
@@ -595,6 +611,8 @@
       pwdata  = apb_write ? apb_wdata : random32();
       @(posedge pclk);
       #1.0;
+      apb_idle       = pclk_edge - apb_end_edge - 1;
+      apb_setup_edge = pclk_edge;
       penable = 1'b1;
       #1.0;
       waits = 0;
@@ -626,10 +644,15 @@
 
       @(posedge pclk);
       #1.0;
-      psel        = 1'b0;
-      penable     = 1'b0;
-      pwrite      = 1'b0;
-      paddr       = random32();
+      apb_end_edge = pclk_edge;
+      chained      = apb_chain;
+      apb_chain    = 1'b0;
+      if (!chained) begin
+        psel    = 1'b0;
+        penable = 1'b0;
+        pwrite  = 1'b0;
+        paddr   = random32();
+      end
       apb_request = 1'b0;
     end
   end
@@ -753,13 +776,19 @@
     wait (core_edge >= target);
   endtask
 
-  // irq watch
+  // irq watch, with the pclk edge on which irq last rose
+  int   irq_rise_edge = 0;
+  logic irq_before    = 1'b0;
+
   initial begin : irq_watch
     forever begin
       @(posedge pclk);
       #2.0;
       if (outputs_judged && presetn && irq === 1'b1)
         irq_high = irq_high + 1;
+      if (irq === 1'b1 && irq_before !== 1'b1)
+        irq_rise_edge = pclk_edge;
+      irq_before = irq;
     end
   end
 
@@ -826,6 +855,29 @@
       fail($sformatf("%s: irq %b, expected %b", what, irq, value));
   endtask
 
+  // IRQ_STATUS with one event set, under no, own, other and every enable
+  task automatic check_irq_status(int event_bit, string what);
+    logic [31:0] single;
+    logic [31:0] saved;
+    logic [31:0] enables[4];
+    single  = 32'h1 << event_bit;
+    saved   = shadow[IRQ_EN];
+    enables = '{32'h0, single, 32'h3F & ~single, 32'h3F};
+    expect_events(32'h3F, single, {what, " alone in EVENTS"});
+    foreach (enables[j]) begin
+      write_reg(IRQ_EN, enables[j]);
+      expect_reg(IRQ_STATUS, irq_status_value(single, enables[j]),
+                 $sformatf("%s with IRQ_EN %h", what, enables[j]));
+    end
+    expect_events(32'h3F, single, {what, " after the IRQ_STATUS reads"});
+    write_reg(IRQ_EN, saved);
+  endtask
+
+  function automatic void check_chained(string what);
+    if (apb_idle != 0)
+      fail($sformatf("%s: %0d idle cycles between the two accesses", what, apb_idle));
+  endfunction
+
   task automatic start_run();
     write_ctrl(shadow[CTRL] | RUN);
   endtask
@@ -876,7 +928,8 @@
     read_reg(STATUS, status);
     if (status[1] !== sel || status[2] !== 1'b0)
       fail($sformatf("%s: STATUS %h after the switch", what, status));
-    write_reg(EVENTS, 32'h1 << EV_SWITCH_DONE);
+    if (!keep_switch_done)
+      write_reg(EVENTS, 32'h1 << EV_SWITCH_DONE);
   endtask
 
   // Count copies are given 24 pclk cycles to follow
@@ -1226,6 +1279,7 @@
     settle_counts();
     expect_field(TAG_ERR_COUNT, 32'hFFFF, 2, "tags 5 7 6 after 4");
     expect_events(32'h3F, 32'h1 << EV_TAG_ERR, "tag errors");
+    check_irq_status(EV_TAG_ERR, "TAG_ERR");
     clear_events();
     expect_events(32'h3F, 32'h0, "events cleared");
 
@@ -1475,6 +1529,7 @@
   task automatic test_reset_apb();
     logic [31:0] value;
     bit          error;
+    int          release_edge;
     profile_t    hi;
     bring_up(16, 64);
     hi = make_profile(2048, 25, 360, 16, 8'h5C, 64'h0F1E_2D3C_4B5A_6978);
@@ -1543,9 +1598,28 @@
     framer_start(OTUC3_RATE, 1'b1);
     switch_rate(1'b1, 8000, "HI to LO before the APB reset");
     wait_words(100, 8000, "FUNC_LO");
+    write_reg(IRQ_EN, 32'h3F);
+    expect_field(IRQ_STATUS, 32'h1, 32'h1, "TAG_ERR in IRQ_STATUS before the APB reset");
     wait_sf_word(10, 4000);
     switch_expected = 1'b1;
-    apb_reset(6);
+
+    // IRQ_STATUS read with its setup phase in the first pclk cycle after
+    // presetn rises
+    fork
+      apb_reset(6);
+      begin
+        wait (!presetn);
+        wait (presetn);
+        release_edge = pclk_edge;
+        apb_access(1'b0, IRQ_STATUS, 32'h0, value, error);
+        if (apb_setup_edge != release_edge + 2)
+          fail($sformatf("IRQ_STATUS read began %0d cycles after the APB reset", apb_setup_edge - release_edge - 2));
+        if (error || value !== irq_status_value(32'h0, reset_value(IRQ_EN)))
+          fail($sformatf("IRQ_STATUS read in the first cycle after the APB reset: pslverr %b data %h", error, value));
+      end
+    join
+    if (irq !== 1'b0)
+      fail("irq high after the APB reset in FUNC_LO");
     wait_switch_done(1'b0, 8000, "APB reset in FUNC_LO");
     if (!layout.at_start())
       fail($sformatf("core stopped at word %0d of a superframe after the APB reset in FUNC_LO", layout.word_index));
@@ -1676,6 +1750,7 @@
 
   task automatic test_errors();
     int          words_before;
+    logic [31:0] saved_blocks;
     bring_up(16, 64);
     clear_events();
     write_reg(IRQ_EN, 32'h0);
@@ -1683,6 +1758,8 @@
     // Overflow with RUN low
     overflow_burst(0, 140, 200);
     expect_events(32'h3F, 32'h1 << EV_OVERFLOW, "overflow");
+    check_irq_status(EV_OVERFLOW, "OVERFLOW");
+    irq_status_write(EV_OVERFLOW);
     expect_irq(1'b0, "OVERFLOW set with IRQ_EN clear");
     write_reg(IRQ_EN, 32'h3F & ~(32'h1 << EV_OVERFLOW));
     expect_irq(1'b0, "OVERFLOW set and every other event enabled");
@@ -1700,6 +1777,7 @@
     framer_stop();
     wait_quiet(60, 4000);
     expect_events(32'h1 << EV_UNDERFLOW, 32'h1 << EV_UNDERFLOW, "underflow");
+    check_irq_status(EV_UNDERFLOW, "UNDERFLOW");
     write_reg(IRQ_EN, 32'h1 << EV_UNDERFLOW);
     check_irq("UNDERFLOW enabled");
     framer_start(capacity_rate(captured[0], period_a), 1'b1);
@@ -1714,6 +1792,7 @@
     core_cycles(10);
     pclk_cycles(8);
     expect_events(32'h1 << EV_CREDIT_OVF, 32'h1 << EV_CREDIT_OVF, "stray credit");
+    check_irq_status(EV_CREDIT_OVF, "CREDIT_OVF");
     credit_mode  = CREDIT_HOLD;
     words_before = words_received;
     start_run();
@@ -1726,6 +1805,14 @@
     stop_run("after the stray credit");
     clear_events();
 
+    // PROG_ERR alone in IRQ_STATUS
+    saved_blocks = shadow[HI_BLOCKS];
+    write_reg(HI_BLOCKS, 0);
+    write_ctrl(RUN);
+    check_irq_status(EV_PROG_ERR, "PROG_ERR");
+    write_reg(EVENTS, 32'h1 << EV_PROG_ERR);
+    write_reg(HI_BLOCKS, saved_blocks);
+
     // Programming errors on a CTRL write that runs
     prog_error_case(HI_BLOCK,   KMIN - 8,                  "k below KMIN");
     prog_error_case(HI_BLOCK,   2056,                      "k above 2048");
@@ -1757,6 +1844,7 @@
     start_run();
     wait_quiet(60, 6000);
     event_clear_sweep();
+    irq_status_meetings();
     check_counts(expected_tag_errors, overflow_expected, "errors");
   endtask
 
@@ -1815,6 +1903,7 @@
       write_reg(EVENTS, 32'h1 << EV_TAG_ERR);
       pclk_cycles(30);
       read_reg(EVENTS, events);
+      expect_reg(IRQ_STATUS, irq_status_value(events, shadow[IRQ_EN]), "IRQ_STATUS after the clear sweep");
       read_reg(TAG_ERR_COUNT, count);
       if (count[15:0] != count_before[15:0] + 1)
         fail($sformatf("TAG_ERR_COUNT %0d after one tag error, expected %0d", count[15:0], count_before[15:0] + 1));
@@ -1832,6 +1921,123 @@
     write_reg(IRQ_EN, 32'h0);
   endtask
 
+  // A write to IRQ_STATUS changes no register
+  task automatic irq_status_write(int event_bit);
+    logic [31:0] single;
+    logic [31:0] patterns[2];
+    logic [31:0] unused;
+    bit          error;
+    single   = 32'h1 << event_bit;
+    patterns = '{32'hFFFF_FFFF, 32'h0};
+    write_reg(IRQ_EN, single);
+    foreach (patterns[j]) begin
+      apb_access(1'b1, IRQ_STATUS, patterns[j], unused, error);
+      if (error)
+        fail($sformatf("write of %h to IRQ_STATUS completed with pslverr", patterns[j]));
+      expect_reg(IRQ_STATUS, single, "IRQ_STATUS after a write to it");
+      expect_events(32'h3F, single, "EVENTS after a write to IRQ_STATUS");
+      expect_reg(IRQ_EN, single, "IRQ_EN after a write to IRQ_STATUS");
+      expect_reg(CTRL, shadow[CTRL], "CTRL after a write to IRQ_STATUS");
+    end
+    write_reg(IRQ_EN, 32'h0);
+  endtask
+
+  task automatic tag_error_event();
+    tag_queue.push_back(next_tag + 8'd5);
+    framer_send(1);
+    pclk_cycles(30);
+  endtask
+
+  // IRQ_STATUS where a tag error, an EVENTS clear or an IRQ_EN write meets
+  // the read
+  task automatic irq_status_meetings();
+    logic [31:0] status;
+    logic [31:0] expected;
+    logic [31:0] tag_error;
+    int          setup_edge;
+    int          set_edge;
+    int          on_setup_edge;
+    int          before_setup_edge;
+    tag_error         = 32'h1 << EV_TAG_ERR;
+    on_setup_edge     = 0;
+    before_setup_edge = 0;
+    write_reg(IRQ_EN, tag_error);
+
+    // Tag error set on each pclk edge near the setup phase. irq rises on
+    // the edge after the event is set, which dates the event. The copy
+    // latency moves with the clock phases, so eight read delays are tried
+    // four times.
+    for (int trial = 0; trial < 32; trial++) begin
+      write_reg(EVENTS, 32'h3F);
+      pclk_cycles(2);
+      irq_rise_edge = 0;
+      tag_queue.push_back(next_tag + 8'd5);
+      fork
+        framer_send(1);
+        begin
+          pclk_cycles(trial % 8);
+          read_reg(IRQ_STATUS, status);
+          setup_edge = apb_setup_edge;
+        end
+      join
+      pclk_cycles(30);
+      if (irq_rise_edge == 0) begin
+        fail($sformatf("no irq after an enabled tag error (trial %0d)", trial));
+        continue;
+      end
+      set_edge = irq_rise_edge - 1;
+      expected = set_edge < setup_edge ? tag_error : 32'h0;
+      if (status !== expected)
+        fail($sformatf("IRQ_STATUS %h with TAG_ERR set %0d edges after the setup phase ended, expected %h",
+                       status, set_edge - setup_edge, expected));
+      if (set_edge == setup_edge)
+        on_setup_edge = on_setup_edge + 1;
+      if (set_edge == setup_edge - 1)
+        before_setup_edge = before_setup_edge + 1;
+      expect_reg(IRQ_STATUS, tag_error, "IRQ_STATUS in the read after the tag error");
+    end
+    note($sformatf("IRQ_STATUS sweep: TAG_ERR set on the setup edge %0d times, on the edge before it %0d times",
+                   on_setup_edge, before_setup_edge));
+    if (on_setup_edge == 0 || before_setup_edge == 0)
+      fail("IRQ_STATUS sweep missed the setup edge or the edge before it");
+
+    // EVENTS clear back to back with the read
+    write_reg(EVENTS, 32'h3F);
+    tag_error_event();
+    apb_chain = 1'b1;
+    write_reg(EVENTS, tag_error);
+    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS read straight after the EVENTS clear");
+    check_chained("EVENTS clear, then IRQ_STATUS read");
+    tag_error_event();
+    apb_chain = 1'b1;
+    expect_reg(IRQ_STATUS, tag_error, "IRQ_STATUS read straight before the EVENTS clear");
+    write_reg(EVENTS, tag_error);
+    check_chained("IRQ_STATUS read, then EVENTS clear");
+    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS after the EVENTS clear");
+
+    // IRQ_EN write back to back with the read
+    tag_error_event();
+    apb_chain = 1'b1;
+    write_reg(IRQ_EN, 32'h0);
+    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS read straight after IRQ_EN cleared");
+    check_chained("IRQ_EN clear, then IRQ_STATUS read");
+    apb_chain = 1'b1;
+    write_reg(IRQ_EN, tag_error);
+    expect_reg(IRQ_STATUS, tag_error, "IRQ_STATUS read straight after IRQ_EN set");
+    check_chained("IRQ_EN set, then IRQ_STATUS read");
+    apb_chain = 1'b1;
+    expect_reg(IRQ_STATUS, tag_error, "IRQ_STATUS read straight before IRQ_EN cleared");
+    write_reg(IRQ_EN, 32'h0);
+    check_chained("IRQ_STATUS read, then IRQ_EN clear");
+    apb_chain = 1'b1;
+    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS read straight before IRQ_EN set");
+    write_reg(IRQ_EN, tag_error);
+    check_chained("IRQ_STATUS read, then IRQ_EN set");
+    expect_reg(IRQ_STATUS, tag_error, "IRQ_STATUS after IRQ_EN set");
+    write_reg(EVENTS, 32'h3F);
+    write_reg(IRQ_EN, 32'h0);
+  endtask
+
   task automatic test_apb();
     logic [31:0] value;
     logic [31:0] unused;
@@ -1841,7 +2047,7 @@
     int          counts[4];
     int          levels[4];
     int          credits[4];
-    logic [11:0] read_only[5];
+    logic [11:0] read_only[6];
     logic [11:0] unmapped[13];
     bit          error;
     bring_up(16, 64);
@@ -1906,7 +2112,7 @@
     pclk_cycles(10);
 
     // Read-only and clear-on-write registers
-    read_only = '{STATUS, TAG_ERR_COUNT, OVF_COUNT, SF_COUNT, EVENTS};
+    read_only = '{STATUS, TAG_ERR_COUNT, OVF_COUNT, SF_COUNT, EVENTS, IRQ_STATUS};
     foreach (read_only[j]) begin
       apb_access(1'b1, read_only[j], 32'hFFFF_FFFF, unused, error);
       if (error)
@@ -1921,10 +2127,19 @@
     expect_reg(ALIGN_LO, 32'h0BAD_CAFE, "ALIGN_LO written with paddr[1:0] set");
     expect_reg(ALIGN_LO | 12'h1, 32'h0BAD_CAFE, "ALIGN_LO read with paddr[1:0] set");
     write_reg(ALIGN_LO, reset_value(ALIGN_LO));
+    expect_reg(IRQ_STATUS | 12'h3, 32'h0, "IRQ_STATUS read with paddr[1:0] set");
+
+    // IRQ_STATUS is the last register of the map
+    apb_access(1'b0, IRQ_STATUS, 32'h0, value, error);
+    if (error)
+      fail("read of IRQ_STATUS completed with pslverr");
+    apb_access(1'b0, IRQ_STATUS + 12'h4, 32'h0, value, error);
+    if (!error)
+      fail($sformatf("read of %h after IRQ_STATUS completed without pslverr", IRQ_STATUS + 12'h4));
 
     // Unmapped addresses
-    unmapped = '{12'h04C, 12'h050, 12'h07C, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC,
-                 12'h802, 12'h04F, 12'h843, 12'h840, 12'h420};
+    unmapped = '{12'h054, 12'h050, 12'h07C, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC,
+                 12'h802, 12'h053, 12'h843, 12'h840, 12'h420};
     foreach (unmapped[i]) begin
       apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, unused, error);
       if (!error)
@@ -1936,8 +2151,12 @@
     for (int i = 0; i < REGISTERS; i++)
       expect_reg(4 * i, reset_value(4 * i), "after writes to unmapped addresses");
 
-    // Rate switch with RUN low
+    // Rate switch with RUN low, SWITCH_DONE kept for IRQ_STATUS
+    keep_switch_done = 1'b1;
     switch_rate(1'b1, 3000, "select FUNC_LO with RUN low");
+    keep_switch_done = 1'b0;
+    check_irq_status(EV_SWITCH_DONE, "SWITCH_DONE");
+    write_reg(EVENTS, SWITCH_DONE);
     expect_field(STATUS, 32'h7, 32'h2, "FUNC_LO selected");
     switch_rate(1'b0, 3000, "select FUNC_HI with RUN low");
     expect_field(STATUS, 32'h7, 32'h0, "FUNC_HI selected");
