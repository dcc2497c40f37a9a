`timescale 1ns/1ps

interface rop_tb_if;

  // CLOCK AND RESETS
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   ctl_rst_n = 1'b0;
  longint cycle = 0;                  // the cycle that the next rising edge closes
  logic   ctl_phase;

  // SOUTH PORT
  logic [3:0]   quad_valid = '0;
  logic [511:0] quad_color = '0;
  logic [15:0]  quad_coverage = '0;
  logic [95:0]  quad_tile = '0;
  logic [15:0]  quad_pos = '0;
  logic [11:0]  quad_state = '0;
  logic         quad_ready;

  // NORTH PORT
  logic         l2_rd_valid;
  logic [31:0]  l2_rd_addr;
  logic [2:0]   l2_rd_len;
  logic [3:0]   l2_rd_id;
  logic         l2_rd_credit;
  logic         l2_wr_valid;
  logic [31:0]  l2_wr_addr;
  logic [255:0] l2_wr_data;
  logic [31:0]  l2_wr_mask;
  logic         l2_wr_last;
  logic         l2_wr_credit;
  logic         l2_fill_valid;
  logic [3:0]   l2_fill_id;
  logic [255:0] l2_fill_data;
  logic         l2_fill_last;
  logic         l2_fill_credit;

  // CONTROL PORT
  logic         ctl_awvalid = 1'b0;
  logic         ctl_awready;
  logic [11:0]  ctl_awaddr = '0;
  logic         ctl_wvalid = 1'b0;
  logic         ctl_wready;
  logic [31:0]  ctl_wdata = '0;
  logic [3:0]   ctl_wstrb = '0;
  logic         ctl_bvalid;
  logic         ctl_bready = 1'b0;
  logic [1:0]   ctl_bresp;
  logic         ctl_arvalid = 1'b0;
  logic         ctl_arready;
  logic [11:0]  ctl_araddr = '0;
  logic         ctl_rvalid;
  logic         ctl_rready = 1'b0;
  logic [31:0]  ctl_rdata;
  logic [1:0]   ctl_rresp;

  // SCAN
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

endinterface
