// 256 x 128 SRAM with its own clock gate

module nr_sram_256x128 (
  input  logic         clk,
  input  logic         clock_enable,
  input  logic         test_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic memory_clock;

  nr_clock_gate gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (memory_clock)
  );

  fakeram_256x128 ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (memory_clock),
    .ce_in   (chip_enable)
  );

endmodule
