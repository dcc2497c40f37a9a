`timescale 1ns/1ps

module rop_tb_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_valid,
  input  logic [31:0]  rd_addr,
  input  logic [2:0]   rd_len,
  input  logic [3:0]   rd_id,
  output logic         rd_credit,
  input  logic         wr_valid,
  input  logic [31:0]  wr_addr,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_mask,
  input  logic         wr_last,
  output logic         wr_credit,
  output logic         fill_valid,
  output logic [3:0]   fill_id,
  output logic [255:0] fill_data,
  output logic         fill_last,
  input  logic         fill_credit
);

  // SETTINGS AND COUNTS, SHARED WITH THE SEQUENCE
  rop_tb_env::rop_tb_l2_state state = new();

  real period_ns = 1.0;
  real drive_delay = 0.1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    drive_delay = period_ns / 10.0;
  end

  // MEMORY
  rop_tb_env::rop_tb_memory memory = new();

  longint cycle = 0;

  function automatic void fail(string message);
    state.errors++;
    if (state.errors <= 20)
      $display("ERROR cycle %0d: L2 port: %s", cycle, message);
  endfunction

  // READ QUEUE
  // Data is taken when the request arrives, so a later write never reaches an earlier read
  typedef struct packed {
    logic [3:0]    id;
    logic [3:0]    count;
    logic [31:0]   address;
    longint        due;
    logic [2047:0] data;
  } read_t;

  read_t reads [$];

  // CREDIT STATE
  int     block_read_credits;       // granted, not yet spent
  int     block_write_credits;
  int     owed_read_credits;        // still to grant
  int     owed_write_credits;
  int     fill_credits;             // usable for a beat in the next cycle
  int     since_release;
  bit     in_read;
  int     beat_index;
  read_t  current;

  logic         rd_credit_next;
  logic         wr_credit_next;
  logic         fill_valid_next;
  logic [3:0]   fill_id_next;
  logic [255:0] fill_data_next;
  logic         fill_last_next;

  initial begin
    rd_credit = 1'b0;
    wr_credit = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_data = '0;
    fill_last = 1'b0;
    reset_state();
  end

  function automatic void reset_state();
    reads.delete();
    block_read_credits = 0;
    block_write_credits = 0;
    owed_read_credits = 0;
    owed_write_credits = 0;
    fill_credits = 0;
    since_release = 0;
    in_read = 1'b0;
    beat_index = 0;
    rd_credit_next = 1'b0;
    wr_credit_next = 1'b0;
    fill_valid_next = 1'b0;
    fill_id_next = '0;
    fill_data_next = '0;
    fill_last_next = 1'b0;
  endfunction

  function automatic int outstanding_reads();
    return reads.size() + (in_read ? 1 : 0);
  endfunction

  // PORT CYCLE
  // Sampled in the middle of each cycle; the outputs for the next cycle are applied just after
  // the closing edge, as a register in the L2 slice would drive them. The block's north port may
  // still send and take until the fourth cycle after rst_n falls, so the model stays in reset until
  // then, however short the reset.
  longint quiet_through = -1;
  logic   rst_n_before = 1'b0;

  always @(negedge clk) begin
    read_t request;
    bit    start;
    rop_tb_env::stall_t fill_kind;
    rop_tb_env::stall_t write_kind;
    if (rst_n !== 1'b1 && rst_n_before === 1'b1)
      quiet_through = cycle + 3;
    rst_n_before = rst_n;
    if (rst_n !== 1'b1 || cycle <= quiet_through) begin
      reset_state();
    end else begin
      // requests of this cycle, against the credits of earlier cycles
      if (wr_valid === 1'b1) begin
        if (block_write_credits == 0)
          fail("write beat without a write credit");
        else
          block_write_credits--;
        if (wr_addr[4:0] != 5'd0)
          fail($sformatf("write address %h not sector aligned", wr_addr));
        memory.poke(wr_addr, wr_data, wr_mask);
        state.writes_total++;
        state.note_beat(cycle, $countones(wr_mask), 1'b0);
        owed_write_credits++;
      end else if (wr_valid !== 1'b0) begin
        fail("l2_wr_valid unknown");
      end

      if (rd_valid === 1'b1) begin
        if (block_read_credits == 0)
          fail("read request without a read credit");
        else
          block_read_credits--;
        if (rd_addr[4:0] != 5'd0)
          fail($sformatf("read address %h not sector aligned", rd_addr));
        foreach (reads[i])
          if (reads[i].id == rd_id)
            fail($sformatf("read id %0d reused while outstanding", rd_id));
        if (in_read && current.id == rd_id)
          fail($sformatf("read id %0d reused while outstanding", rd_id));
        request.id = rd_id;
        request.count = 4'(rd_len) + 4'd1;
        request.address = rd_addr;
        request.due = cycle + longint'(state.latency);
        if (state.slow_reads.exists(rd_addr))
          request.due += longint'(state.slow_extra);
        for (int k = 0; k < 8; k++)
          request.data[256*k +: 256] = (k < int'(request.count)) ? memory.peek(rd_addr + 32'(32 * k)) : '0;
        reads.push_back(request);
        state.reads_total++;
      end else if (rd_valid !== 1'b0) begin
        fail("l2_rd_valid unknown");
      end

      if (fill_credit !== 1'b0 && fill_credit !== 1'b1)
        fail("l2_fill_credit unknown");

      // credits that were on the port in this cycle
      if (rd_credit)
        block_read_credits++;
      if (wr_credit)
        block_write_credits++;

      // fill beat for the next cycle, using credits of this cycle's predecessors only
      start = 1'b0;
      if (!in_read && reads.size() > 0 && cycle + 1 >= reads[0].due) begin
        if (fill_credits >= int'(reads[0].count))
          start = 1'b1;
        else if (!state.whole_read_credits && fill_credits >= 1 && fill_credit === 1'b1)
          start = 1'b1;
      end
      if (start) begin
        current = reads.pop_front();
        in_read = 1'b1;
        beat_index = 0;
      end
      fill_valid_next = 1'b0;
      fill_last_next = 1'b0;
      if (in_read) begin
        if (fill_credits == 0) begin
          fail($sformatf("sector %0d of read id %0d has no fill credit in time, so the read cannot return back to back",
                         beat_index, current.id));
        end else begin
          fill_credits--;
          fill_valid_next = 1'b1;
          fill_id_next = current.id;
          fill_data_next = current.data[256*beat_index +: 256];
          fill_last_next = (beat_index == int'(current.count) - 1);
          state.note_beat(cycle + 1, 32, 1'b1);
          beat_index++;
          if (fill_last_next) begin
            in_read = 1'b0;
            owed_read_credits++;
          end
        end
      end
      // the write beat of this cycle and the fill beat of the next, counted together
      if (fill_valid_next)
        fill_kind = rop_tb_env::FILL_BEAT;
      else if (reads.size() == 0)
        fill_kind = rop_tb_env::FILL_NO_READ;
      else if (cycle + 1 < reads[0].due)
        fill_kind = rop_tb_env::FILL_NOT_DUE;
      else
        fill_kind = rop_tb_env::FILL_NO_CREDIT;
      if (wr_valid === 1'b1)
        write_kind = rop_tb_env::WRITE_BEAT;
      else if (block_write_credits > 0)
        write_kind = rop_tb_env::WRITE_HELD;
      else
        write_kind = rop_tb_env::WRITE_NO_CREDIT;
      state.note_cycle(fill_kind, write_kind, outstanding_reads(), block_read_credits);

      if (fill_credit === 1'b1)
        fill_credits++;

      // credit grants for the next cycle
      since_release++;
      if (since_release == state.release_cycles) begin
        owed_read_credits = state.credit_limit;
        owed_write_credits = state.credit_limit;
      end
      if (since_release < state.release_cycles) begin
        owed_read_credits = 0;
        owed_write_credits = 0;
      end
      rd_credit_next = 1'b0;
      wr_credit_next = 1'b0;
      if (owed_read_credits > 0 && !state.hold_reads) begin
        rd_credit_next = 1'b1;
        owed_read_credits--;
      end
      if (owed_write_credits > 0 && (!state.hold_writes || state.release_writes > 0)) begin
        wr_credit_next = 1'b1;
        owed_write_credits--;
        if (state.hold_writes)
          state.release_writes--;
      end
      if (block_read_credits + owed_read_credits + outstanding_reads() + (rd_credit_next ? 1 : 0) > state.credit_limit)
        fail("model holds more read credits than its limit");
    end
    state.outstanding = outstanding_reads();
    state.read_credits_held = block_read_credits;
    state.write_credits_held = block_write_credits;
    cycle++;
  end

  always @(posedge clk) begin
    #(drive_delay);
    rd_credit = rd_credit_next;
    wr_credit = wr_credit_next;
    fill_valid = fill_valid_next;
    fill_id = fill_id_next;
    fill_data = fill_data_next;
    fill_last = fill_last_next;
  end

endmodule
