// Word register, select decode and feeder request register of a tile
//
// The word register takes each issued word on a core edge and passes it on to the next tile.
// Beside it we keep the source selects, read addresses and exchange distance as one-hot
// registers decoded from the incoming word, so that the operand paths start at a flop. The
// seven consumers with a prev bit have eleven sources, and operand a has its own exchange. A
// valid word issues its register write, push, lane operations and feeder access on the
// following core edge, and the feeder access leaves through a one-cycle request register.

module nr_tile_control #(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      core_clk,
  input  logic                      core_enable,
  input  logic                      test_enable,
  input  logic                      reset,
  input  logic [127:0]              word_in,
  input  logic                      word_valid_in,
  input  logic [2:0]                tile_id,
  input  logic [16*LANES-1:0]       feeder_write_data,
  output nr_tile_pkg::issued_word_t word,
  output logic                      word_valid,
  output logic [7:0]                read_select0,
  output logic [7:0]                read_select1,
  output logic [7:0]                read_select2,
  output logic [3:0]                distance,
  output logic [3:0]                fma_a_distance,
  output logic [10:0]               fma_a_select,
  output logic [10:0]               fma_b_select,
  output logic [10:0]               fma_c_select,
  output logic [10:0]               compare_a_select,
  output logic [10:0]               compare_b_select,
  output logic [10:0]               register_select,
  output logic [10:0]               feeder_select,
  output logic [7:0]                push_select,
  output logic                      fma_issue,
  output logic                      compare_issue,
  output logic                      register_write,
  output logic                      push,
  output logic                      fd_req_valid,
  output logic                      fd_req_write,
  output logic [2:0]                fd_req_bank,
  output logic [7:0]                fd_req_row,
  output logic [16*LANES-1:0]       fd_wdata
);

  import nr_tile_pkg::*;

  // Word register

  issued_word_t incoming;

  assign incoming = word_in;

  always_ff @(posedge core_clk) begin
    if (reset)
      word_valid <= 1'b0;
    else
      word_valid <= word_valid_in;
  end

  always_ff @(posedge core_clk) begin
    word <= incoming;
  end

  // Decoded selects

  always_ff @(posedge core_clk) begin
    read_select0 <= one_hot(incoming.rf_read0);
    read_select1 <= one_hot(incoming.rf_read1);
    read_select2 <= one_hot(incoming.rf_read2);
    distance <= 4'd1 << incoming.exchange;
    fma_a_distance <= incoming.fma_a_exchange ? 4'd1 << incoming.exchange : 4'd1;
    fma_a_select <= one_hot_previous(incoming.fma_a, incoming.fma_a_prev);
    fma_b_select <= one_hot_previous(incoming.fma_b, incoming.fma_b_prev);
    fma_c_select <= one_hot_previous(incoming.fma_c, incoming.fma_c_prev);
    compare_a_select <= one_hot_previous(incoming.cmp_a, incoming.cmp_a_prev);
    compare_b_select <= one_hot_previous(incoming.cmp_b, incoming.cmp_b_prev);
    register_select <= one_hot_previous(incoming.rf_write_src, incoming.rf_write_prev);
    feeder_select <= one_hot_previous(incoming.fd_write_src, incoming.fd_write_prev);
    push_select <= one_hot(incoming.push_src);
  end

  // Issue

  logic feeder_access;
  logic feeder_write;

  assign fma_issue = word_valid && word.fma_en;
  assign compare_issue = word_valid && word.cmp_en;
  assign register_write = word_valid && word.rf_write_en;
  assign push = word_valid && word.push_en;
  assign feeder_access = word_valid && word.fd_en;
  assign feeder_write = feeder_access && word.fd_write;

  // Feeder request register

  always_ff @(posedge core_clk) begin
    if (reset)
      fd_req_valid <= 1'b0;
    else
      fd_req_valid <= feeder_access;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      fd_req_write <= 1'b0;
      fd_req_bank <= 3'd0;
      fd_req_row <= 8'd0;
    end else if (feeder_access) begin
      fd_req_write <= word.fd_write;
      fd_req_bank <= word.fd_home ? tile_id : word.fd_bank;
      fd_req_row <= word.fd_row;
    end
  end

  // Feeder write data

  logic write_data_clk;

  nr_clock_gate write_data_gate (
    .clk         (clk),
    .enable      (core_enable && feeder_write),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    fd_wdata <= feeder_write_data;
  end

endmodule
