`timescale 1ns / 1ps

// Bench of one tile's output path: the output queue, the result chain register and queue_full.
// A reference of the queue and of the chain register predicts rc_out_valid, rc_out_tag,
// rc_out_data, queue_full and cw_valid_out after every edge, so the data that an empty slot
// carries is checked too. Words push immediates, rows from the west take some of the slots,
// and chain_run and rst_n fall at random. We drive every input on the falling edge and sample
// every output on the rising edge.
module nr_tile_tb;

  import nr_tile_pkg::*;

  localparam int Lanes = 8;
  localparam int Row = 16 * Lanes;
  localparam int QueueRows = 22;
  localparam int StopCount = 19;
  localparam int SourceImmediate = 7;
  localparam int ErrorLimit = 20;
  // Pushes this far apart find the queue empty, since a tile gets a slot in every eight.
  localparam int SpacedGap = 12;
  localparam int SpacedRows = 2 * QueueRows;
  localparam int TrafficCycles = 2500;
  localparam int DrainLimit = 400;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b1;
  logic chain_run = 1'b1;
  logic scan_en = 1'b0;
  logic [2:0] tile_id = '0;
  logic [127:0] cw_in = '0;
  logic cw_valid_in = 1'b0;
  wire [127:0] cw_out;
  wire cw_valid_out;
  logic [Row-1:0] rc_in_data = '0;
  logic rc_in_valid = 1'b0;
  logic [4:0] rc_in_tag = '0;
  wire [Row-1:0] rc_out_data;
  wire rc_out_valid;
  wire [4:0] rc_out_tag;
  wire fd_req_valid;
  wire fd_req_write;
  wire [2:0] fd_req_bank;
  wire [7:0] fd_req_row;
  wire [Row-1:0] fd_wdata;
  logic [Row-1:0] fd_rdata = '0;
  logic fd_rvalid = 1'b0;
  wire queue_full;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  nr_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .chain_run(chain_run),
    .scan_en(scan_en),
    .tile_id(tile_id),
    .cw_in(cw_in),
    .cw_valid_in(cw_valid_in),
    .cw_out(cw_out),
    .cw_valid_out(cw_valid_out),
    .rc_in_data(rc_in_data),
    .rc_in_valid(rc_in_valid),
    .rc_in_tag(rc_in_tag),
    .rc_out_data(rc_out_data),
    .rc_out_valid(rc_out_valid),
    .rc_out_tag(rc_out_tag),
    .fd_req_valid(fd_req_valid),
    .fd_req_write(fd_req_write),
    .fd_req_bank(fd_req_bank),
    .fd_req_row(fd_req_row),
    .fd_wdata(fd_wdata),
    .fd_rdata(fd_rdata),
    .fd_rvalid(fd_rvalid),
    .queue_full(queue_full),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  int unsigned seed = 1;
  int tile_option = 0;
  real period_ns = 1.25;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // error reporting
  int edge_index = -1;
  int errors = 0;
  bit failed = 1'b0;

  function automatic void fail_now(input string text);
    if (!failed) begin
      failed = 1'b1;
      $display("%s", text);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void report_error(input string text);
    errors++;
    if (errors <= ErrorLimit) begin
      $display("ERROR cycle %0d: %s", edge_index, text);
    end
    if (errors == ErrorLimit) begin
      fail_now($sformatf("ERROR stopping after %0d errors", errors));
    end
  endfunction

  // random numbers
  logic [31:0] random_state = 32'h1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [Row-1:0] random_row();
    logic [Row-1:0] row;
    for (int part = 0; part < Row / 32; part++) begin
      row[32*part +: 32] = next_random();
    end
    return row;
  endfunction

  // reference of the tile's output path

  // the tile's run, chain and reset registers
  logic reference_reset = 1'b1;
  logic reference_chain_run = 1'b1;
  logic reference_run = 1'b1;

  // word register
  logic reference_word_valid = 1'b0;
  issued_word_t reference_word = '0;

  // queue
  logic [Row-1:0] entry_data [QueueRows];
  logic entry_kind [QueueRows];
  logic entry_last [QueueRows];
  bit entry_known [QueueRows];
  int write_index = 0;
  int read_index = 0;
  int occupancy = 0;

  // chain register and queue_full
  logic [2:0] edge_count = '0;
  logic out_valid = 1'b0;
  logic [4:0] out_tag = '0;
  logic [Row-1:0] out_data = '0;
  bit out_data_known = 1'b0;
  logic nearly_full = 1'b0;

  // The reference holds once an edge has reset the tile.
  bit reference_on = 1'b0;

  // counts
  int rows_pushed = 0;
  int rows_taken = 0;
  int west_rows = 0;
  int empty_slots_checked = 0;
  int rewrites_seen = 0;
  int full_edges = 0;

  task automatic check_outputs();
    if (rc_out_valid !== out_valid) begin
      report_error($sformatf("rc_out_valid %b, expected %b", rc_out_valid, out_valid));
    end
    if (rc_out_tag !== out_tag) begin
      report_error($sformatf("rc_out_tag %h, expected %h", rc_out_tag, out_tag));
    end
    if (out_data_known && rc_out_data !== out_data) begin
      report_error($sformatf("rc_out_data %h in a%s slot, expected %h",
                             rc_out_data, out_valid ? "" : "n empty", out_data));
    end
    if (out_data_known && !out_valid) begin
      empty_slots_checked++;
    end
    if (queue_full !== nearly_full) begin
      report_error($sformatf("queue_full %b, expected %b with %0d rows", queue_full, nearly_full,
                             occupancy));
    end
    if (cw_valid_out !== reference_word_valid) begin
      report_error($sformatf("cw_valid_out %b, expected %b", cw_valid_out, reference_word_valid));
    end
  endtask

  // Every register of the reference takes the values that stood before this edge.
  task automatic step_reference();
    bit chain_edge;
    bit core_edge;
    bit take;
    bit accept;
    logic [2:0] owner;

    chain_edge = reference_chain_run || reference_reset;
    core_edge = reference_run || reference_reset;
    owner = edge_count - tile_id;
    take = !rc_in_valid && occupancy != 0 && owner <= tile_id;
    accept = reference_word_valid && reference_word.push_en && occupancy != QueueRows;

    nearly_full = !reference_reset && occupancy >= StopCount;
    if (nearly_full) begin
      full_edges++;
    end

    // chain register, before the queue's write on this edge
    if (chain_edge) begin
      if (!reference_reset && !rc_in_valid && occupancy == 0 && core_edge && accept &&
          write_index == read_index && entry_known[read_index]) begin
        rewrites_seen++;
      end
      out_data = rc_in_valid ? rc_in_data : entry_data[read_index];
      out_data_known = rc_in_valid || entry_known[read_index];
      if (reference_reset) begin
        out_valid = 1'b0;
        out_tag = '0;
        edge_count = '0;
        read_index = 0;
      end
      else begin
        out_valid = rc_in_valid || take;
        if (rc_in_valid) begin
          out_tag = rc_in_tag;
          west_rows++;
        end
        else if (take) begin
          out_tag = {entry_last[read_index], entry_kind[read_index], tile_id};
          read_index = (read_index + 1) % QueueRows;
          occupancy--;
          rows_taken++;
        end
        edge_count++;
      end
    end

    // queue entry and write pointer
    if (core_edge) begin
      if (accept) begin
        entry_data[write_index] = {Lanes{reference_word.imm}};
        entry_kind[write_index] = reference_word.push_kind;
        entry_last[write_index] = reference_word.push_last;
        entry_known[write_index] = 1'b1;
      end
      if (reference_reset) begin
        write_index = 0;
        read_index = 0;
        occupancy = 0;
      end
      else if (accept) begin
        write_index = (write_index + 1) % QueueRows;
        occupancy++;
        rows_pushed++;
      end
      reference_word_valid = reference_reset ? 1'b0 : cw_valid_in;
      reference_word = cw_in;
    end

    if (reference_reset) begin
      reference_on = 1'b1;
    end
    reference_reset = !rst_n;
    reference_chain_run = chain_run;
    reference_run = run;
  endtask

  // The reference starts after edge 0, which loads the tile's reset register from rst_n low
  // and its word register from cw_valid_in low.
  always @(posedge clk) begin
    edge_index++;
    if (reference_on) begin
      check_outputs();
    end
    if (edge_index > 0) begin
      step_reference();
    end
  end

  // drivers, all on falling edges

  // room for a push beside those in the word register and on cw_in
  function automatic bit room_for_push();
    int in_flight;
    in_flight = int'(reference_word_valid && reference_word.push_en) + 1;
    return occupancy + in_flight <= QueueRows;
  endfunction

  function automatic void offer_word(input bit push);
    issued_word_t word;
    word = '0;
    word.imm = 16'(next_random());
    word.push_src = 3'(SourceImmediate);
    word.push_kind = next_random() % 2 == 0;
    word.push_last = next_random() % 4 == 0;
    word.push_en = push;
    cw_in = word;
    cw_valid_in = 1'b1;
  endfunction

  // A word that is not valid carries push fields all the same, which must not push.
  function automatic void offer_idle_word();
    offer_word(1'b1);
    cw_valid_in = 1'b0;
  endfunction

  function automatic void offer_west(input bit valid);
    rc_in_valid = valid;
    rc_in_data = random_row();
    rc_in_tag = 5'(next_random());
  endfunction

  task automatic tick();
    @(negedge clk);
  endtask

  // one row at a time, each into an empty queue, twice round the queue
  task automatic run_spaced_pushes();
    for (int row = 0; row < SpacedRows; row++) begin
      tick();
      offer_word(1'b1);
      offer_west(1'b0);
      for (int gap = 1; gap < SpacedGap; gap++) begin
        tick();
        offer_idle_word();
        offer_west(1'b0);
      end
    end
  endtask

  // West rows, chain stops, pushes at a rate that changes from phase to phase, and one reset
  task automatic run_traffic();
    int chain_stop_left;
    int reset_at;
    int reset_left;
    int phase_left;
    int push_rate;
    int west_rate;

    chain_stop_left = 0;
    reset_left = 0;
    phase_left = 0;
    push_rate = 0;
    west_rate = 0;
    reset_at = TrafficCycles / 3 + int'(next_random() % (TrafficCycles / 3));
    for (int cycle = 0; cycle < TrafficCycles; cycle++) begin
      tick();

      if (cycle == reset_at) begin
        reset_left = 2 + int'(next_random() % 4);
        $display("INFO reset of %0d edges at cycle %0d", reset_left, edge_index + 1);
      end
      rst_n = reset_left == 0;
      if (reset_left > 0) begin
        reset_left--;
      end

      if (chain_stop_left > 0) begin
        chain_stop_left--;
        chain_run = 1'b0;
      end
      else begin
        chain_run = 1'b1;
        if (next_random() % 64 == 0) begin
          chain_stop_left = 1 + int'(next_random() % 40);
        end
      end

      // rates in 64ths: light, moderate or heavy pushes
      if (phase_left == 0) begin
        phase_left = 20 + int'(next_random() % 200);
        case (next_random() % 3)
          0: push_rate = int'(next_random() % 7);
          1: push_rate = 4 + int'(next_random() % 13);
          default: push_rate = 32 + int'(next_random() % 33);
        endcase
        west_rate = int'(next_random() % 48);
      end
      phase_left--;

      offer_west(next_random() % 64 < west_rate);

      if (next_random() % 64 < push_rate && room_for_push()) begin
        offer_word(next_random() % 8 != 0);
      end
      else begin
        offer_idle_word();
      end
    end
  endtask

  // Empty the queue with the west side idle.
  task automatic drain();
    int cycles;

    cycles = 0;
    tick();
    rst_n = 1'b1;
    chain_run = 1'b1;
    offer_west(1'b0);
    offer_idle_word();
    while (occupancy != 0 || reference_word_valid) begin
      tick();
      offer_idle_word();
      cycles++;
      if (cycles > DrainLimit) begin
        fail_now($sformatf("ERROR watchdog: %0d rows still queued after %0d cycles", occupancy,
                           DrainLimit));
      end
    end
    repeat (8) begin
      tick();
    end
  endtask

  // watchdog of last resort
  initial begin
    #1;
    #(period_ns * 20000.0);
    fail_now("ERROR watchdog: simulation time limit");
  end

  // main
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tile=%d", tile_option));
    tile_id = 3'(tile_option);
    random_state = seed == 0 ? 32'h9E37_79B9 : 32'(seed) ^ 32'h5A5A_0F0F;
    repeat (8) begin
      void'(next_random());
    end
    for (int entry = 0; entry < QueueRows; entry++) begin
      entry_known[entry] = 1'b0;
    end
    $display("INFO tile %0d seed %0d period %0.3f ns", tile_id, seed, period_ns);

    repeat (6) begin
      tick();
    end
    rst_n = 1'b1;

    run_spaced_pushes();
    if (rewrites_seen < QueueRows) begin
      report_error($sformatf("only %0d pushes rewrote the head entry of an empty queue, expected %0d",
                             rewrites_seen, QueueRows));
    end
    run_traffic();
    drain();

    $display("INFO %0d rows pushed, %0d taken, %0d west rows, %0d empty slots checked, %0d edges with queue_full",
             rows_pushed, rows_taken, west_rows, empty_slots_checked, full_edges);
    if (full_edges == 0) begin
      report_error("queue_full never rose");
    end
    if (errors == 0 && !failed) begin
      $display("BENCH PASS");
    end
    else begin
      fail_now($sformatf("ERROR %0d errors", errors));
    end
    $finish;
  end

endmodule
