// ============================================================================
// elastic_buffer.sv    Two-clock column buffer with Gray pointers
// ============================================================================

module elastic_buffer (
  input  logic         otn_clk,
  input  logic         core_clk,
  input  logic         rst_otn_n,
  input  logic         rst_core_n,
  input  logic         test_mode,
  output logic         otn_group_rst,
  output logic         otn_ready,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [511:0] write_data,
  input  logic [7:0]   write_pointer_gray,
  output logic [7:0]   read_pointer,
  input  logic         rd_en,
  output logic [511:0] rd_data,
  output logic         rd_ready,
  output logic [7:0]   buf_fill
);

  logic       group_rst_n;
  logic       core_group_rst;
  logic       core_up_otn;
  logic       otn_up_core;
  logic       otn_ready_q;
  logic       core_ready_q;
  logic [7:0] write_pointer_sync;
  logic [7:0] write_pointer_binary;
  logic [7:0] write_pointer_q;
  logic [7:0] read_pointer_q;
  logic [7:0] read_pointer_next_q;
  logic [7:0] read_pointer_gray_q;
  logic [7:0] read_pointer_sync;
  logic [7:0] read_pointer_binary;
  logic [7:0] read_pointer_otn_q;
  logic       rd_ready_q;
  logic [7:0] buf_fill_q;

  // ---------------------------------------------------------------------------
  // Group reset
  // ---------------------------------------------------------------------------

  // Either port reset clears both sides of the buffer
  assign group_rst_n = rst_otn_n & rst_core_n;

  reset_sync u_otn_reset (
    .clk       (otn_clk),
    .rst_n     (group_rst_n),
    .test_mode (test_mode),
    .rst       (otn_group_rst)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (group_rst_n),
    .test_mode (test_mode),
    .rst       (core_group_rst)
  );

  // Each side waits for the other to leave reset. The flag that crosses is
  // the reset synchronizer output itself, which falls at once when a reset
  // asserts and rises only after that side has cleared its pointer, so a 1
  // seen through the synchronizer always comes with a cleared pointer.
  sync_bit u_core_up_sync (
    .clk      (otn_clk),
    .data_in  (~core_group_rst),
    .data_out (core_up_otn)
  );

  sync_bit u_otn_up_sync (
    .clk      (core_clk),
    .data_in  (~otn_group_rst),
    .data_out (otn_up_core)
  );

  always_ff @(posedge otn_clk) begin
    if (otn_group_rst) begin
      otn_ready_q <= 1'b0;
    end else begin
      otn_ready_q <= core_up_otn;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_group_rst) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= otn_up_core;
    end
  end

  assign otn_ready = otn_ready_q;

  // ---------------------------------------------------------------------------
  // Write pointer into the core domain
  // ---------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_write_pointer_sync
    sync_bit u_sync (
      .clk      (core_clk),
      .data_in  (write_pointer_gray[bit_index]),
      .data_out (write_pointer_sync[bit_index])
    );
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      write_pointer_binary[index] = ^(write_pointer_sync >> index);
    end
  end

  always_ff @(posedge core_clk) begin
    write_pointer_q <= write_pointer_binary;
  end

  // ---------------------------------------------------------------------------
  // Read pointer and fill level
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_group_rst) begin
      read_pointer_q      <= 8'd0;
      read_pointer_next_q <= 8'd1;
    end else if (rd_en) begin
      read_pointer_q      <= read_pointer_next_q;
      read_pointer_next_q <= read_pointer_next_q + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_group_rst) begin
      read_pointer_gray_q <= 8'd0;
    end else begin
      read_pointer_gray_q <= read_pointer_q ^ (read_pointer_q >> 1);
    end
  end

  // Both candidates are compared ahead and rd_en only selects between them,
  // because it arrives late in the cycle
  always_ff @(posedge core_clk) begin
    if (core_group_rst) begin
      rd_ready_q <= 1'b0;
    end else if (rd_en) begin
      rd_ready_q <= core_ready_q & (write_pointer_q != read_pointer_next_q);
    end else begin
      rd_ready_q <= core_ready_q & (write_pointer_q != read_pointer_q);
    end
  end

  // The fill leaves out a word read on this edge, which the gearbox counts
  // from the next cycle on
  always_ff @(posedge core_clk) begin
    if (core_group_rst) begin
      buf_fill_q <= 8'd0;
    end else if (core_ready_q & rd_en) begin
      buf_fill_q <= write_pointer_q - read_pointer_next_q;
    end else if (core_ready_q) begin
      buf_fill_q <= write_pointer_q - read_pointer_q;
    end else begin
      buf_fill_q <= 8'd0;
    end
  end

  assign rd_ready = rd_ready_q;
  assign buf_fill = buf_fill_q;

  // ---------------------------------------------------------------------------
  // Read pointer into the clk_otn domain
  // ---------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_read_pointer_sync
    sync_bit u_sync (
      .clk      (otn_clk),
      .data_in  (read_pointer_gray_q[bit_index]),
      .data_out (read_pointer_sync[bit_index])
    );
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      read_pointer_binary[index] = ^(read_pointer_sync >> index);
    end
  end

  always_ff @(posedge otn_clk) begin
    read_pointer_otn_q <= read_pointer_binary;
  end

  assign read_pointer = read_pointer_otn_q;

  // ---------------------------------------------------------------------------
  // Register files, bits 64i to 64i+63 in SRAM i
  // ---------------------------------------------------------------------------

  sram_128x64 u_sram_0 (
    .write_clk     (otn_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_clk      (core_clk),
    .read_enable   (rd_en),
    .read_address  (read_pointer_q[6:0]),
    .read_data     (rd_data[63:0])
  );

  sram_128x64 u_sram_1 (
    .write_clk     (otn_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_clk      (core_clk),
    .read_enable   (rd_en),
    .read_address  (read_pointer_q[6:0]),
    .read_data     (rd_data[127:64])
  );

  sram_128x64 u_sram_2 (
    .write_clk     (otn_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[191:128]),
    .read_clk      (core_clk),
    .read_enable   (rd_en),
    .read_address  (read_pointer_q[6:0]),
    .read_data     (rd_data[191:128])
  );

  sram_128x64 u_sram_3 (
    .write_clk     (otn_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[255:192]),
    .read_clk      (core_clk),
    .read_enable   (rd_en),
    .read_address  (read_pointer_q[6:0]),
    .read_data     (rd_data[255:192])
  );

  sram_128x64 u_sram_4 (
    .write_clk     (otn_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[319:256]),
    .read_clk      (core_clk),
    .read_enable   (rd_en),
    .read_address  (read_pointer_q[6:0]),
    .read_data     (rd_data[319:256])
  );

  sram_128x64 u_sram_5 (
    .write_clk     (otn_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[383:320]),
    .read_clk      (core_clk),
    .read_enable   (rd_en),
    .read_address  (read_pointer_q[6:0]),
    .read_data     (rd_data[383:320])
  );

  sram_128x64 u_sram_6 (
    .write_clk     (otn_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[447:384]),
    .read_clk      (core_clk),
    .read_enable   (rd_en),
    .read_address  (read_pointer_q[6:0]),
    .read_data     (rd_data[447:384])
  );

  sram_128x64 u_sram_7 (
    .write_clk     (otn_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[511:448]),
    .read_clk      (core_clk),
    .read_enable   (rd_en),
    .read_address  (read_pointer_q[6:0]),
    .read_data     (rd_data[511:448])
  );

endmodule
