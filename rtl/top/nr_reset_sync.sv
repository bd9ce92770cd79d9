// Two-stage reset synchronizer, bypassed in test mode

module nr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic synchronized_n
);

  logic first_n;
  logic second_n;

  always_ff @(posedge clk) begin
    first_n <= rst_n;
    second_n <= first_n;
  end

  assign synchronized_n = test_mode ? rst_n : second_n;

endmodule
