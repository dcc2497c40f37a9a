// Tile buffer between the encoder passes: two register-file banks and a register half per slot.
module rop_enc_buffer #(
  parameter SLOTS = 3
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  input  wire             write,
  input  wire [1:0]       write_slot,
  input  wire [2:0]       write_row,
  input  wire [255:0]     write_data,

  input  wire             read,
  input  wire [1:0]       read_slot,
  input  wire [2:0]       read_row,
  output wire [255:0]     read_data,       // from the cycle after the read until the next read

  output wire [SLOTS-1:0] slot_full        // all eight rows written, none read yet
);

  // BANKS
  // Pixels 0 to 3 of a row go to the banks, slot k at words 8k to 8k+7.
  wire [5:0] write_address = {1'b0, write_slot, write_row};
  wire [5:0] read_address = {1'b0, read_slot, read_row};

  rop_rf_64x64 u_bank_0 (
    .clk     (clk),
    .rd_en   (read),
    .rd_addr (read_address),
    .rd_data (read_data[63:0]),
    .wr_en   (write),
    .wr_addr (write_address),
    .wr_mask ({64{1'b1}}),
    .wr_data (write_data[63:0])
  );

  rop_rf_64x64 u_bank_1 (
    .clk     (clk),
    .rd_en   (read),
    .rd_addr (read_address),
    .rd_data (read_data[127:64]),
    .wr_en   (write),
    .wr_addr (write_address),
    .wr_mask ({64{1'b1}}),
    .wr_data (write_data[127:64])
  );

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

  // REGISTER HALVES
  // Each slot is a shift register of eight half rows. Pass one shifts rows in
  // at the tail and pass two takes them from the head, and a slot is never
  // written and read in the same cycle, so one shift serves both. Each stage
  // holds the inverse of the stage behind it, so that it loads straight from
  // that flop's inverted output with no inverter between. A row has moved
  // seven stages when it reaches the head, so the head holds it inverted.
  wire [127:0] heads [0:SLOTS-1];
  reg  [127:0] read_half;

  genvar k;
  generate
    for (k = 0; k < SLOTS; k = k + 1) begin : g_slot
      reg  [1023:0] half_rows;
      reg  [7:0]    unread;
      wire          slot_write = write & (write_slot == k);
      wire          slot_read = read & (read_slot == k);

      wire          slot_clk;

      rop_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (slot_write | slot_read),
        .test_enable (scan_en),
        .clk_out     (slot_clk)
      );

      always @(posedge slot_clk) begin
        half_rows <= {write_data[255:128], ~half_rows[1023:128]};
      end
      assign heads[k] = half_rows[127:0];

      always @(posedge clk) begin
        if (!rst_n)
          unread <= 8'd0;
        else if (slot_write)
          unread <= unread | (8'd1 << write_row);
        else if (slot_read)
          unread <= unread & ~(8'd1 << read_row);
      end
      assign slot_full[k] = &unread;

      a_no_overwrite: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
        slot_write |-> (unread[write_row] == 1'b0));
      a_write_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
        slot_write |-> (unread == ((8'd1 << write_row) - 8'd1)));
      a_read_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
        slot_read |-> (unread == (8'hFF << read_row)));
      a_not_both: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
        !(slot_write && slot_read));
    end
  endgenerate

  wire read_clk;

  rop_clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (read),
    .test_enable (scan_en),
    .clk_out     (read_clk)
  );

  always @(posedge read_clk) begin
    read_half <= ~heads[read_slot];
  end

  assign read_data[255:128] = read_half;

endmodule
