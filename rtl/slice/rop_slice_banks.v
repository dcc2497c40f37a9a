// The eight tile-cache banks with their read and write port muxes and the eviction row register.
module rop_slice_banks (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  // quad read, S2
  input  wire         read_valid,
  input  wire [4:0]   read_line,
  input  wire [3:0]   read_pos,

  // eviction read
  input  wire         evict_read,
  input  wire [4:0]   evict_line,
  input  wire [2:0]   evict_row,

  // read data in the next cycle, bank b at bits 64*b+63 to 64*b
  output wire [511:0] read_data,

  // quad write, S6
  input  wire         quad_write,
  input  wire [4:0]   quad_line,
  input  wire [3:0]   quad_pos,
  input  wire [127:0] quad_data,

  // fill row write
  input  wire         fill_write,
  input  wire [4:0]   fill_line,
  input  wire [2:0]   fill_row,
  input  wire [255:0] fill_data,

  // eviction rows, two cycles after their read
  output wire         evict_valid,
  output wire [255:0] evict_data,
  output wire         evict_pending      // a row read but not yet on the port
);

  // READ PORT
  // A quad reads bank qx and bank qx + 4 at word {line, qy}. An eviction
  // reads one tile row, the four banks of its row parity at word {line, y/2}.
  wire [6:0] read_address = evict_read ? {evict_line, evict_row[2:1]} : {read_line, read_pos[3:2]};

  // WRITE PORT
  wire [6:0] write_address = fill_write ? {fill_line, fill_row[2:1]} : {quad_line, quad_pos[3:2]};

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      wire        read_enable;
      wire        write_enable;
      wire [63:0] write_data;

      assign read_enable  = evict_read ? (evict_row[0] == bank[2]) : (read_valid & (read_pos[1:0] == bank[1:0]));
      assign write_enable = fill_write ? (fill_row[0] == bank[2]) : (quad_write & (quad_pos[1:0] == bank[1:0]));
      assign write_data   = fill_write ? fill_data[64*(bank % 4) +: 64] : quad_data[64*(bank / 4) +: 64];

      rop_rf_128x64 u_bank (
        .clk     (clk),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (read_data[64*bank +: 64]),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_mask ({64{1'b1}}),
        .wr_data (write_data)
      );
    end
  endgenerate

  // EVICTION ROW REGISTER
  reg         evict_read_q;
  reg         evict_odd_q;
  reg         evict_valid_q;
  reg [255:0] evict_data_q;

  always @(posedge clk) begin
    if (reset) begin
      evict_read_q  <= 1'b0;
      evict_valid_q <= 1'b0;
    end else begin
      evict_read_q  <= evict_read;
      evict_valid_q <= evict_read_q;
    end
  end

  always @(posedge clk) begin
    evict_odd_q <= evict_row[0];
  end

  wire row_clk;

  rop_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (evict_read_q),
    .test_enable (scan_en),
    .clk_out     (row_clk)
  );

  always @(posedge row_clk) begin
    evict_data_q <= evict_odd_q ? read_data[511:256] : read_data[255:0];
  end

  assign evict_valid   = evict_valid_q;
  assign evict_data    = evict_data_q;
  assign evict_pending = evict_read_q;

  // ASSERTIONS
  // Checks wait for five reset cycles in a row, which the unreset start state
  // of the reset register and the pipeline ahead of it cannot give alone. Only
  // assertions read the counter, so synthesis removes it, and its initial
  // value serves simulation.
  reg [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (reset_cycles == 3'd5)
      reset_cycles <= 3'd5;
    else if (reset)
      reset_cycles <= reset_cycles + 3'd1;
    else
      reset_cycles <= 3'd0;
  end

  // A fill row never meets a quad or replay write, and an eviction read
  // never meets a quad read.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) !(fill_write && quad_write));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) !(evict_read && read_valid));

endmodule
