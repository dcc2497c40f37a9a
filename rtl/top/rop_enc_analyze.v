// Encoder pass one: take the rows from the chain, buffer them, and choose the mode.
module rop_enc_analyze #(
  parameter SLOTS = 3,
  parameter ENTRIES = 5
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         chain_valid,
  input  wire [255:0] chain_data,
  input  wire [23:0]  chain_tile,
  input  wire [1:0]   chain_surface,
  input  wire [127:0] surf_base,

  // arrival, with row 0 on the chain
  output wire         arrive,
  output wire [2:0]   arrive_entry,
  output reg          address_write,   // with row 0 in the input register
  output reg  [2:0]   address_entry,
  output wire [23:0]  address,         // bits 31:8 of the tile's first sector

  // buffer writes, straight from the chain
  output wire         write,
  output wire [2:0]   write_row,
  output reg  [1:0]   write_slot,

  // decision, with row 7 in stage B
  output reg          decide,
  output reg  [2:0]   decide_entry,
  output wire [1:0]   decide_mode,
  output wire [15:0]  decide_widths,
  output wire [2:0]   decide_sectors,  // sectors minus one
  output reg  [31:0]  decide_base      // P(0, 0), held from row 0 to the next row 0
);

  localparam MODE_RAW = 2'd0;
  localparam MODE_PLANE = 2'd1;
  localparam MODE_DELTA = 2'd2;

  // CHAIN ROWS
  // The buffer is written from the chain register itself, a cycle ahead of
  // the input register, which lets a slot be granted again in time for one
  // tile every eight cycles.
  reg [2:0]   chain_row;
  reg [2:0]   chain_entry;
  reg         row_valid;               // the input register
  reg [2:0]   row_index;
  reg [255:0] row_data;
  reg [23:0]  row_tile;
  reg [1:0]   row_surface;

  assign arrive = chain_valid & (chain_row == 3'd0);
  assign arrive_entry = chain_entry;
  assign write = chain_valid;
  assign write_row = chain_row;

  always @(posedge clk) begin
    if (!rst_n) begin
      chain_row <= 3'd0;
      chain_entry <= 3'd0;
      write_slot <= 2'd0;
    end else if (chain_valid) begin
      chain_row <= chain_row + 3'd1;
      if (chain_row == 3'd7) begin
        chain_entry <= (chain_entry == ENTRIES - 1) ? 3'd0 : chain_entry + 3'd1;
        write_slot <= (write_slot == SLOTS - 1) ? 2'd0 : write_slot + 2'd1;
      end
    end
  end

  // INPUT REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_index <= 3'd0;
      address_write <= 1'b0;
    end else begin
      row_valid <= chain_valid;
      address_write <= arrive;
      if (chain_valid)
        row_index <= chain_row;
    end
  end

  wire row_clk;

  rop_clock_gate u_row_gate (
    .clk_in      (clk),
    .enable      (chain_valid),
    .test_enable (scan_en),
    .clk_out     (row_clk)
  );

  always @(posedge row_clk) begin
    row_data <= chain_data;
    row_tile <= chain_tile;
    row_surface <= chain_surface;
    address_entry <= chain_entry;
  end

  wire [31:0] surface_base = surf_base[32*row_surface+31 -: 32];

  assign address = surface_base[31:8] + row_tile;

  // STAGE A: ROW DIFFERENCES
  reg  [31:0] first_pixel;             // P(0, 0), kept from row 0
  wire        row_first = (row_index == 3'd0);
  wire [31:0] base_now = row_first ? row_data[31:0] : first_pixel;
  wire [31:0] steps [1:7];
  wire [27:0] magnitude_rows [0:7];
  wire [3:0]  nonzero_rows [0:7];
  wire [6:0]  steps_equal;

  genvar x;
  genvar c;
  generate
    for (x = 0; x < 8; x = x + 1) begin : g_pixel
      for (c = 0; c < 4; c = c + 1) begin : g_channel
        wire [7:0] difference = row_data[32*x+8*c+7 -: 8] - base_now[8*c+7 -: 8];
        assign magnitude_rows[x][7*c+6 -: 7] = difference[6:0] ^ {7{difference[7]}};
        assign nonzero_rows[x][c] = |difference;
      end
      if (x > 0) begin : g_step
        for (c = 0; c < 4; c = c + 1) begin : g_channel
          assign steps[x][8*c+7 -: 8] = row_data[32*x+8*c+7 -: 8] - row_data[32*x+8*c-25 -: 8];
        end
        assign steps_equal[x-1] = (steps[x] == steps[1]);
      end
    end
  endgenerate

  wire [27:0] magnitude_row = magnitude_rows[0] | magnitude_rows[1] | magnitude_rows[2] | magnitude_rows[3]
                            | magnitude_rows[4] | magnitude_rows[5] | magnitude_rows[6] | magnitude_rows[7];
  wire [3:0]  nonzero_row = nonzero_rows[0] | nonzero_rows[1] | nonzero_rows[2] | nonzero_rows[3]
                          | nonzero_rows[4] | nonzero_rows[5] | nonzero_rows[6] | nonzero_rows[7];

  reg        a_valid;
  reg [2:0]  a_index;
  reg [2:0]  a_entry;
  reg        a_linear;                 // the row steps by one slope
  reg [31:0] a_slope;
  reg [31:0] a_column;                 // P(0, y)
  reg [27:0] a_magnitude;
  reg [3:0]  a_nonzero;

  always @(posedge clk) begin
    if (row_valid & row_first)
      first_pixel <= row_data[31:0];
  end

  always @(posedge clk) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= row_valid;
  end

  wire a_clk;

  rop_clock_gate u_a_gate (
    .clk_in      (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .clk_out     (a_clk)
  );

  always @(posedge a_clk) begin
    a_index <= row_index;
    a_entry <= address_entry;
    a_linear <= &steps_equal;
    a_slope <= steps[1];
    a_column <= row_data[31:0];
    a_magnitude <= magnitude_row;
    a_nonzero <= nonzero_row;
  end

  // STAGE B: TILE CHECKS
  // The decision is taken with row 7 in this stage, so pass two, which reads
  // row 0 once row 7 is written, finds it in the entry table.
  reg        plane_fits;
  reg [31:0] slope_x;
  reg [31:0] slope_y;
  reg [31:0] previous_column;
  reg [27:0] magnitude;
  reg [3:0]  nonzero;

  wire        b_first = (a_index == 3'd0);
  wire [31:0] column_step;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_column
      assign column_step[8*c+7 -: 8] = a_column[8*c+7 -: 8] - previous_column[8*c+7 -: 8];
    end
  endgenerate

  wire        row_fits = a_linear & (a_slope == slope_x) & ((a_index == 3'd1) | (column_step == slope_y));
  wire        plane_fits_next = b_first ? a_linear : (plane_fits & row_fits);
  wire [27:0] magnitude_next = b_first ? a_magnitude : (magnitude | a_magnitude);
  wire [3:0]  nonzero_next = b_first ? a_nonzero : (nonzero | a_nonzero);

  wire b_clk;

  rop_clock_gate u_b_gate (
    .clk_in      (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .clk_out     (b_clk)
  );

  always @(posedge b_clk) begin
    previous_column <= a_column;
    plane_fits <= plane_fits_next;
    magnitude <= magnitude_next;
    nonzero <= nonzero_next;
    if (b_first) begin
      decide_base <= a_column;
      slope_x <= a_slope;
    end
    if (a_index == 3'd1)
      slope_y <= column_step;
  end

  // DECISION
  always @(*) begin
    decide = a_valid & (a_index == 3'd7);
    decide_entry = a_entry;
  end

  function [3:0] width_of;
    input [6:0] magnitude_bits;
    input       any;
    begin
      if (!any)
        width_of = 4'd0;
      else if (magnitude_bits[6])
        width_of = 4'd8;
      else if (magnitude_bits[5])
        width_of = 4'd7;
      else if (magnitude_bits[4])
        width_of = 4'd6;
      else if (magnitude_bits[3])
        width_of = 4'd5;
      else if (magnitude_bits[2])
        width_of = 4'd4;
      else if (magnitude_bits[1])
        width_of = 4'd3;
      else if (magnitude_bits[0])
        width_of = 4'd2;
      else
        width_of = 4'd1;
    end
  endfunction

  wire [3:0]  width_0 = width_of(magnitude_next[6:0], nonzero_next[0]);
  wire [3:0]  width_1 = width_of(magnitude_next[13:7], nonzero_next[1]);
  wire [3:0]  width_2 = width_of(magnitude_next[20:14], nonzero_next[2]);
  wire [3:0]  width_3 = width_of(magnitude_next[27:21], nonzero_next[3]);
  wire [5:0]  width_sum = {2'b00, width_0} + {2'b00, width_1} + {2'b00, width_2} + {2'b00, width_3};
  wire [11:0] stream_bits = {width_sum, 6'd0} + 12'd303;
  wire        delta_fits = (width_sum <= 6'd27);

  assign decide_widths = {width_3, width_2, width_1, width_0};
  assign decide_mode = plane_fits_next ? MODE_PLANE : (delta_fits ? MODE_DELTA : MODE_RAW);
  assign decide_sectors = plane_fits_next ? 3'd0 : (delta_fits ? stream_bits[10:8] - 3'd1 : 3'd7);

endmodule
