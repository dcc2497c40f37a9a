`timescale 1ns/1ps

module rop_review_tb;

  rop_tb bench ();

  wire    clk = bench.bus.clk;
  longint cycle;
  int     errors = 0;
  string  first_error = "";

  assign cycle = bench.bus.cycle;

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 40)
      $display("REVIEW ERROR cycle %0d: %s", cycle, message);
  endfunction

  // SLICE WRITE PORTS
  // A fill row and a quad write in the same cycle meet on a bank's single write port, where the
  // row wins and the quad's write is lost. Each slice counts the quads on its port and the quad
  // writes that reached a bank, and the two must agree at rest.
  wire [3:0]  slice_reset = {bench.dut.u_slice3.reset, bench.dut.u_slice2.reset, bench.dut.u_slice1.reset,
                             bench.dut.u_slice0.reset};
  wire [3:0]  slice_quad_in = {bench.dut.u_slice3.quad_valid, bench.dut.u_slice2.quad_valid,
                               bench.dut.u_slice1.quad_valid, bench.dut.u_slice0.quad_valid};
  wire [3:0]  slice_quad_write = {bench.dut.u_slice3.write_valid, bench.dut.u_slice2.write_valid,
                                  bench.dut.u_slice1.write_valid, bench.dut.u_slice0.write_valid};
  wire [3:0]  slice_fill_write = {bench.dut.u_slice3.fill_write, bench.dut.u_slice2.fill_write,
                                  bench.dut.u_slice1.fill_write, bench.dut.u_slice0.fill_write};
  wire [7:0]  slice_fill_row0 = {bench.dut.u_slice3.fill_write_row[0], bench.dut.u_slice2.fill_write_row[0],
                                 bench.dut.u_slice1.fill_write_row[0], bench.dut.u_slice0.fill_write_row[0]};
  wire [15:0] slice_quad_pos = {bench.dut.u_slice3.write_pos, bench.dut.u_slice2.write_pos,
                                bench.dut.u_slice1.write_pos, bench.dut.u_slice0.write_pos};
  longint     quads_in [4];
  longint     quads_landed [4];

  initial
    for (int s = 0; s < 4; s++) begin
      quads_in[s] = 0;
      quads_landed[s] = 0;
    end

  always @(negedge clk) begin
    int fill_bank_half;
    for (int s = 0; s < 4; s++) begin
      if (slice_reset[s] !== 1'b0) begin
        quads_in[s] = 0;
        quads_landed[s] = 0;
        continue;
      end
      if (slice_quad_in[s] === 1'b1)
        quads_in[s]++;
      if (slice_quad_write[s] === 1'b1 && slice_fill_write[s] === 1'b1) begin
        // the row takes banks 0 to 3 or 4 to 7, and a quad one bank of each half
        fill_bank_half = int'(slice_fill_row0[2 * s]);
        fail($sformatf("slice %0d: fill row and quad write (position %0d) meet on bank %0d's write port", s,
                       slice_quad_pos[4 * s +: 4], 4 * fill_bank_half + int'(slice_quad_pos[4 * s +: 2])));
      end else if (slice_quad_write[s] === 1'b1) begin
        quads_landed[s]++;
      end
    end
  end

  function automatic void check_quad_writes();
    for (int s = 0; s < 4; s++)
      if (quads_in[s] != quads_landed[s])
        fail($sformatf("slice %0d: %0d quads on its port, %0d quad writes reached the banks", s, quads_in[s],
                       quads_landed[s]));
  endfunction

  // FILL TRACE
  // For each slice, the fill with the least room to the quads before and after its row 0, counted
  // from the first beat of its tile on the north port
  longint trace_beat [4];
  longint trace_last_quad [4];
  longint trace_row0 [4];
  longint trace_row0_beat [4];
  bit     trace_after [4];
  bit     trace_row_seen [4];
  longint trace_best_before [4];
  longint trace_best_after [4];
  string  trace_best [4];

  initial
    for (int s = 0; s < 4; s++) begin
      trace_beat[s] = -1;
      trace_last_quad[s] = -1;
      trace_row0[s] = -1;
      trace_after[s] = 1'b0;
      trace_row_seen[s] = 1'b0;
      trace_best_before[s] = 1000;
      trace_best_after[s] = 1000;
      trace_best[s] = "no fill between quads";
    end

  always @(negedge clk) begin
    longint gap_before;
    longint gap_after;
    if (bench.bus.rst_n === 1'b1) begin
      // the beat is registered at the port, so it reaches the fill controller a cycle later
      if (bench.dut.u_memory_side.u_fill_ctl.arrival === 1'b1)
        trace_beat[bench.dut.u_memory_side.u_fill_ctl.h_slice] = cycle - 1;
      for (int s = 0; s < 4; s++) begin
        if (slice_quad_in[s] === 1'b1) begin
          if (trace_after[s]) begin
            gap_before = trace_row0[s] - trace_last_quad[s];
            gap_after = cycle - trace_row0[s];
            if (gap_before < trace_best_before[s]
                || (gap_before == trace_best_before[s] && gap_after < trace_best_after[s])) begin
              trace_best_before[s] = gap_before;
              trace_best_after[s] = gap_after;
              trace_best[s] = $sformatf("beat a = %0d; last quad on the slice port a + %0d, written at the end of a + %0d; row 0 on the fill port a + %0d, written at the end of a + %0d; next quad on the port a + %0d, written at the end of a + %0d",
                                        trace_row0_beat[s], trace_last_quad[s] - trace_row0_beat[s],
                                        trace_last_quad[s] + 7 - trace_row0_beat[s], trace_row0[s] - trace_row0_beat[s],
                                        trace_row0[s] + 1 - trace_row0_beat[s], cycle - trace_row0_beat[s],
                                        cycle + 7 - trace_row0_beat[s]);
            end
            trace_after[s] = 1'b0;
          end
          trace_last_quad[s] = cycle;
        end
        if (bench.dut.u_memory_side.fill_valid[s] === 1'b1 && !trace_row_seen[s] && trace_last_quad[s] >= 0) begin
          trace_row0[s] = cycle;
          trace_row0_beat[s] = trace_beat[s];
          trace_after[s] = 1'b1;
        end
        trace_row_seen[s] = (bench.dut.u_memory_side.fill_valid[s] === 1'b1);
      end
    end
  end

  // CREDITS AT REST
  // Once the north port has been quiet for 16 cycles, the block's credit counters must equal the
  // credits that the L2 slice granted and that were not spent. Each quiet spell is compared once.
  int quiet = 0;

  always @(negedge clk) begin
    int block_read;
    int block_write;
    if (bench.bus.rst_n !== 1'b1
        || {bench.bus.l2_rd_valid, bench.bus.l2_rd_credit, bench.bus.l2_wr_valid, bench.bus.l2_wr_credit,
            bench.bus.l2_fill_valid} !== 5'b0)
      quiet = 0;
    else
      quiet++;
    if (quiet == 16) begin
      block_read = int'(bench.dut.u_memory_side.u_l2_port.rd_credits);
      block_write = int'(bench.dut.u_memory_side.u_l2_port.wr_credits);
      if (block_read != bench.u_l2.block_read_credits || block_write != bench.u_l2.block_write_credits)
        fail($sformatf("L2 slice counts %0d read and %0d write credits granted and unspent, the block holds %0d and %0d",
                       bench.u_l2.block_read_credits, bench.u_l2.block_write_credits, block_read, block_write));
    end
  end

  // VERDICT
  // The bench prints its own verdict first, and this one follows it when the bench finishes
  final begin
    check_quad_writes();
    for (int s = 0; s < 4; s++)
      $display("REVIEW slice %0d: %0d quads written; closest fill: %s", s, quads_landed[s], trace_best[s]);
    if (errors == 0)
      $display("REVIEW PASS");
    else
      $display("REVIEW FAIL: %0d errors, first: %s", errors, first_error);
  end

endmodule
