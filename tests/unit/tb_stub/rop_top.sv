`timescale 1ns/1ps

// Behavioural stand-in for rop_top at its ports, serial and slow, for testbench bring-up only.
module rop_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  output logic         ctl_phase,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [3:0]   quad_valid,
  input  logic [511:0] quad_color,
  input  logic [15:0]  quad_coverage,
  input  logic [95:0]  quad_tile,
  input  logic [15:0]  quad_pos,
  input  logic [11:0]  quad_state,
  output logic         quad_ready,
  output logic         l2_rd_valid,
  output logic [31:0]  l2_rd_addr,
  output logic [2:0]   l2_rd_len,
  output logic [3:0]   l2_rd_id,
  input  logic         l2_rd_credit,
  output logic         l2_wr_valid,
  output logic [31:0]  l2_wr_addr,
  output logic [255:0] l2_wr_data,
  output logic [31:0]  l2_wr_mask,
  output logic         l2_wr_last,
  input  logic         l2_wr_credit,
  input  logic         l2_fill_valid,
  input  logic [3:0]   l2_fill_id,
  input  logic [255:0] l2_fill_data,
  input  logic         l2_fill_last,
  output logic         l2_fill_credit,
  input  logic         ctl_awvalid,
  output logic         ctl_awready,
  input  logic [11:0]  ctl_awaddr,
  input  logic         ctl_wvalid,
  output logic         ctl_wready,
  input  logic [31:0]  ctl_wdata,
  input  logic [3:0]   ctl_wstrb,
  output logic         ctl_bvalid,
  input  logic         ctl_bready,
  output logic [1:0]   ctl_bresp,
  input  logic         ctl_arvalid,
  output logic         ctl_arready,
  input  logic [11:0]  ctl_araddr,
  output logic         ctl_rvalid,
  input  logic         ctl_rready,
  output logic [31:0]  ctl_rdata,
  output logic [1:0]   ctl_rresp
);

  import rop_tb_pkg::*;

  // FAULT SWITCH
  string fault = "";
  initial
    if (!$value$plusargs("stub_fault=%s", fault))
      fault = "";

  assign scan_out = '0;

  // RESETS
  logic [1:0] core_sync = 2'b00;
  logic       core_reset;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_sync <= 2'b00;
    else
      core_sync <= {core_sync[0], 1'b1};

  assign core_reset = !core_sync[1];

  // CONTROL REGISTERS
  logic [31:0] blend_ctrl_reg [8];
  logic [31:0] blend_const_reg [8];
  logic [31:0] surf_base_reg [4];
  logic [31:0] meta_base_reg [4];
  logic        flush_request = 1'b0;
  logic        flush_done_flag = 1'b0;
  logic        flushing = 1'b0;
  logic        busy = 1'b0;
  int unsigned quad_count = 0;
  int unsigned miss_count = 0;
  int unsigned fill_count = 0;
  int unsigned evict_count = 0;
  int          resend = 0;

  logic [1:0]  ctl_sync = 2'b00;
  logic        write_address_held;
  logic        write_data_held;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        ctl_was_reset = 1'b1;

  function automatic void registers_reset();
    for (int i = 0; i < 8; i++) begin
      blend_ctrl_reg[i] = BLEND_CTRL_RESET;
      blend_const_reg[i] = '0;
    end
    for (int s = 0; s < 4; s++) begin
      surf_base_reg[s] = '0;
      meta_base_reg[s] = '0;
    end
    flush_done_flag = 1'b0;
  endfunction

  function automatic logic [31:0] register_read(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word < 12'h040)
      return word[2] ? blend_const_reg[word[5:3]] : blend_ctrl_reg[word[5:3]];
    if (word < 12'h060)
      return word[2] ? meta_base_reg[word[4:3]] : surf_base_reg[word[4:3]];
    case (word)
      12'h064: return {29'd0, flushing, flush_done_flag, busy};
      12'h068: return (fault == "count") ? quad_count + 1 : quad_count;
      12'h06C: return miss_count;
      12'h070: return fill_count;
      12'h074: return evict_count;
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        old_value[8*b +: 8] = data[8*b +: 8];
    return old_value;
  endfunction

  function automatic void register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word < 12'h040) begin
      if (word[2])
        blend_const_reg[word[5:3]] = merge(blend_const_reg[word[5:3]], data, strobe);
      else
        blend_ctrl_reg[word[5:3]] = merge(blend_ctrl_reg[word[5:3]], data, strobe) & BLEND_CTRL_BITS;
    end else if (word < 12'h060) begin
      if (word[2])
        meta_base_reg[word[4:3]] = merge(meta_base_reg[word[4:3]], data, strobe) & META_BASE_BITS;
      else
        surf_base_reg[word[4:3]] = merge(surf_base_reg[word[4:3]], data, strobe)
                                   & ((fault == "register") ? 32'hFFFF_FFF0 : SURF_BASE_BITS);
    end else if (word == 12'h060 && strobe[0]) begin
      if (data[0]) begin
        flush_request = 1'b1;
        flushing = 1'b1;
      end
      if (data[1]) begin
        quad_count = 0;
        miss_count = 0;
        fill_count = 0;
        evict_count = 0;
      end
    end else if (word == 12'h064 && strobe[0] && data[1]) begin
      flush_done_flag = 1'b0;
    end
  endfunction

  initial begin
    registers_reset();
    ctl_phase = 1'b0;
    ctl_awready = 1'b0;
    ctl_wready = 1'b0;
    ctl_bvalid = 1'b0;
    ctl_bresp = 2'b00;
    ctl_arready = 1'b0;
    ctl_rvalid = 1'b0;
    ctl_rdata = '0;
    ctl_rresp = 2'b00;
  end

  // One process owns ctl_phase and the control port, so that both change together on the edge
  always @(posedge clk) begin
    logic ctl_edge;
    ctl_edge = (ctl_phase === 1'b1);
    ctl_phase = !ctl_edge;
    if (!ctl_rst_n)
      ctl_sync = 2'b00;
    else if (ctl_edge)
      ctl_sync = {ctl_sync[0], 1'b1};
    if (ctl_edge) begin
      if (!ctl_sync[1]) begin
        registers_reset();
        ctl_awready = 1'b0;
        ctl_wready = 1'b0;
        ctl_bvalid = 1'b0;
        ctl_arready = 1'b0;
        ctl_rvalid = 1'b0;
        write_address_held = 1'b0;
        write_data_held = 1'b0;
        ctl_was_reset = 1'b1;
      end else begin
        if (ctl_was_reset) begin
          resend = (fault == "no_resend") ? 0 : 8;
          ctl_was_reset = 1'b0;
        end
        if (ctl_bvalid && ctl_bready)
          ctl_bvalid = 1'b0;
        if (ctl_awready && ctl_awvalid) begin
          write_address_held = 1'b1;
          held_address = ctl_awaddr;
        end
        if (ctl_wready && ctl_wvalid) begin
          write_data_held = 1'b1;
          held_data = ctl_wdata;
          held_strobe = ctl_wstrb;
        end
        if (write_address_held && write_data_held && !ctl_bvalid) begin
          register_write(held_address, held_data, held_strobe);
          write_address_held = 1'b0;
          write_data_held = 1'b0;
          ctl_bvalid = 1'b1;
        end
        ctl_awready = !write_address_held && !ctl_bvalid && (!core_reset || fault == "write_in_reset");
        ctl_wready = !write_data_held && !ctl_bvalid && (!core_reset || fault == "write_in_reset");

        if (ctl_rvalid && ctl_rready)
          ctl_rvalid = 1'b0;
        if (ctl_arready && ctl_arvalid) begin
          ctl_rdata = register_read(ctl_araddr);
          ctl_rvalid = 1'b1;
        end
        ctl_arready = !ctl_rvalid;
      end
    end
  end

  // TILE CACHE
  typedef struct {
    bit          valid;
    bit          dirty;
    logic [1:0]  surface;
    logic [23:0] tile;
    longint      used;
    tile_t       data;
  } line_t;

  line_t  lines [4][32];
  longint use_clock = 0;

  // L2 PORT
  int     read_credits = 0;
  int     write_credits = 0;
  logic [255:0] fill_beats [$];
  bit     aborted = 1'b0;
  logic [3:0] next_id = '0;
  int     quads_seen = 0;
  logic [511:0] taken_color;
  logic [15:0]  taken_coverage;
  logic [95:0]  taken_tile;
  logic [15:0]  taken_pos;
  logic [11:0]  taken_state;
  bit     credit_fault_done = 1'b0;

  initial begin
    quad_ready = 1'b0;
    l2_rd_valid = 1'b0;
    l2_rd_addr = '0;
    l2_rd_len = '0;
    l2_rd_id = '0;
    l2_wr_valid = 1'b0;
    l2_wr_addr = '0;
    l2_wr_data = '0;
    l2_wr_mask = '0;
    l2_wr_last = 1'b0;
    l2_fill_credit = 1'b0;
  end

  // Inputs are those of the cycle that the edge closes; outputs are set for the next cycle
  task automatic tick();
    @(posedge clk);
    l2_rd_valid = 1'b0;
    l2_wr_valid = 1'b0;
    l2_fill_credit = 1'b0;
    if (core_reset) begin
      aborted = 1'b1;
      return;
    end
    if (l2_rd_credit === 1'b1)
      read_credits++;
    if (l2_wr_credit === 1'b1)
      write_credits++;
    if (l2_fill_valid === 1'b1)
      fill_beats.push_back(l2_fill_data);
  endtask

  task automatic l2_read(logic [31:0] address, int count, output tile_t data);
    data = '0;
    while (read_credits == 0 && !(fault == "read_credit" && !credit_fault_done)) begin
      tick();
      if (aborted)
        return;
    end
    if (read_credits == 0)
      credit_fault_done = 1'b1;
    else
      read_credits--;
    l2_rd_valid = 1'b1;
    l2_rd_addr = address;
    l2_rd_len = 3'(count - 1);
    l2_rd_id = next_id;
    next_id++;
    tick();
    if (aborted)
      return;
    for (int k = 0; k < count; k++) begin
      l2_fill_credit = !(fault == "fill_credit" && k == count - 1 && count > 2);
      tick();
      if (aborted)
        return;
    end
    while (fill_beats.size() < count) begin
      tick();
      if (aborted)
        return;
    end
    for (int k = 0; k < count; k++)
      data[256*k +: 256] = fill_beats.pop_front();
  endtask

  task automatic l2_write(logic [31:0] address, logic [255:0] data, logic [31:0] mask, logic last);
    while (write_credits == 0) begin
      tick();
      if (aborted)
        return;
    end
    write_credits--;
    l2_wr_valid = 1'b1;
    l2_wr_addr = address;
    l2_wr_data = data;
    l2_wr_mask = mask;
    l2_wr_last = last;
    tick();
  endtask

  task automatic write_back(int slice, int line);
    tile_t sectors;
    logic [7:0] meta;
    int count;
    logic [31:0] base;
    logic [31:0] meta_address_value;
    logic [255:0] meta_data;
    count = encode_tile(lines[slice][line].data, sectors, meta);
    if (fault == "encoder") begin
      sectors = lines[slice][line].data;
      meta = meta_byte(MODE_RAW, 8);
      count = 8;
    end
    base = surf_base_reg[lines[slice][line].surface] + {lines[slice][line].tile, 8'h00};
    for (int k = 0; k < count; k++) begin
      l2_write(base + 32'(32 * k), sectors[256*k +: 256], '1, k == count - 1);
      if (aborted)
        return;
    end
    meta_address_value = meta_base_reg[lines[slice][line].surface] + {8'h00, lines[slice][line].tile};
    meta_data = '0;
    meta_data[8*meta_address_value[4:0] +: 8] = meta;
    l2_write({meta_address_value[31:5], 5'd0}, meta_data,
             (fault == "meta_mask") ? 32'hFFFF_FFFF : (32'h1 << meta_address_value[4:0]), 1'b1);
    if (aborted)
      return;
    lines[slice][line].dirty = 1'b0;
    evict_count++;
  endtask

  task automatic miss(int slice, logic [1:0] surface, logic [23:0] tile, output int line);
    longint oldest;
    tile_t meta_sector;
    tile_t data;
    logic [7:0] meta;
    logic [31:0] meta_address_value;
    line = 0;
    oldest = -1;
    for (int l = 0; l < 32; l++) begin
      if (!lines[slice][l].valid) begin
        line = l;
        oldest = -2;
        break;
      end
      if (oldest == -1 || lines[slice][l].used < oldest) begin
        oldest = lines[slice][l].used;
        line = l;
      end
    end
    if (lines[slice][line].valid && lines[slice][line].dirty && fault != "writeback") begin
      write_back(slice, line);
      if (aborted)
        return;
    end
    lines[slice][line].valid = 1'b0;
    miss_count++;
    meta_address_value = meta_base_reg[surface] + {8'h00, tile};
    l2_read({meta_address_value[31:5], 5'd0}, 1, meta_sector);
    if (aborted)
      return;
    meta = meta_sector[8*meta_address_value[4:0] +: 8];
    l2_read(surf_base_reg[surface] + {tile, 8'h00}, read_sectors(meta), data);
    if (aborted)
      return;
    if (fault == "double_read") begin
      l2_read(surf_base_reg[surface] + {tile, 8'h00}, read_sectors(meta), data);
      if (aborted)
        return;
    end
    lines[slice][line].valid = 1'b1;
    lines[slice][line].dirty = 1'b0;
    lines[slice][line].surface = surface;
    lines[slice][line].tile = tile;
    lines[slice][line].data = decode_tile(meta, data);
    fill_count++;
  endtask

  task automatic process_quad(int lane);
    logic [31:0] ctrl;
    logic [31:0] constant;
    logic [1:0] surface;
    logic [23:0] tile;
    logic [3:0] pos;
    int slice;
    int line;
    int x;
    int y;
    int index;
    tile_t data;
    quads_seen++;
    if (fault == "lose_quad" && quads_seen == 100)
      return;
    ctrl = blend_ctrl_reg[taken_state[3*lane +: 3]];
    constant = blend_const_reg[taken_state[3*lane +: 3]];
    surface = ctrl[29:28];
    tile = taken_tile[24*lane +: 24];
    pos = taken_pos[4*lane +: 4];
    slice = int'(tile[1:0]);
    line = -1;
    for (int l = 0; l < 32; l++)
      if (lines[slice][l].valid && lines[slice][l].tile == tile
          && (lines[slice][l].surface == surface || fault == "surface_tag"))
        line = l;
    if (line < 0) begin
      miss(slice, surface, tile, line);
      if (aborted)
        return;
    end
    data = lines[slice][line].data;
    for (int p = 0; p < 4; p++) begin
      x = 2 * int'(pos[1:0]) + (p & 1);
      y = 2 * int'(pos[3:2]) + (p >> 1);
      index = 8 * y + x;
      data[32*index +: 32] = blend_pixel(ctrl, constant, taken_color[128*lane + 32*p +: 32], data[32*index +: 32],
                                         taken_coverage[4*lane + p]);
      if (fault == "blend" && taken_coverage[4*lane + p] && data[32*index] == 1'b1)
        data[32*index +: 8] = data[32*index +: 8] - 8'd1;
    end
    lines[slice][line].data = data;
    lines[slice][line].dirty = 1'b1;
    lines[slice][line].used = use_clock;
    use_clock++;
  endtask

  task automatic flush_all();
    for (int s = 0; s < 4; s++)
      for (int l = 0; l < 32; l++)
        if (lines[s][l].valid && lines[s][l].dirty) begin
          write_back(s, l);
          if (aborted)
            return;
        end
    flush_request = 1'b0;
    flushing = 1'b0;
    flush_done_flag = 1'b1;
  endtask

  function automatic void clear_all();
    for (int s = 0; s < 4; s++)
      for (int l = 0; l < 32; l++) begin
        lines[s][l].valid = 1'b0;
        lines[s][l].dirty = 1'b0;
      end
    read_credits = 0;
    write_credits = 0;
    fill_beats.delete();
    quad_count = 0;
    miss_count = 0;
    fill_count = 0;
    evict_count = 0;
    flush_request = 1'b0;
    flushing = 1'b0;
    busy = 1'b0;
    l2_rd_valid = 1'b0;
    l2_wr_valid = 1'b0;
    l2_fill_credit = 1'b0;
  endfunction

  // ENGINE
  initial begin
    logic [3:0] valid;
    forever begin
      tick();
      if (aborted || core_reset) begin
        clear_all();
        aborted = 1'b0;
        quad_ready = (fault == "ready_in_reset");
        resend = 8;
        continue;
      end
      if (quad_ready && quad_valid != 4'd0) begin
        valid = quad_valid;
        taken_color = quad_color;
        taken_coverage = quad_coverage;
        taken_tile = quad_tile;
        taken_pos = quad_pos;
        taken_state = quad_state;
        quad_ready = 1'b0;
        busy = 1'b1;
        for (int i = 0; i < 4; i++)
          if (valid[i]) begin
            quad_count++;
            process_quad(i);
            if (aborted)
              break;
          end
        if (aborted)
          continue;
        busy = 1'b0;
      end
      if (resend > 0) begin
        quad_ready = 1'b0;
        resend--;
      end else if (flush_request) begin
        quad_ready = 1'b0;
        busy = 1'b1;
        flush_all();
        if (aborted)
          continue;
        busy = 1'b0;
        quad_ready = 1'b1;
      end else begin
        quad_ready = 1'b1;
      end
    end
  end

endmodule
