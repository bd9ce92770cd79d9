// Operand sources and lane exchanges of a tile
//
// Seven consumers of the word (three FMA operands, two compare operands, the register write
// and the feeder write) each pick one of eleven sources, the eight of the push and the three
// previous results. The selects arrive one-hot from flops and the sources are combined in
// AND-OR trees, which keeps the path from the register file to the lane input registers
// short. FMA operand a then passes a second lane exchange of its own.

module nr_transport #(
  parameter int LANES = 8
) (
  input  logic [16*LANES-1:0] read_data0,
  input  logic [16*LANES-1:0] read_data1,
  input  logic [16*LANES-1:0] read_data2,
  input  logic [3:0]          distance,
  input  logic [3:0]          fma_a_distance,
  input  logic [16*LANES-1:0] fma_result,
  input  logic [16*LANES-1:0] compare_result,
  input  logic [16*LANES-1:0] feed,
  input  logic [16*LANES-1:0] fma_previous,
  input  logic [16*LANES-1:0] compare_previous,
  input  logic [16*LANES-1:0] feed_previous,
  input  logic [15:0]         immediate,
  input  logic [10:0]         fma_a_select,
  input  logic [10:0]         fma_b_select,
  input  logic [10:0]         fma_c_select,
  input  logic [10:0]         compare_a_select,
  input  logic [10:0]         compare_b_select,
  input  logic [10:0]         register_select,
  input  logic [10:0]         feeder_select,
  input  logic [7:0]          push_select,
  output logic [16*LANES-1:0] fma_a,
  output logic [16*LANES-1:0] fma_b,
  output logic [16*LANES-1:0] fma_c,
  output logic [16*LANES-1:0] compare_a,
  output logic [16*LANES-1:0] compare_b,
  output logic [16*LANES-1:0] register_data,
  output logic [16*LANES-1:0] feeder_data,
  output logic [16*LANES-1:0] push_data
);

  localparam int ROW = 16 * LANES;
  localparam int SOURCES = 11;
  localparam int PUSH_SOURCES = 8;
  localparam int CONSUMERS = 7;

  // Lane exchange of source 3

  logic [ROW-1:0] exchanged;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      exchanged[16*lane +: 16] = read_data0[16*lane +: 16] & {16{distance[0]}}
                               | read_data0[16*(lane ^ 1) +: 16] & {16{distance[1]}}
                               | read_data0[16*(lane ^ 2) +: 16] & {16{distance[2]}}
                               | read_data0[16*(lane ^ 4) +: 16] & {16{distance[3]}};
    end
  end

  // Sources

  logic [SOURCES-1:0][ROW-1:0] sources;

  assign sources[0] = read_data0;
  assign sources[1] = read_data1;
  assign sources[2] = read_data2;
  assign sources[3] = exchanged;
  assign sources[4] = fma_result;
  assign sources[5] = compare_result;
  assign sources[6] = feed;
  assign sources[7] = {LANES{immediate}};
  assign sources[8] = fma_previous;
  assign sources[9] = compare_previous;
  assign sources[10] = feed_previous;

  // Source selection

  logic [CONSUMERS-1:0][SOURCES-1:0] selects;
  logic [CONSUMERS-1:0][ROW-1:0]     operands;

  assign selects = {feeder_select, register_select, compare_b_select, compare_a_select,
                    fma_c_select, fma_b_select, fma_a_select};

  always_comb begin
    for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
      operands[consumer] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        operands[consumer] |= sources[source] & {ROW{selects[consumer][source]}};
      end
    end
  end

  always_comb begin
    push_data = '0;
    for (int source = 0; source < PUSH_SOURCES; source++) begin
      push_data |= sources[source] & {ROW{push_select[source]}};
    end
  end

  // Lane exchange of FMA operand a

  // RF0X exchanged again by the same distance comes back unexchanged.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fma_a[16*lane +: 16] = operands[0][16*lane +: 16] & {16{fma_a_distance[0]}}
                           | operands[0][16*(lane ^ 1) +: 16] & {16{fma_a_distance[1]}}
                           | operands[0][16*(lane ^ 2) +: 16] & {16{fma_a_distance[2]}}
                           | operands[0][16*(lane ^ 4) +: 16] & {16{fma_a_distance[3]}};
    end
  end

  assign fma_b = operands[1];
  assign fma_c = operands[2];
  assign compare_a = operands[3];
  assign compare_b = operands[4];
  assign register_data = operands[5];
  assign feeder_data = operands[6];

endmodule
