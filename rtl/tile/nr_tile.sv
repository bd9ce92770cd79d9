// Floydada-NR tile, eight FP16 lanes executing each issued word one cycle after the tile to its west
//
// The tile runs on clk in three domains. The free clock keeps the run, chain and reset
// registers and queue_full, the core clock stops when run falls and the chain clock when
// chain_run falls. Both gates are held open in reset so that reset reaches every register
// even when back-pressure stopped the engine. The register file, queue entries and feeder
// data registers have their own gates on clk with the core enable folded in, so that every
// flop sits one gate away from the clock root.

module nr_tile #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                run,
  input  logic                chain_run,
  input  logic                scan_en,
  input  logic [2:0]          tile_id,

  input  logic [127:0]         cw_in,
  input  logic                cw_valid_in,
  output logic [127:0]         cw_out,
  output logic                cw_valid_out,

  input  logic [16*LANES-1:0] rc_in_data,
  input  logic                rc_in_valid,
  input  logic [4:0]          rc_in_tag,
  output logic [16*LANES-1:0] rc_out_data,
  output logic                rc_out_valid,
  output logic [4:0]          rc_out_tag,

  output logic                fd_req_valid,
  output logic                fd_req_write,
  output logic [2:0]          fd_req_bank,
  output logic [7:0]          fd_req_row,
  output logic [16*LANES-1:0] fd_wdata,
  input  logic [16*LANES-1:0] fd_rdata,
  input  logic                fd_rvalid,

  output logic                queue_full,

  // Scan is stitched after synthesis, so scan_in and test_mode have no load here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]         scan_out
);

  localparam int ROW = 16 * LANES;
  localparam int QUEUE_ROWS = 22;

  assign scan_out = '0;

  // Run, chain and reset registers

  logic run_q;
  logic chain_run_q;
  logic reset_q;

  always_ff @(posedge clk) begin
    run_q <= run;
    chain_run_q <= chain_run;
    reset_q <= !rst_n;
  end

  // Clock gates

  logic core_enable;
  logic chain_enable;
  logic core_clk;
  logic chain_clk;

  assign core_enable = run_q || reset_q;
  assign chain_enable = chain_run_q || reset_q;

  nr_clock_gate core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  nr_clock_gate chain_gate (
    .clk         (clk),
    .enable      (chain_enable),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  // Word and feeder requests

  nr_tile_pkg::issued_word_t word;
  logic                      word_valid;
  logic [7:0]                read_select0;
  logic [7:0]                read_select1;
  logic [7:0]                read_select2;
  logic [3:0]                distance;
  logic [3:0]                fma_a_distance;
  logic [10:0]               fma_a_select;
  logic [10:0]               fma_b_select;
  logic [10:0]               fma_c_select;
  logic [10:0]               compare_a_select;
  logic [10:0]               compare_b_select;
  logic [10:0]               register_select;
  logic [10:0]               feeder_select;
  logic [7:0]                push_select;
  logic                      fma_issue;
  logic                      compare_issue;
  logic                      register_write;
  logic                      push;
  logic [ROW-1:0]            feeder_write_data;

  nr_tile_control #(
    .LANES (LANES)
  ) control (
    .clk               (clk),
    .core_clk          (core_clk),
    .core_enable       (core_enable),
    .test_enable       (scan_en),
    .reset             (reset_q),
    .word_in           (cw_in),
    .word_valid_in     (cw_valid_in),
    .tile_id           (tile_id),
    .feeder_write_data (feeder_write_data),
    .word              (word),
    .word_valid        (word_valid),
    .read_select0      (read_select0),
    .read_select1      (read_select1),
    .read_select2      (read_select2),
    .distance          (distance),
    .fma_a_distance    (fma_a_distance),
    .fma_a_select      (fma_a_select),
    .fma_b_select      (fma_b_select),
    .fma_c_select      (fma_c_select),
    .compare_a_select  (compare_a_select),
    .compare_b_select  (compare_b_select),
    .register_select   (register_select),
    .feeder_select     (feeder_select),
    .push_select       (push_select),
    .fma_issue         (fma_issue),
    .compare_issue     (compare_issue),
    .register_write    (register_write),
    .push              (push),
    .fd_req_valid      (fd_req_valid),
    .fd_req_write      (fd_req_write),
    .fd_req_bank       (fd_req_bank),
    .fd_req_row        (fd_req_row),
    .fd_wdata          (fd_wdata)
  );

  assign cw_out = word;
  assign cw_valid_out = word_valid;

  // Feeder input and previous-row registers

  logic           feed_clk;
  logic [ROW-1:0] feed;
  logic [ROW-1:0] feed_previous;

  nr_clock_gate feed_gate (
    .clk         (clk),
    .enable      (core_enable && fd_rvalid),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed <= fd_rdata;
    feed_previous <= feed;
  end

  // Register file

  logic [ROW-1:0] read_data0;
  logic [ROW-1:0] read_data1;
  logic [ROW-1:0] read_data2;
  logic [ROW-1:0] register_data;

  nr_register_file #(
    .LANES (LANES)
  ) register_file (
    .clk           (clk),
    .core_enable   (core_enable),
    .test_enable   (scan_en),
    .write_enable  (register_write),
    .write_address (word.rf_write_addr),
    .write_data    (register_data),
    .read_select0  (read_select0),
    .read_select1  (read_select1),
    .read_select2  (read_select2),
    .read_data0    (read_data0),
    .read_data1    (read_data1),
    .read_data2    (read_data2)
  );

  // Sources

  logic [ROW-1:0] fma_result;
  logic [ROW-1:0] compare_result;
  logic [ROW-1:0] fma_previous;
  logic [ROW-1:0] compare_previous;
  logic [ROW-1:0] fma_a;
  logic [ROW-1:0] fma_b;
  logic [ROW-1:0] fma_c;
  logic [ROW-1:0] compare_a;
  logic [ROW-1:0] compare_b;
  logic [ROW-1:0] push_data;

  nr_transport #(
    .LANES (LANES)
  ) transport (
    .read_data0       (read_data0),
    .read_data1       (read_data1),
    .read_data2       (read_data2),
    .distance         (distance),
    .fma_a_distance   (fma_a_distance),
    .fma_result       (fma_result),
    .compare_result   (compare_result),
    .feed             (feed),
    .fma_previous     (fma_previous),
    .compare_previous (compare_previous),
    .feed_previous    (feed_previous),
    .immediate        (word.imm),
    .fma_a_select     (fma_a_select),
    .fma_b_select     (fma_b_select),
    .fma_c_select     (fma_c_select),
    .compare_a_select (compare_a_select),
    .compare_b_select (compare_b_select),
    .register_select  (register_select),
    .feeder_select    (feeder_select),
    .push_select      (push_select),
    .fma_a            (fma_a),
    .fma_b            (fma_b),
    .fma_c            (fma_c),
    .compare_a        (compare_a),
    .compare_b        (compare_b),
    .register_data    (register_data),
    .feeder_data      (feeder_write_data),
    .push_data        (push_data)
  );

  // Lanes

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    nr_fma_lane fma (
      .clk            (core_clk),
      .reset          (reset_q),
      .issue          (fma_issue),
      .operand_a      (fma_a[16*lane +: 16]),
      .operand_b      (fma_b[16*lane +: 16]),
      .operand_c      (fma_c[16*lane +: 16]),
      .negate_product (word.fma_neg_prod),
      .negate_addend  (word.fma_neg_c),
      .multiplier_one (word.fma_b_one),
      .addend_zero    (word.fma_c_zero),
      .result         (fma_result[16*lane +: 16]),
      .previous       (fma_previous[16*lane +: 16])
    );

    nr_compare_lane compare (
      .clk       (core_clk),
      .reset     (reset_q),
      .issue     (compare_issue),
      .operation (word.cmp_op),
      .select_b  (word.lane_mask[lane]),
      .operand_a (compare_a[16*lane +: 16]),
      .operand_b (compare_b[16*lane +: 16]),
      .result    (compare_result[16*lane +: 16]),
      .previous  (compare_previous[16*lane +: 16])
    );
  end

  // Output queue and result chain

  logic [ROW-1:0] head_data;
  logic           head_kind;
  logic           head_last;
  logic           queue_empty;
  logic           pop;

  nr_output_queue #(
    .LANES   (LANES),
    .ENTRIES (QUEUE_ROWS)
  ) output_queue (
    .clk         (clk),
    .core_clk    (core_clk),
    .chain_clk   (chain_clk),
    .core_enable (core_enable),
    .test_enable (scan_en),
    .reset       (reset_q),
    .push        (push),
    .push_data   (push_data),
    .push_kind   (word.push_kind),
    .push_last   (word.push_last),
    .pop         (pop),
    .head_data   (head_data),
    .head_kind   (head_kind),
    .head_last   (head_last),
    .empty       (queue_empty),
    .nearly_full (queue_full)
  );

  nr_result_chain #(
    .LANES (LANES)
  ) result_chain (
    .chain_clk   (chain_clk),
    .reset       (reset_q),
    .tile_id     (tile_id),
    .in_data     (rc_in_data),
    .in_valid    (rc_in_valid),
    .in_tag      (rc_in_tag),
    .head_data   (head_data),
    .head_kind   (head_kind),
    .head_last   (head_last),
    .queue_empty (queue_empty),
    .pop         (pop),
    .out_data    (rc_out_data),
    .out_valid   (rc_out_valid),
    .out_tag     (rc_out_tag)
  );

endmodule
