// FP16 compare and select lane working on bit patterns, with one stage after its input register
// and a previous-result register behind the result.
module nr_compare_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        issue,
  input  logic [2:0]  operation,
  input  logic        select_b,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic [15:0] result,
  output logic [15:0] previous
);

  localparam logic [2:0] OPERATION_ABS = 3'd1;
  localparam logic [2:0] OPERATION_MIN = 3'd2;
  localparam logic [2:0] OPERATION_THRESHOLD = 3'd3;
  localparam logic [2:0] OPERATION_SELECT = 3'd4;

  // Lane input register

  logic        input_valid;
  logic [2:0]  input_operation;
  logic        input_select_b;
  logic [15:0] input_a;
  logic [15:0] input_b;

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= issue;
  end

  always_ff @(posedge clk) begin
    input_operation <= operation;
    input_select_b <= select_b;
    input_a <= operand_a;
    input_b <= operand_b;
  end

  // Ordering keys

  // Flipping the magnitude of a negative pattern gives an order in which -0 sits just below +0.
  // The sign bit is inverted so that the keys compare as unsigned numbers.
  logic        either_nan;
  logic [15:0] key_a;
  logic [15:0] key_b;
  logic        a_not_above_b;
  logic        a_at_least_b;

  assign either_nan = (input_a[14:10] == 5'd31 && input_a[9:0] != 10'd0)
                   || (input_b[14:10] == 5'd31 && input_b[9:0] != 10'd0);

  assign key_a = {!input_a[15], input_a[14:0] ^ {15{input_a[15]}}};
  assign key_b = {!input_b[15], input_b[14:0] ^ {15{input_b[15]}}};
  assign a_not_above_b = key_a <= key_b;
  assign a_at_least_b = input_a[14:0] >= input_b[14:0];

  // Operation select

  logic [15:0] operation_result;

  always_comb begin
    case (input_operation)
      OPERATION_ABS:
        operation_result = {1'b0, input_a[14:0]};
      OPERATION_MIN:
        if (either_nan)
          operation_result = 16'h7E00;
        else if (a_not_above_b)
          operation_result = input_a;
        else
          operation_result = input_b;
      OPERATION_THRESHOLD:
        if (either_nan)
          operation_result = 16'h7E00;
        else if (a_at_least_b)
          operation_result = input_a;
        else
          operation_result = 16'h0000;
      OPERATION_SELECT:
        operation_result = input_select_b ? input_b : input_a;
      default:
        operation_result = input_a;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      result <= 16'h0000;
    else if (input_valid)
      result <= operation_result;
  end

  always_ff @(posedge clk) begin
    if (reset)
      previous <= 16'h0000;
    else if (input_valid)
      previous <= result;
  end

endmodule
