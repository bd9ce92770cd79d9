// One bank with its port. The lowest feeder that addresses the bank wins the cycle, the other
// accesses are dropped and reported as a conflict, and the staging row is written only in a
// cycle that no feeder addresses. We arbitrate on the tiles' request outputs and register the
// grant beside the feeders' request registers, so the SRAM inputs are one AND-OR level from
// registers. The bank read register loads only after a read edge.

module nr_bank_port (
  input  logic                  clk,
  input  logic                  core_clock,
  input  logic                  reset,
  input  logic                  run,
  input  logic                  test_enable,
  input  logic [7:0]            select_next,
  input  logic [7:0]            feeder_write,
  input  logic [7:0][7:0]       feeder_row,
  input  logic [7:0][127:0]     feeder_data,
  input  logic                  staging_valid,
  input  logic [7:0]            staging_row,
  input  logic [127:0]          staging_data,
  output logic                  staging_taken,
  output logic                  conflict,
  output logic                  sram_read,
  output logic [127:0]          sram_data,
  output logic [127:0]          read_data
);

  // Arbitration

  logic [7:0] grant_next;
  logic [7:0] grant;
  logic       feeder_access;

  always_comb begin
    for (int k = 0; k < 8; k++)
      grant_next[k] = select_next[k] && !(|(select_next & ((8'd1 << k) - 8'd1)));
  end

  assign conflict = |(select_next & ~grant_next);

  always_ff @(posedge core_clock) begin
    if (reset) begin
      grant <= '0;
      feeder_access <= 1'b0;
    end else begin
      grant <= grant_next;
      feeder_access <= |select_next;
    end
  end

  // SRAM inputs

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;

  assign staging_taken = staging_valid && !feeder_access;
  assign chip_enable = feeder_access || staging_valid;
  assign write_enable = staging_taken || |(grant & feeder_write);
  assign sram_read = chip_enable && !write_enable;

  always_comb begin
    address = {8{staging_taken}} & staging_row;
    write_data = {128{staging_taken}} & staging_data;
    for (int k = 0; k < 8; k++) begin
      address = address | ({8{grant[k]}} & feeder_row[k]);
      write_data = write_data | ({128{grant[k]}} & feeder_data[k]);
    end
  end

  nr_sram_256x128 memory (
    .clk          (clk),
    .clock_enable (run),
    .test_enable  (test_enable),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (sram_data)
  );

  // Bank read register

  logic read_edge;
  logic read_clock;

  always_ff @(posedge core_clock) begin
    if (reset)
      read_edge <= 1'b0;
    else
      read_edge <= sram_read;
  end

  nr_clock_gate read_gate (
    .clk         (clk),
    .enable      (run && read_edge),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock)
    read_data <= sram_data;

endmodule
