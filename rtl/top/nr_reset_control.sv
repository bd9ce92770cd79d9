// Reset sequencing of the stream logic, the top and the tiles

module nr_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic stream_reset,
  output logic core_reset,
  output logic tile_reset_n
);

  logic synchronized_n;

  nr_reset_sync synchronizer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .synchronized_n (synchronized_n)
  );

  always_ff @(posedge clk)
    core_reset <= !synchronized_n;

  // The stream registers enter reset one edge ahead of the core registers and leave it with
  // them, so no beat is taken or shown while the core is still running or still in reset.
  assign stream_reset = !synchronized_n || core_reset;

  // Each tile registers its reset pin once more
  assign tile_reset_n = !core_reset;

endmodule
