// North-port registers, read and write credit counters, and request arbitration toward the L2 slice.
module rop_l2_port (
  input  wire         clk,
  input  wire         rst_n,

  // L2 read requests
  output reg          l2_rd_valid,
  output reg  [31:0]  l2_rd_addr,
  output reg  [2:0]   l2_rd_len,
  output reg  [3:0]   l2_rd_id,
  input  wire         l2_rd_credit,

  // L2 write beats
  output reg          l2_wr_valid,
  output reg  [31:0]  l2_wr_addr,
  output reg  [255:0] l2_wr_data,
  output reg  [31:0]  l2_wr_mask,
  output reg          l2_wr_last,
  input  wire         l2_wr_credit,

  // L2 fill beats
  input  wire         l2_fill_valid,
  input  wire [3:0]   l2_fill_id,
  input  wire [255:0] l2_fill_data,
  input  wire         l2_fill_last,
  output reg          l2_fill_credit,

  // fill beats after the port register
  output reg          beat_valid,
  output reg  [3:0]   beat_id,
  output reg  [255:0] beat_data,
  output reg          beat_last,
  input  wire         fill_credit_send,

  // read requesters
  input  wire         tile_rd_valid,
  input  wire [31:0]  tile_rd_addr,
  input  wire [2:0]   tile_rd_len,
  output wire         tile_rd_grant,
  input  wire         meta_rd_valid,
  input  wire [31:0]  meta_rd_addr,
  output wire         meta_rd_grant,
  input  wire [3:0]   rd_next_id,
  input  wire         rd_table_free,
  input  wire         tile_table_room,

  // write requesters
  input  wire         enc_wr_valid,
  input  wire [31:0]  enc_wr_addr,
  input  wire [255:0] enc_wr_data,
  input  wire [31:0]  enc_wr_mask,
  input  wire         enc_wr_last,
  output wire         enc_wr_ready,
  input  wire         wb_valid,
  input  wire [31:0]  wb_addr,
  input  wire [255:0] wb_data,
  input  wire [31:0]  wb_mask,
  output wire         wb_ready,

  output wire         busy
);

  // PORT INPUT REGISTERS
  reg rd_credit_in;
  reg wr_credit_in;

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_credit_in <= 1'b0;
      wr_credit_in <= 1'b0;
      beat_valid <= 1'b0;
      beat_id <= 4'd0;
      beat_last <= 1'b0;
    end else begin
      rd_credit_in <= l2_rd_credit;
      wr_credit_in <= l2_wr_credit;
      beat_valid <= l2_fill_valid;
      beat_id <= l2_fill_id;
      beat_last <= l2_fill_last;
    end
  end

  always @(posedge clk) begin
    beat_data <= l2_fill_data;
  end

  // READ CREDITS AND ARBITRATION
  // Metadata reads go first: lookups of every slice wait behind one. Tile
  // reads also wait while the fill controller holds enough of them out.
  reg  [4:0] rd_credits;
  wire       rd_can_send;
  wire       rd_send;

  assign rd_can_send = (rd_credits != 5'd0) && rd_table_free;
  assign meta_rd_grant = rd_can_send && meta_rd_valid;
  assign tile_rd_grant = rd_can_send && tile_table_room && !meta_rd_valid && tile_rd_valid;
  assign rd_send = meta_rd_grant || tile_rd_grant;

  always @(posedge clk) begin
    if (!rst_n)
      rd_credits <= 5'd0;
    else if (rd_credit_in && !rd_send)
      rd_credits <= rd_credits + 5'd1;
    else if (!rd_credit_in && rd_send)
      rd_credits <= rd_credits - 5'd1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      l2_rd_valid <= 1'b0;
      l2_rd_addr <= 32'd0;
      l2_rd_len <= 3'd0;
      l2_rd_id <= 4'd0;
    end else begin
      l2_rd_valid <= rd_send;
      if (meta_rd_grant) begin
        l2_rd_addr <= meta_rd_addr;
        l2_rd_len <= 3'd0;
        l2_rd_id <= rd_next_id;
      end else if (tile_rd_grant) begin
        l2_rd_addr <= tile_rd_addr;
        l2_rd_len <= tile_rd_len;
        l2_rd_id <= rd_next_id;
      end
    end
  end

  // WRITE CREDITS AND ARBITRATION
  // Between tiles a pending metadata write-back goes first; inside a tile only
  // the encoder's beats are taken, so the tile's beats stay contiguous.
  reg  [4:0] wr_credits;
  reg        in_tile;
  wire       wr_can_send;
  wire       wb_first;
  wire       enc_take;
  wire       wr_send;

  assign wr_can_send = (wr_credits != 5'd0);
  assign wb_first = wb_valid && !in_tile;
  assign wb_ready = wr_can_send && wb_first;
  assign enc_wr_ready = wr_can_send && !wb_first;
  assign enc_take = enc_wr_ready && enc_wr_valid;
  assign wr_send = wb_ready || enc_take;

  always @(posedge clk) begin
    if (!rst_n)
      wr_credits <= 5'd0;
    else if (wr_credit_in && !wr_send)
      wr_credits <= wr_credits + 5'd1;
    else if (!wr_credit_in && wr_send)
      wr_credits <= wr_credits - 5'd1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      in_tile <= 1'b0;
    else if (enc_take)
      in_tile <= !enc_wr_last;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      l2_wr_valid <= 1'b0;
      l2_wr_addr <= 32'd0;
      l2_wr_mask <= 32'd0;
      l2_wr_last <= 1'b0;
    end else begin
      l2_wr_valid <= wr_send;
      if (wb_ready) begin
        l2_wr_addr <= wb_addr;
        l2_wr_mask <= wb_mask;
        l2_wr_last <= 1'b1;
      end else if (enc_take) begin
        l2_wr_addr <= enc_wr_addr;
        l2_wr_mask <= enc_wr_mask;
        l2_wr_last <= enc_wr_last;
      end
    end
  end

  always @(posedge clk) begin
    if (wb_first)
      l2_wr_data <= wb_data;
    else
      l2_wr_data <= enc_wr_data;
  end

  // FILL CREDIT OUTPUT
  always @(posedge clk) begin
    if (!rst_n)
      l2_fill_credit <= 1'b0;
    else
      l2_fill_credit <= fill_credit_send;
  end

  assign busy = l2_rd_valid || l2_wr_valid || in_tile || beat_valid;

  // ASSERTIONS
  // Checks wait for five reset cycles in a row, which the unreset start state
  // of the reset pipeline cannot give alone. Only assertions read the counter,
  // so synthesis removes it, and its initial value serves simulation.
  reg [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (reset_cycles == 3'd5)
      reset_cycles <= 3'd5;
    else if (!rst_n)
      reset_cycles <= reset_cycles + 3'd1;
    else
      reset_cycles <= 3'd0;
  end

  // Fill credits sent and not yet answered by a beat
  reg [7:0] fill_credits_out;

  always @(posedge clk) begin
    if (!rst_n)
      fill_credits_out <= 8'd0;
    else if (l2_fill_credit && !l2_fill_valid)
      fill_credits_out <= fill_credits_out + 8'd1;
    else if (!l2_fill_credit && l2_fill_valid)
      fill_credits_out <= fill_credits_out - 8'd1;
  end

  credit_bounds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    rd_credits <= 5'd16 && wr_credits <= 5'd16);

  read_with_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    rd_send |-> rd_credits != 5'd0);

  write_with_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    wr_send |-> wr_credits != 5'd0);

  fill_with_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    l2_fill_valid |-> fill_credits_out != 8'd0);

endmodule
