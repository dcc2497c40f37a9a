// Encoder pass two: read a buffered tile and pack its mode into write beats.
module rop_enc_pack #(
  parameter SLOTS = 3,
  parameter ENTRIES = 5
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  // buffer
  input  wire [SLOTS-1:0] slot_full,
  output wire             read,
  output reg  [1:0]       read_slot,
  output reg  [2:0]       read_row,
  input  wire [255:0]     read_data,
  output wire             slot_release,    // the last row of read_slot is read now

  // tile parameters by entry
  input  wire [2*ENTRIES-1:0]  entry_mode,
  input  wire [16*ENTRIES-1:0] entry_widths,
  input  wire [32*ENTRIES-1:0] entry_base,
  input  wire [24*ENTRIES-1:0] entry_address,

  // beats
  input  wire             beat_full,       // the output holds two beats
  output wire             push,
  output wire [255:0]     push_data,
  output wire [31:0]      push_address,
  output wire             push_last,
  output wire [2:0]       push_entry
);

  localparam MODE_RAW = 2'd0;
  localparam MODE_PLANE = 2'd1;
  localparam MODE_DELTA = 2'd2;

  // Every stage moves together when the pipeline advances. It stops while the
  // output holds two beats, and for one cycle when a delta tile's last beat
  // waits in the accumulator and the next item would push a beat as well.
  wire advance;

  // READ
  reg  [2:0] read_entry;
  wire       reading = (read_row != 3'd0) | slot_full[read_slot];

  assign read = advance & reading;
  assign slot_release = read & (read_row == 3'd7);

  always @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 2'd0;
      read_row <= 3'd0;
      read_entry <= 3'd0;
    end else if (read) begin
      read_row <= read_row + 3'd1;
      if (read_row == 3'd7) begin
        read_slot <= (read_slot == SLOTS - 1) ? 2'd0 : read_slot + 2'd1;
        read_entry <= (read_entry == ENTRIES - 1) ? 3'd0 : read_entry + 3'd1;
      end
    end
  end

  // STAGE M: BANK OUTPUTS
  reg       m_valid;
  reg [2:0] m_entry;
  reg [2:0] m_row;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else if (advance) begin
      m_valid <= read;
    end
  end

  always @(posedge clk) begin
    if (advance & read) begin
      m_entry <= read_entry;
      m_row <= read_row;
    end
  end

  // STAGE 1: ROW CAPTURE
  reg         s1_valid;
  reg [2:0]   s1_entry;
  reg [2:0]   s1_row;
  reg [255:0] s1_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= m_valid;
    end
  end

  wire s1_clk;

  rop_clock_gate u_s1_gate (
    .clk_in      (clk),
    .enable      (advance & m_valid),
    .test_enable (scan_en),
    .clk_out     (s1_clk)
  );

  always @(posedge s1_clk) begin
    s1_entry <= m_entry;
    s1_row <= m_row;
    s1_data <= read_data;
  end

  // STAGE 2: DELTAS AND RECORDS
  // The tile's mode is first needed here, two cycles after its row 0 is read,
  // by when pass one has written it to the entry.
  wire [1:0]   s1_mode = entry_mode[2*s1_entry+1 -: 2];
  wire [15:0]  s1_widths = entry_widths[16*s1_entry+15 -: 16];
  wire [31:0]  s1_base = entry_base[32*s1_entry+31 -: 32];
  wire [5:0]   s1_width_sum = {2'b00, s1_widths[3:0]} + {2'b00, s1_widths[7:4]} + {2'b00, s1_widths[11:8]} + {2'b00, s1_widths[15:12]};
  wire [255:0] masked;
  wire [215:0] records;

  wire [255:0] difference;
  reg  [31:0]  plane_slope_x;

  genvar x;
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_mask
      wire [3:0] width = s1_widths[4*c+3 -: 4];
      wire [7:0] low = width[3] ? 8'hFF : ((8'd1 << width[2:0]) - 8'd1);
      for (x = 0; x < 8; x = x + 1) begin : g_pixel
        assign difference[32*x+8*c+7 -: 8] = s1_data[32*x+8*c+7 -: 8] - s1_base[8*c+7 -: 8];
        assign masked[32*x+8*c+7 -: 8] = difference[32*x+8*c+7 -: 8] & low;
      end
    end
  endgenerate

  // A plane sector is rebuilt from the deltas of pixel 1 in row 0 and of
  // pixel 0 in row 1, which are the two slopes, and leaves with row 1.
  always @(posedge clk) begin
    if (advance & s1_valid & (s1_row == 3'd0))
      plane_slope_x <= difference[63:32];
  end

  rop_enc_records u_records (
    .deltas  (masked),
    .widths  (s1_widths),
    .records (records)
  );

  reg         s2_valid;
  reg [2:0]   s2_entry;
  reg [2:0]   s2_row;
  reg [1:0]   s2_mode;
  reg [5:0]   s2_width_sum;
  reg [255:0] s2_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid & ((s1_mode != MODE_PLANE) | (s1_row == 3'd1));
    end
  end

  wire s2_clk;

  rop_clock_gate u_s2_gate (
    .clk_in      (clk),
    .enable      (advance & s1_valid),
    .test_enable (scan_en),
    .clk_out     (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_entry <= s1_entry;
    s2_row <= s1_row;
    s2_mode <= s1_mode;
    s2_width_sum <= s1_width_sum;
    case (s1_mode)
      MODE_DELTA: s2_data <= {40'd0, records};
      MODE_PLANE: s2_data <= {160'd0, difference[31:0], plane_slope_x, s1_base};
      default:    s2_data <= s1_data;
    endcase
  end

  // STAGE 3: RUNS OF FOUR
  wire [215:0] quads;

  rop_enc_pairs u_pairs (
    .records   (s2_data[215:0]),
    .width_sum (s2_width_sum),
    .quads     (quads)
  );

  reg         s3_valid;
  reg [2:0]   s3_entry;
  reg [2:0]   s3_row;
  reg [1:0]   s3_mode;
  reg [5:0]   s3_width_sum;
  reg [255:0] s3_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  wire s3_clk;

  rop_clock_gate u_s3_gate (
    .clk_in      (clk),
    .enable      (advance & s2_valid),
    .test_enable (scan_en),
    .clk_out     (s3_clk)
  );

  always @(posedge s3_clk) begin
    s3_entry <= s2_entry;
    s3_row <= s2_row;
    s3_mode <= s2_mode;
    s3_width_sum <= s2_width_sum;
    s3_data <= (s2_mode == MODE_DELTA) ? {40'd0, quads} : s2_data;
  end

  // STAGE 4: BEATS
  reg  [247:0] accumulator;            // up to 31 bytes wait for the next row
  reg  [4:0]   fill;
  reg  [2:0]   beat_index;
  reg          tail_pending;            // the accumulator holds a tile's last beat
  reg  [2:0]   tail_index;
  reg  [2:0]   tail_entry;

  wire         s3_delta = (s3_mode == MODE_DELTA);
  wire         s3_first = (s3_row == 3'd0);
  wire         s3_last = (s3_row == 3'd7);
  wire [15:0]  s3_widths = entry_widths[16*s3_entry+15 -: 16];
  wire [31:0]  s3_base = entry_base[32*s3_entry+31 -: 32];
  wire [4:0]   fill_now = s3_first ? 5'd6 : fill;
  wire [247:0] accumulator_now = s3_first ? {200'd0, s3_widths, s3_base} : accumulator;
  wire [2:0]   index_now = s3_first ? 3'd0 : beat_index;
  wire [255:0] gear_beat;
  wire [215:0] gear_rest;
  wire [5:0]   total;

  rop_enc_gearbox u_gearbox (
    .quads       (s3_data[215:0]),
    .width_sum   (s3_width_sum),
    .fill        (fill_now),
    .accumulator (accumulator_now),
    .beat        (gear_beat),
    .rest        (gear_rest),
    .total       (total)
  );

  wire full_beat = total[5];
  wire tail_next = s3_last & full_beat & (total[4:0] != 5'd0);
  wire delta_push = full_beat | s3_last;
  wire s3_push = s3_valid & (!s3_delta | delta_push);
  wire tail_stall = tail_pending & s3_push;

  assign advance = !beat_full & !tail_stall;

  always @(posedge clk) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
    end else if (tail_pending & !beat_full) begin
      tail_pending <= 1'b0;
    end else if (advance & s3_valid & s3_delta) begin
      tail_pending <= tail_next;
    end
  end

  // A tile's first row starts from its header, not from the accumulator, so
  // the accumulator can hold the previous tile's last beat for a cycle.
  wire gear_clk;

  rop_clock_gate u_gear_gate (
    .clk_in      (clk),
    .enable      (advance & s3_valid & s3_delta),
    .test_enable (scan_en),
    .clk_out     (gear_clk)
  );

  always @(posedge gear_clk) begin
    accumulator <= full_beat ? {32'd0, gear_rest} : gear_beat[247:0];
    fill <= total[4:0];
    beat_index <= index_now + {2'b00, delta_push};
    tail_index <= index_now + 3'd1;
    tail_entry <= s3_entry;
  end

  // PUSH
  wire        push_tail = tail_pending & !beat_full;
  wire        push_item = advance & s3_push;
  wire [2:0]  item_index = s3_delta ? index_now : (s3_mode == MODE_RAW) ? s3_row : 3'd0;
  wire        item_last = s3_delta ? (s3_last & !tail_next) : ((s3_mode != MODE_RAW) | s3_last);
  wire [2:0]  beat_entry = push_tail ? tail_entry : s3_entry;
  wire [2:0]  beat_number = push_tail ? tail_index : item_index;

  assign push = push_tail | push_item;
  assign push_data = push_tail ? {8'd0, accumulator} : (s3_delta ? gear_beat : s3_data);
  assign push_last = push_tail | item_last;
  assign push_entry = beat_entry;
  assign push_address = {entry_address[24*beat_entry+23 -: 24], beat_number, 5'd0};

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

  a_one_push: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    !(push_tail && push_item));
  a_no_push_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    push |-> !beat_full);
  a_tail_before_row_1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    (tail_pending && advance && s3_valid && s3_delta) |-> s3_first);

endmodule
