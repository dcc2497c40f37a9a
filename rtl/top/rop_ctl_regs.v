// AXI4-Lite slave and control registers on the control clock.
module rop_ctl_regs (
  input  wire         ctl_clk,
  input  wire         rst_n,
  input  wire         core_run,          // core clock domain out of reset

  // AXI4-Lite slave
  input  wire         ctl_awvalid,
  output reg          ctl_awready,
  input  wire [11:0]  ctl_awaddr,
  input  wire         ctl_wvalid,
  output reg          ctl_wready,
  input  wire [31:0]  ctl_wdata,
  input  wire [3:0]   ctl_wstrb,
  output reg          ctl_bvalid,
  input  wire         ctl_bready,
  output wire [1:0]   ctl_bresp,
  input  wire         ctl_arvalid,
  output reg          ctl_arready,
  input  wire [11:0]  ctl_araddr,
  output reg          ctl_rvalid,
  input  wire         ctl_rready,
  output reg  [31:0]  ctl_rdata,
  output wire [1:0]   ctl_rresp,

  // status from the core clock domain
  input  wire         status_busy,
  input  wire         status_flushing,
  input  wire         flush_done_set,
  input  wire [31:0]  quad_count,
  input  wire [31:0]  miss_count,
  input  wire [31:0]  fill_count,
  input  wire [31:0]  evict_count,

  // register values
  output wire [255:0] blend_ctrl,
  output wire [255:0] blend_const,
  output wire [127:0] surf_base,
  output wire [127:0] meta_base,

  // events, one control cycle each
  output reg          bs_write,
  output reg  [3:0]   base_write,        // SURF_BASE or META_BASE of surface s
  output reg          flush_start,
  output reg          count_clear
);

  localparam [31:0] BLEND_CTRL_RESET  = 32'h0F00_1001;
  localparam [31:0] BLEND_CTRL_STORED = 32'h3F7F_F7FF;
  localparam [31:0] SURF_BASE_STORED  = 32'hFFFF_FF00;
  localparam [31:0] META_BASE_STORED  = 32'hFFFF_FFE0;

  localparam [9:0] WORD_CONTROL     = 10'h018;
  localparam [9:0] WORD_STATUS      = 10'h019;
  localparam [9:0] WORD_QUAD_COUNT  = 10'h01A;
  localparam [9:0] WORD_MISS_COUNT  = 10'h01B;
  localparam [9:0] WORD_FILL_COUNT  = 10'h01C;
  localparam [9:0] WORD_EVICT_COUNT = 10'h01D;

  assign ctl_bresp = 2'b00;
  assign ctl_rresp = 2'b00;

  // WRITE CHANNELS
  reg        aw_taken;
  reg        w_taken;
  reg [9:0]  write_word;
  reg [31:0] write_data;
  reg [3:0]  write_strobe;

  wire aw_accept = ctl_awvalid & ctl_awready;
  wire w_accept  = ctl_wvalid & ctl_wready;

  // A write waits while the core is in reset, so that its blend-state
  // broadcast cannot be lost there.
  wire do_write      = aw_taken & w_taken & core_run;
  wire aw_taken_next = (aw_taken | aw_accept) & ~do_write;
  wire w_taken_next  = (w_taken | w_accept) & ~do_write;
  wire bvalid_next   = do_write | (ctl_bvalid & ~ctl_bready);

  always @(posedge ctl_clk) begin
    if (!rst_n) begin
      aw_taken    <= 1'b0;
      w_taken     <= 1'b0;
      ctl_bvalid  <= 1'b0;
      ctl_awready <= 1'b0;
      ctl_wready  <= 1'b0;
    end else begin
      aw_taken    <= aw_taken_next;
      w_taken     <= w_taken_next;
      ctl_bvalid  <= bvalid_next;
      ctl_awready <= ~aw_taken_next & ~bvalid_next & core_run;
      ctl_wready  <= ~w_taken_next & ~bvalid_next & core_run;
    end
  end

  always @(posedge ctl_clk) begin
    if (aw_accept)
      write_word <= ctl_awaddr[11:2];
  end

  always @(posedge ctl_clk) begin
    if (w_accept) begin
      write_data   <= ctl_wdata;
      write_strobe <= ctl_wstrb;
    end
  end

  // WRITE DECODE
  wire write_blend   = do_write & (write_word[9:4] == 6'd0);
  wire write_surface = do_write & (write_word[9:3] == 7'd2);
  wire write_control = do_write & (write_word == WORD_CONTROL) & write_strobe[0];
  wire write_status  = do_write & (write_word == WORD_STATUS) & write_strobe[0];

  // REGISTERS
  wire [31:0] blend_ctrl_word  [0:7];
  wire [31:0] blend_const_word [0:7];
  wire [31:0] surf_base_word   [0:3];
  wire [31:0] meta_base_word   [0:3];

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_blend
      rop_top_ctl_word #(
        .RESET  (BLEND_CTRL_RESET),
        .STORED (BLEND_CTRL_STORED)
      ) u_ctrl (
        .clk    (ctl_clk),
        .rst_n  (rst_n),
        .write  (write_blend & (write_word[3:1] == i) & ~write_word[0]),
        .data   (write_data),
        .strobe (write_strobe),
        .value  (blend_ctrl_word[i])
      );

      rop_top_ctl_word u_const (
        .clk    (ctl_clk),
        .rst_n  (rst_n),
        .write  (write_blend & (write_word[3:1] == i) & write_word[0]),
        .data   (write_data),
        .strobe (write_strobe),
        .value  (blend_const_word[i])
      );

      assign blend_ctrl[32*i+31:32*i]  = blend_ctrl_word[i];
      assign blend_const[32*i+31:32*i] = blend_const_word[i];
    end

    for (i = 0; i < 4; i = i + 1) begin : g_surface
      rop_top_ctl_word #(
        .STORED (SURF_BASE_STORED)
      ) u_surf (
        .clk    (ctl_clk),
        .rst_n  (rst_n),
        .write  (write_surface & (write_word[2:1] == i) & ~write_word[0]),
        .data   (write_data),
        .strobe (write_strobe),
        .value  (surf_base_word[i])
      );

      rop_top_ctl_word #(
        .STORED (META_BASE_STORED)
      ) u_meta (
        .clk    (ctl_clk),
        .rst_n  (rst_n),
        .write  (write_surface & (write_word[2:1] == i) & write_word[0]),
        .data   (write_data),
        .strobe (write_strobe),
        .value  (meta_base_word[i])
      );

      assign surf_base[32*i+31:32*i] = surf_base_word[i];
      assign meta_base[32*i+31:32*i] = meta_base_word[i];
    end
  endgenerate

  // FLUSH DONE
  // A flush that ends in the same cycle as a clear leaves the flag set.
  reg flush_done;

  always @(posedge ctl_clk) begin
    if (!rst_n)
      flush_done <= 1'b0;
    else if (flush_done_set)
      flush_done <= 1'b1;
    else if (write_status && write_data[1])
      flush_done <= 1'b0;
  end

  // EVENTS TO THE CORE CLOCK DOMAIN
  always @(posedge ctl_clk) begin
    if (!rst_n) begin
      bs_write    <= 1'b0;
      base_write  <= 4'd0;
      flush_start <= 1'b0;
      count_clear <= 1'b0;
    end else begin
      bs_write    <= write_blend;
      base_write  <= {4{write_surface}} & (4'd1 << write_word[2:1]);
      flush_start <= write_control & write_data[0];
      count_clear <= write_control & write_data[1];
    end
  end

  // READ CHANNEL
  reg       read_pending;
  reg [9:0] read_word;

  wire ar_accept   = ctl_arvalid & ctl_arready;
  wire rvalid_next = read_pending | (ctl_rvalid & ~ctl_rready);

  always @(posedge ctl_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      ctl_rvalid   <= 1'b0;
      ctl_arready  <= 1'b0;
    end else begin
      read_pending <= ar_accept;
      ctl_rvalid   <= rvalid_next;
      ctl_arready  <= ~ar_accept & ~rvalid_next;
    end
  end

  always @(posedge ctl_clk) begin
    if (ar_accept)
      read_word <= ctl_araddr[11:2];
  end

  // Counters and status belong to the core clock, whose edges are a superset
  // of the control clock's, so they are read here as synchronous paths.
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (read_word[9:4] == 6'd0) begin
      if (read_word[0])
        read_value = blend_const_word[read_word[3:1]];
      else
        read_value = blend_ctrl_word[read_word[3:1]];
    end else if (read_word[9:3] == 7'd2) begin
      if (read_word[0])
        read_value = meta_base_word[read_word[2:1]];
      else
        read_value = surf_base_word[read_word[2:1]];
    end else begin
      case (read_word)
        WORD_STATUS:      read_value = {29'd0, status_flushing, flush_done, status_busy};
        WORD_QUAD_COUNT:  read_value = quad_count;
        WORD_MISS_COUNT:  read_value = miss_count;
        WORD_FILL_COUNT:  read_value = fill_count;
        WORD_EVICT_COUNT: read_value = evict_count;
        default:          read_value = 32'd0;
      endcase
    end
  end

  always @(posedge ctl_clk) begin
    if (!rst_n)
      ctl_rdata <= 32'd0;
    else if (read_pending)
      ctl_rdata <= read_value;
  end

  // ASSERTIONS
  // Checks wait for five reset cycles in a row, which the unreset start state
  // of the reset pipeline cannot give alone. Only assertions read the counter,
  // so synthesis removes it, and its initial value serves simulation.
  reg [2:0] reset_cycles = 3'd0;

  always @(posedge ctl_clk) begin
    if (reset_cycles == 3'd5)
      reset_cycles <= 3'd5;
    else if (!rst_n)
      reset_cycles <= reset_cycles + 3'd1;
    else
      reset_cycles <= 3'd0;
  end

  // Outputs of the slave side of the handshake rules
  b_held: assert property (@(posedge ctl_clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5) ctl_bvalid && !ctl_bready |=> ctl_bvalid);
  r_held: assert property (@(posedge ctl_clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5) ctl_rvalid && !ctl_rready |=> ctl_rvalid && $stable(ctl_rdata));
  aw_one_at_a_time: assert property (@(posedge ctl_clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5) ctl_awready |-> !ctl_bvalid && !aw_taken);
  w_one_at_a_time: assert property (@(posedge ctl_clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5) ctl_wready |-> !ctl_bvalid && !w_taken);
  ar_one_at_a_time: assert property (@(posedge ctl_clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5) ctl_arready |-> !ctl_rvalid && !read_pending);
  no_write_in_core_reset: assert property (@(posedge ctl_clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5) ctl_awready || ctl_wready |-> $past(core_run));
  write_while_running: assert property (@(posedge ctl_clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5) do_write |-> core_run);

endmodule
