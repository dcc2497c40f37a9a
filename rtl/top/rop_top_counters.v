// Event counters of the top, counted on the core clock.
module rop_top_counters (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ctl_phase,
  input  wire        count_clear,        // control clock pulse

  input  wire [2:0]  taken_count,
  input  wire        ev_miss,
  input  wire        ev_fill,
  input  wire        ev_evict,

  output reg  [31:0] quad_count,
  output reg  [31:0] miss_count,
  output reg  [31:0] fill_count,
  output reg  [31:0] evict_count
);

  // Events from the far units are registered here first
  reg miss_seen;
  reg fill_seen;
  reg evict_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      miss_seen  <= 1'b0;
      fill_seen  <= 1'b0;
      evict_seen <= 1'b0;
    end else begin
      miss_seen  <= ev_miss;
      fill_seen  <= ev_fill;
      evict_seen <= ev_evict;
    end
  end

  // COUNTERS
  // A clear wins over an event in the same cycle
  wire clear = count_clear & ctl_phase;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      quad_count  <= 32'd0;
      miss_count  <= 32'd0;
      fill_count  <= 32'd0;
      evict_count <= 32'd0;
    end else begin
      quad_count  <= quad_count + {29'd0, taken_count};
      miss_count  <= miss_count + {31'd0, miss_seen};
      fill_count  <= fill_count + {31'd0, fill_seen};
      evict_count <= evict_count + {31'd0, evict_seen};
    end
  end

endmodule
