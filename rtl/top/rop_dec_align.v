// Beat ring and row alignment, the first decoder stage.
module rop_dec_align (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         beat_valid,
  input  wire [255:0] beat,
  input  wire         start,           // first beat of a tile is on the input
  input  wire         start_delta,     // and its mode is delta
  input  wire         delta,           // the tile in stage one is a delta tile
  input  wire         next_delta,      // stage one takes delta row 1 to 7 next cycle
  input  wire [2:0]   next_row,        // and that is this row
  input  wire [5:0]   width_sum_start, // W from the header on the input
  input  wire [5:0]   width_sum,       // W of the tile in stage one
  output wire [255:0] aligned          // stream from the start of the row
);

  reg [255:0] ring_0;
  reg [255:0] ring_1;
  reg [255:0] ring_2;
  reg [2:0]   ring_pointer;            // one-hot slot of the next beat
  reg [7:0]   row_start;               // byte of the stream where the next row starts
  reg [1:0]   low_select;              // 0 to 2 ring slot, 3 the beat on the input
  reg [1:0]   high_select;
  reg [4:0]   rotate;

  // RING
  wire [2:0] write_slot = start ? 3'b001 : ring_pointer;
  wire       ring_write = beat_valid & delta;

  always @(posedge clk) begin
    if (!rst_n) begin
      ring_pointer <= 3'b001;
    end else if (ring_write) begin
      ring_pointer <= {write_slot[1:0], write_slot[2]};
    end
  end

  wire [2:0] ring_clk;

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_ring_gate
      rop_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (ring_write & write_slot[k]),
        .test_enable (scan_en),
        .clk_out     (ring_clk[k])
      );
    end
  endgenerate

  always @(posedge ring_clk[0]) begin
    ring_0 <= beat;
  end

  always @(posedge ring_clk[1]) begin
    ring_1 <= beat;
  end

  always @(posedge ring_clk[2]) begin
    ring_2 <= beat;
  end

  // SELECTS FOR THE NEXT ROW
  // Raw rows take the beat on the input as it is, and so does a tile's first
  // row, whose delta offset of six bytes is applied on the rotate below.
  wire [7:0] next_start = start ? (8'd6 + {2'b00, width_sum_start}) : (row_start + {2'b00, width_sum});
  wire [2:0] low_beat = next_start[7:5];
  wire [2:0] high_beat = low_beat + 3'd1;
  wire [1:0] low_slot;
  wire [1:0] high_slot;

  function [1:0] slot_of;
    input [2:0] index;
    case (index)
      3'd0, 3'd3, 3'd6: slot_of = 2'd0;
      3'd1, 3'd4, 3'd7: slot_of = 2'd1;
      default:          slot_of = 2'd2;
    endcase
  endfunction

  assign low_slot = (low_beat == next_row) ? 2'd3 : slot_of(low_beat);
  assign high_slot = (high_beat == next_row) ? 2'd3 : slot_of(high_beat);

  always @(posedge clk) begin
    if (!rst_n) begin
      row_start <= 8'd6;
      low_select <= 2'd3;
      high_select <= 2'd3;
      rotate <= 5'd0;
    end else begin
      row_start <= next_start;
      low_select <= next_delta ? low_slot : 2'd3;
      high_select <= next_delta ? high_slot : 2'd3;
      rotate <= next_delta ? next_start[4:0] : 5'd0;
    end
  end

  // ALIGNMENT
  reg [255:0] low_beat_data;
  reg [247:0] high_beat_data;

  always @(*) begin
    case (low_select)
      2'd0:    low_beat_data = ring_0;
      2'd1:    low_beat_data = ring_1;
      2'd2:    low_beat_data = ring_2;
      default: low_beat_data = beat;
    endcase
  end

  always @(*) begin
    case (high_select)
      2'd0:    high_beat_data = ring_0[247:0];
      2'd1:    high_beat_data = ring_1[247:0];
      2'd2:    high_beat_data = ring_2[247:0];
      default: high_beat_data = beat[247:0];
    endcase
  end

  wire [4:0]   rotate_now = start ? (start_delta ? 5'd6 : 5'd0) : rotate;
  wire [503:0] pair = {high_beat_data, low_beat_data};
  wire [503:0] pair_shifted = pair >> {rotate_now, 3'b000};

  assign aligned = pair_shifted[255:0];

endmodule
