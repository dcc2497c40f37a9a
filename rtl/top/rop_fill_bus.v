// Fill rows and holds westward, miss requests eastward, one register stage at each slice's north edge.
module rop_fill_bus (
  input  wire          clk,
  input  wire          rst_n,

  // decoder rows and fill-hold sources, east end
  input  wire          dec_row_valid,
  input  wire [255:0]  dec_row_data,
  input  wire [1:0]    dec_row_slice,
  input  wire [4:0]    dec_row_line,
  input  wire [3:0]    hold_source,

  // slice fill ports
  output wire [3:0]    fill_hold,
  output reg  [3:0]    fill_valid,
  output reg  [19:0]   fill_line,
  output reg  [1023:0] fill_data,

  // slice miss ports
  input  wire [3:0]    miss_valid,
  input  wire [19:0]   miss_line,
  input  wire [95:0]   miss_tile,
  input  wire [7:0]    miss_surface,
  output wire [3:0]    miss_credit,

  // miss requests and credits, east end
  output wire [3:0]    req_valid,
  output wire [19:0]   req_line,
  output wire [95:0]   req_tile,
  output wire [7:0]    req_surface,
  input  wire [3:0]    req_credit,

  output wire          busy
);

  // ROW CHAIN
  // Stage s sits at slice s's edge and is that slice's fill port register.
  // A row moves on west only while its slice lies further west.
  reg  [3:0]    row_pass;
  reg  [7:0]    row_slice;
  wire [3:0]    in_valid;
  wire [7:0]    in_slice;
  wire [19:0]   in_line;
  wire [1023:0] in_data;

  assign in_valid = {dec_row_valid, row_pass[3:1]};
  assign in_slice = {dec_row_slice, row_slice[7:2]};
  assign in_line = {dec_row_line, fill_line[19:5]};
  assign in_data = {dec_row_data, fill_data[1023:256]};

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_row
      always @(posedge clk) begin
        if (!rst_n) begin
          fill_valid[s] <= 1'b0;
          row_pass[s] <= 1'b0;
        end else begin
          fill_valid[s] <= in_valid[s] && (in_slice[2*s +: 2] == s);
          row_pass[s] <= in_valid[s] && (in_slice[2*s +: 2] != s);
        end
      end

      // Data moves on every cycle: with no rows the stages settle on the
      // last row and stop toggling, and no load enable is needed
      always @(posedge clk) begin
        row_slice[2*s +: 2] <= in_slice[2*s +: 2];
        fill_line[5*s +: 5] <= in_line[5*s +: 5];
        fill_data[256*s +: 256] <= in_data[256*s +: 256];
      end
    end
  endgenerate

  // HOLD CHAIN
  // Each hold bit rides with the rows, so it reaches every slice's port with
  // the same lead over row 0.
  reg [3:0] hold_stage3;
  reg [2:0] hold_stage2;
  reg [1:0] hold_stage1;
  reg       hold_stage0;

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_stage3 <= 4'd0;
      hold_stage2 <= 3'd0;
      hold_stage1 <= 2'd0;
      hold_stage0 <= 1'b0;
    end else begin
      hold_stage3 <= hold_source;
      hold_stage2 <= hold_stage3[2:0];
      hold_stage1 <= hold_stage2[1:0];
      hold_stage0 <= hold_stage1[0];
    end
  end

  assign fill_hold = {hold_stage3[3], hold_stage2[2], hold_stage1[1], hold_stage0};

  // MISS AND CREDIT LANES
  // Slice s's lane has 4 - s stages: its own edge register first, then one at
  // each edge further east. Its credits come back through as many.
  localparam [123:0] INVERTED = {{31{1'b1}}, 31'd0, {31{1'b1}}, 31'd0};

  wire [3:0] lane_busy;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_lane
      localparam integer DEPTH = 4 - s;
      reg  [DEPTH-1:0]    request_valid;
      reg  [DEPTH*31-1:0] request_word;
      reg  [DEPTH-1:0]    credit;
      wire [30:0]         port_word;
      wire [DEPTH*31-1:0] request_true = request_word ^ INVERTED[DEPTH*31-1:0];

      assign port_word = {miss_line[5*s +: 5], miss_tile[24*s +: 24], miss_surface[2*s +: 2]};

      if (DEPTH == 1) begin : g_short
        always @(posedge clk) begin
          if (!rst_n) begin
            request_valid <= 1'b0;
            credit <= 1'b0;
          end else begin
            request_valid <= miss_valid[s];
            credit <= req_credit[s];
          end
        end

        always @(posedge clk) begin
          request_word <= port_word;
        end
      end else begin : g_long
        always @(posedge clk) begin
          if (!rst_n) begin
            request_valid <= {DEPTH{1'b0}};
            credit <= {DEPTH{1'b0}};
          end else begin
            request_valid <= {request_valid[DEPTH-2:0], miss_valid[s]};
            credit <= {credit[DEPTH-2:0], req_credit[s]};
          end
        end

        // Odd stages hold the word inverted, so that every stage loads
        // straight from the inverted output of the one before it.
        always @(posedge clk) begin
          request_word <= {request_true[(DEPTH-1)*31-1:0], port_word} ^ INVERTED[DEPTH*31-1:0];
        end
      end

      assign req_valid[s] = request_valid[DEPTH-1];
      assign req_line[5*s +: 5] = request_true[DEPTH*31-1 -: 5];
      assign req_tile[24*s +: 24] = request_true[DEPTH*31-6 -: 24];
      assign req_surface[2*s +: 2] = request_true[DEPTH*31-30 -: 2];
      assign miss_credit[s] = credit[DEPTH-1];
      assign lane_busy[s] = |request_valid;
    end
  endgenerate

  assign busy = (|lane_busy) || (|row_pass) || (|fill_valid) || (|fill_hold);

endmodule
