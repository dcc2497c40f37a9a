// Decoder unit testbench: every mode and every delta width, rows checked at their fixed cycles.
`timescale 1ns/1ps
module tb_decoder;
  import codec_ref_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         dec_in_valid = 1'b0;
  logic [255:0] dec_in_data = '0;
  logic         dec_in_first = 1'b0;
  logic         dec_in_last = 1'b0;
  logic [1:0]   dec_in_mode = '0;
  logic [3:0]   dec_in_count = '0;
  logic [1:0]   dec_in_slice = '0;
  logic [4:0]   dec_in_line = '0;
  logic         dec_row_valid;
  logic [255:0] dec_row_data;
  logic [1:0]   dec_row_slice;
  logic [4:0]   dec_row_line;
  logic [2:0]   dec_row_index;
  logic         dec_reject;

  always #0.5 clk = ~clk;

  rop_decoder dut (.*);

  typedef struct {
    logic [1:0] mode;
    int         sectors;
    row_t       sector [8];
    tile_t      rows;
    logic [1:0] slice;
    logic [4:0] line;
    int         gap;
  } job_t;

  job_t jobs [$];
  job_t expected [$];
  int   cycle = 0;
  int   errors = 0;
  int   rows_checked = 0;
  int   start_cycle [$];
  bit   reset_phase = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // STIMULUS
  function automatic void add_job(logic [1:0] mode, int sectors, row_t sector [8], tile_t rows, int gap);
    job_t job;
    job.mode = mode;
    job.sectors = sectors;
    job.sector = sector;
    job.rows = rows;
    job.slice = $urandom;
    job.line = $urandom;
    job.gap = gap;
    jobs.push_back(job);
  endfunction

  function automatic void add_delta(int width [4], int gap);
    tile_t tile = random_delta_tile(width);
    row_t sector [8];
    int sectors;
    pack_delta(tile, width, sector, sectors);
    add_job(MODE_DELTA, sectors, sector, decode(MODE_DELTA, sector), gap);
  endfunction

  initial begin
    int width [4];
    // every total width, several splits, back to back and with gaps
    for (int w = 0; w <= 27; w++)
      for (int split = 0; split < 6; split++) begin
        random_widths(w, width);
        add_delta(width, (split % 2) ? $urandom_range(5, 0) : 0);
      end
    // W = 27 with every width of channel 3
    for (int w3 = 3; w3 <= 8; w3++)
      for (int n = 0; n < 4; n++) begin
        automatic int left = 27 - w3;
        width[3] = w3;
        width[0] = 8;
        width[1] = 8;
        width[2] = left - 16;
        if (width[2] > 8) begin
          width[1] = 8;
          width[2] = 8;
          width[0] = left - 16;
        end
        if (n == 1) begin
          automatic int t = width[0];
          width[0] = width[2];
          width[2] = t;
        end
        add_delta(width, 0);
      end
    // raw, plane, reserved, mixed and back to back
    for (int n = 0; n < 60; n++) begin
      row_t sector [8];
      tile_t tile;
      coded_t coded;
      case (n % 4)
        0: tile = random_raw_tile();
        1: tile = random_plane_tile();
        2: begin
          random_widths($urandom_range(27, 0), width);
          tile = random_delta_tile(width);
        end
        default: tile = random_raw_tile();
      endcase
      coded = encode(tile);
      if ((n % 8) == 7) begin
        for (int k = 0; k < 8; k++)
          sector[k] = {8{$urandom}};
        for (int y = 0; y < 8; y++)
          tile[y] = '0;
        add_job(MODE_RESERVED, 1, sector, tile, $urandom_range(3, 0));
      end else begin
        add_job(coded.mode, coded.sectors, coded.sector, decode(coded.mode, coded.sector), (n % 3 == 0) ? 0 : $urandom_range(9, 0));
        if (decode(coded.mode, coded.sector) != tile) begin
          $error("reference round trip failed for tile %0d", n);
          errors++;
        end
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    while (jobs.size() > 0) begin
      automatic job_t job = jobs.pop_front();
      for (int g = 0; g < job.gap; g++) begin
        dec_in_data = {8{$urandom}};
        @(negedge clk);
      end
      expected.push_back(job);
      for (int k = 0; k < job.sectors; k++) begin
        dec_in_valid = 1'b1;
        dec_in_first = (k == 0);
        dec_in_last = (k == job.sectors - 1);
        dec_in_data = job.sector[k];
        dec_in_mode = (k == 0) ? job.mode : 2'($urandom);
        dec_in_count = (k == 0) ? 4'(job.sectors) : 4'($urandom);
        dec_in_slice = (k == 0) ? job.slice : 2'($urandom);
        dec_in_line = (k == 0) ? job.line : 5'($urandom);
        if (k == 0)
          start_cycle.push_back(cycle);
        @(negedge clk);
      end
      dec_in_valid = 1'b0;
      dec_in_first = 1'b0;
      dec_in_last = 1'b0;
      dec_in_data = {8{$urandom}};
      for (int k = job.sectors; k < 8; k++) begin
        dec_in_data = {8{$urandom}};
        @(negedge clk);
      end
    end
    repeat (20) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%0d tiles never came out", expected.size());
      errors++;
    end

    // core reset in the middle of a tile, then a tile in the first cycle after it
    reset_phase = 1;
    begin
      automatic tile_t tile = random_raw_tile();
      automatic coded_t coded = encode(tile);
      dec_in_valid = 1'b1;
      dec_in_first = 1'b1;
      dec_in_mode = coded.mode;
      dec_in_count = 4'(coded.sectors);
      dec_in_data = coded.sector[0];
      @(negedge clk);
      dec_in_first = 1'b0;
      dec_in_data = coded.sector[1];
      @(negedge clk);
      dec_in_valid = 1'b0;
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      if (dec_row_valid || dec_reject) begin
        $error("rows out in reset");
        errors++;
      end
      rst_n = 1'b1;
      tile = random_plane_tile();
      coded = encode(tile);
      dec_in_valid = 1'b1;
      dec_in_first = 1'b1;
      dec_in_last = 1'b1;
      dec_in_mode = coded.mode;
      dec_in_count = 4'(coded.sectors);
      dec_in_data = coded.sector[0];
      @(negedge clk);
      dec_in_valid = 1'b0;
      dec_in_first = 1'b0;
      dec_in_last = 1'b0;
      for (int r = 0; r < 10; r++) begin
        if (dec_row_valid != ((r >= 1) && (r <= 8))) begin
          $error("row valid %b %0d cycles after the first tile following reset", dec_row_valid, r);
          errors++;
        end
        if ((r >= 1) && (r <= 8) && ((dec_row_data != tile[r-1]) || (dec_row_index != r - 1))) begin
          $error("row %0d after reset %h, expected %h", dec_row_index, dec_row_data, tile[r-1]);
          errors++;
        end
        @(negedge clk);
      end
    end
    $display("decoder: %0d rows checked, %0d errors", rows_checked, errors);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  // CHECK
  job_t current;
  int   current_start;
  bit   have_current = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (!have_current && (expected.size() > 0) && (start_cycle.size() > 0) && (cycle == start_cycle[0] + 2)) begin
        current = expected.pop_front();
        current_start = start_cycle.pop_front();
        have_current = 1;
      end
      if (have_current) begin
        automatic int r = cycle - current_start - 2;
        if (!dec_row_valid || (dec_row_index != r) || (dec_row_data != current.rows[r]) || (dec_row_slice != current.slice) || (dec_row_line != current.line) || (dec_reject != ((current.mode == MODE_RESERVED) && (r == 0)))) begin
          $error("mode %0d row %0d: valid %b index %0d slice %0d line %0d reject %b data %h expected %h", current.mode, r, dec_row_valid, dec_row_index, dec_row_slice, dec_row_line, dec_reject, dec_row_data, current.rows[r]);
          errors++;
        end
        rows_checked++;
        if (r == 7)
          have_current = 0;
      end else if (dec_row_valid && !reset_phase) begin
        $error("row out of turn at cycle %0d", cycle);
        errors++;
      end
    end
  end

endmodule
