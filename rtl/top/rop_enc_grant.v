// Eviction chain grants: one slice at a time, rows of two evictions never on the chain together.
module rop_enc_grant #(
  parameter SLOTS = 3,
  parameter ENTRIES = 5
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [3:0]       enc_request,
  output reg  [3:0]       enc_grant,
  input  wire             slot_release,    // pass two reads the last row of slot release_slot
  input  wire [1:0]       release_slot,
  input  wire             entry_free,      // the entry of the next grant is free
  output reg  [2:0]       grant_entry,     // entry the next grant takes
  output wire             grant
);

  // With enc_grant[s] high in cycle g, row r is on the chain in cycle g + 8 - s + r.
  // A grant decided in cycle t puts its rows on the chain from t + 9 - s to t + 16 - s.
  // chain_busy counts the cycles from t on that earlier grants still hold the
  // chain, so slice s may be granted when chain_busy <= 9 - s.
  reg  [4:0]       chain_busy;
  reg  [1:0]       last_slice;
  reg  [SLOTS-1:0] slot_allocated;
  reg  [1:0]       grant_slot;

  // ROUND ROBIN
  wire [7:0] request_twice = {enc_request, enc_request};
  wire [3:0] rotated = request_twice[last_slice + 3'd1 +: 4];
  reg  [1:0] step;

  always @(*) begin
    if (rotated[0])
      step = 2'd0;
    else if (rotated[1])
      step = 2'd1;
    else if (rotated[2])
      step = 2'd2;
    else
      step = 2'd3;
  end

  wire [1:0] candidate = last_slice + 2'd1 + step;
  wire [4:0] chain_limit = 5'd9 - {3'b000, candidate};
  wire       chain_free = (chain_busy <= chain_limit);

  // BUFFER SPACE
  wire slot_free = !slot_allocated[grant_slot] | (slot_release & (release_slot == grant_slot));

  assign grant = (|enc_request) & chain_free & slot_free & entry_free;

  // GRANT
  always @(posedge clk) begin
    if (!rst_n) begin
      enc_grant <= 4'd0;
      chain_busy <= 5'd0;
      last_slice <= 2'd3;
    end else if (grant) begin
      enc_grant <= 4'd1 << candidate;
      chain_busy <= 5'd16 - {3'b000, candidate};
      last_slice <= candidate;
    end else begin
      enc_grant <= 4'd0;
      chain_busy <= (chain_busy == 5'd0) ? 5'd0 : chain_busy - 5'd1;
    end
  end

  // SLOT AND ENTRY ORDER
  // Tiles take slots and entries in grant order, which is also their order on
  // the chain, in pass two and at the metadata port.
  genvar k;
  generate
    for (k = 0; k < SLOTS; k = k + 1) begin : g_slot
      always @(posedge clk) begin
        if (!rst_n)
          slot_allocated[k] <= 1'b0;
        else if (grant & (grant_slot == k))
          slot_allocated[k] <= 1'b1;
        else if (slot_release & (release_slot == k))
          slot_allocated[k] <= 1'b0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_slot <= 2'd0;
      grant_entry <= 3'd0;
    end else if (grant) begin
      grant_slot <= (grant_slot == SLOTS - 1) ? 2'd0 : grant_slot + 2'd1;
      grant_entry <= (grant_entry == ENTRIES - 1) ? 3'd0 : grant_entry + 3'd1;
    end
  end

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

  a_grant_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    $onehot0(enc_grant));

endmodule
