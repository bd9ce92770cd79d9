// Register file of a tile, eight rows with one write port and three read ports
//
// Each entry has its own clock gate, opened on a core edge that writes that entry, so the
// flops need no hold multiplexer. The read ports are combinational AND-OR trees on decoded
// selects.

module nr_register_file #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                core_enable,
  input  logic                test_enable,
  input  logic                write_enable,
  input  logic [2:0]          write_address,
  input  logic [16*LANES-1:0] write_data,
  input  logic [7:0]          read_select0,
  input  logic [7:0]          read_select1,
  input  logic [7:0]          read_select2,
  output logic [16*LANES-1:0] read_data0,
  output logic [16*LANES-1:0] read_data1,
  output logic [16*LANES-1:0] read_data2
);

  localparam int ROW = 16 * LANES;
  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0][ROW-1:0] entries;

  // Entries

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic           entry_clk;
    logic [ROW-1:0] value;

    nr_clock_gate gate (
      .clk         (clk),
      .enable      (core_enable && write_enable && write_address == 3'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[entry] = value;
  end

  // Read ports

  always_comb begin
    read_data0 = '0;
    read_data1 = '0;
    read_data2 = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_data0 |= entries[entry] & {ROW{read_select0[entry]}};
      read_data1 |= entries[entry] & {ROW{read_select1[entry]}};
      read_data2 |= entries[entry] & {ROW{read_select2[entry]}};
    end
  end

endmodule
