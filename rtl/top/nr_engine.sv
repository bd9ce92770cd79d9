// Floydada-NR top level. The stream decoder loads control words, configuration and the next
// pass's groups from the west stream, the sequencer issues the program to tile 0, and each
// column holds a tile, its feeder and its bank. A nearly full tile queue stops every core
// register through the run clock gates, and a full merger FIFO stops the result chain.

module nr_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [3:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         bank_conflict,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset

  logic stream_reset;
  logic core_reset;
  logic tile_reset_n;

  nr_reset_control reset_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .stream_reset (stream_reset),
    .core_reset   (core_reset),
    .tile_reset_n (tile_reset_n)
  );

  // Run and core clock

  logic [7:0] queue_full;
  logic       run;
  logic       run_local;
  logic       core_clock;

  // Neither register is reset, so that run_local always equals each tile's registered copy of run
  always_ff @(posedge clk) begin
    run <= !(|queue_full);
    run_local <= run;
  end

  nr_clock_gate core_gate (
    .clk         (clk),
    .enable      (run_local || core_reset),
    .test_enable (scan_en),
    .gated_clk   (core_clock)
  );

  // Stream decoder

  logic                sequencer_idle;
  logic                pass_start;
  logic                current_half;
  logic [7:0]          staging_taken;
  logic [7:0]          staging_valid;
  logic [7:0][6:0]     staging_row;
  logic [7:0][127:0]   staging_data;
  logic                control_write;
  logic [7:0]          control_address;
  logic [127:0]        control_data;
  logic [2:0][15:0]    pending_threshold;
  logic [3:0][7:0]     pending_loop;
  logic                halves_full;
  logic                control_busy;

  nr_stream_decoder decoder (
    .clk               (clk),
    .stream_reset      (stream_reset),
    .reset             (core_reset),
    .run               (run_local),
    .test_enable       (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .sequencer_idle    (sequencer_idle),
    .pass_start        (pass_start),
    .staging_taken     (staging_taken),
    .staging_valid     (staging_valid),
    .staging_row       (staging_row),
    .staging_data      (staging_data),
    .control_write     (control_write),
    .control_address   (control_address),
    .control_data      (control_data),
    .pending_threshold (pending_threshold),
    .pending_loop      (pending_loop),
    .halves_full       (halves_full),
    .control_busy      (control_busy)
  );

  // Sequencer and control store

  logic         store_read;
  logic [7:0]   fetch_address;
  logic [127:0] store_data;
  logic [127:0] issue_word;
  logic         issue_valid;

  nr_sequencer sequencer (
    .clk               (core_clock),
    .reset             (core_reset),
    .run               (run_local),
    .halves_full       (halves_full),
    .control_busy      (control_busy),
    .pending_threshold (pending_threshold),
    .pending_loop      (pending_loop),
    .store_data        (store_data),
    .store_read        (store_read),
    .store_address     (fetch_address),
    .issue_word        (issue_word),
    .issue_valid       (issue_valid),
    .idle              (sequencer_idle),
    .pass_start        (pass_start),
    .current_half      (current_half)
  );

  nr_sram_256x128 control_store (
    .clk          (clk),
    .clock_enable (run_local),
    .test_enable  (scan_en),
    .chip_enable  (control_write || store_read),
    .write_enable (control_write),
    .address      (control_write ? control_address : fetch_address),
    .write_data   (control_data),
    .read_data    (store_data)
  );

  // Columns

  // Tile 7's control word output is left unused
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0][127:0]   control_word;
  logic [8:0]          control_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [8:0][127:0]   result_data;
  logic [8:0]          result_valid;
  logic [8:0][4:0]     result_tag;
  logic [8:0][15:0]    scan;
  logic                chain_run;

  logic [7:0][7:0]     select_next;
  logic [7:0][7:0]     bank_select_next;
  logic [7:0][7:0]     read_select;
  logic [7:0]          request_write;
  logic [7:0][7:0]     request_row;
  logic [7:0][127:0]   request_data;
  logic [7:0][127:0]   bank_read_data;
  logic [7:0][127:0]   bank_sram_data;
  logic [7:0]          bank_sram_read;
  logic [7:0]          bank_conflicts;
  logic [7:0][127:0]   feeder_read_data;
  logic [7:0]          feeder_read_valid;

  assign control_word[0] = issue_word;
  assign control_valid[0] = issue_valid;
  assign result_data[0] = '0;
  assign result_valid[0] = 1'b0;
  assign result_tag[0] = '0;
  assign scan[0] = scan_in;
  assign scan_out = scan[8];

  for (genvar k = 0; k < 8; k++) begin : column
    logic         fd_req_valid;
    logic         fd_req_write;
    logic [2:0]   fd_req_bank;
    logic [7:0]   fd_req_row;
    logic [127:0] fd_wdata;

    nr_tile tile (
      .clk          (clk),
      .rst_n        (tile_reset_n),
      .run          (run),
      .chain_run    (chain_run),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .tile_id      (3'(k)),
      .cw_in        (control_word[k]),
      .cw_valid_in  (control_valid[k]),
      .rc_in_data   (result_data[k]),
      .rc_in_valid  (result_valid[k]),
      .rc_in_tag    (result_tag[k]),
      .scan_in      (scan[k]),
      .cw_out       (control_word[k + 1]),
      .cw_valid_out (control_valid[k + 1]),
      .rc_out_data  (result_data[k + 1]),
      .rc_out_valid (result_valid[k + 1]),
      .rc_out_tag   (result_tag[k + 1]),
      .scan_out     (scan[k + 1]),
      .fd_req_valid (fd_req_valid),
      .fd_req_write (fd_req_write),
      .fd_req_bank  (fd_req_bank),
      .fd_req_row   (fd_req_row),
      .fd_wdata     (fd_wdata),
      .fd_rdata     (feeder_read_data[k]),
      .fd_rvalid    (feeder_read_valid[k]),
      .queue_full   (queue_full[k])
    );

    nr_feeder feeder (
      .clk            (core_clock),
      .reset          (core_reset),
      .fd_req_valid   (fd_req_valid),
      .fd_req_write   (fd_req_write),
      .fd_req_bank    (fd_req_bank),
      .fd_req_row     (fd_req_row),
      .fd_wdata       (fd_wdata),
      .bank_read_data (bank_read_data),
      .select_next    (select_next[k]),
      .read_select    (read_select[k]),
      .request_write  (request_write[k]),
      .request_row    (request_row[k]),
      .request_data   (request_data[k]),
      .fd_rdata       (feeder_read_data[k]),
      .fd_rvalid      (feeder_read_valid[k])
    );

    for (genvar f = 0; f < 8; f++) begin : select
      assign bank_select_next[k][f] = select_next[f][k];
    end

    nr_bank_port bank (
      .clk           (clk),
      .core_clock    (core_clock),
      .reset         (core_reset),
      .run           (run_local),
      .test_enable   (scan_en),
      .select_next   (bank_select_next[k]),
      .feeder_write  (request_write),
      .feeder_row    (request_row),
      .feeder_data   (request_data),
      .staging_valid (staging_valid[k]),
      .staging_row   ({!current_half, staging_row[k]}),
      .staging_data  (staging_data[k]),
      .staging_taken (staging_taken[k]),
      .conflict      (bank_conflicts[k]),
      .sram_read     (bank_sram_read[k]),
      .sram_data     (bank_sram_data[k]),
      .read_data     (bank_read_data[k])
    );
  end

  // Bank conflict

  always_ff @(posedge core_clock) begin
    if (core_reset)
      bank_conflict <= 1'b0;
    else if (|bank_conflicts)
      bank_conflict <= 1'b1;
  end

  // Output merger

  nr_output_merger merger (
    .clk           (clk),
    .stream_reset  (stream_reset),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .row_data      (result_data[8]),
    .row_valid     (result_valid[8]),
    .row_tag       (result_tag[8]),
    .chain_run     (chain_run),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Control store writes and reads never meet
  assert property (@(posedge clk) disable iff (core_reset) !(control_write && store_read));

  // Read data reaches the feeder read register two edges after the SRAM read edge. A reset
  // drops the reads in flight, so the check waits until the three edges it looks back over
  // are all out of reset. Power-up counts as reset.
`ifndef SYNTHESIS
  logic [2:0] core_reset_history = 3'b111;

  always_ff @(posedge core_clock)
    core_reset_history <= {core_reset_history[1:0], core_reset};

  for (genvar k = 0; k < 8; k++) begin : read_check
    for (genvar b = 0; b < 8; b++) begin : bank_check
      assert property (@(posedge core_clock) disable iff (core_reset || |core_reset_history)
        $past(read_select[k][b] && bank_sram_read[b], 3) |->
          feeder_read_valid[k] && feeder_read_data[k] == $past(bank_sram_data[b], 2));
    end
  end
`endif

endmodule
