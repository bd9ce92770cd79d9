// Output queue of a tile, eight rows pushed on the core clock and popped on the chain clock
//
// Both pointers carry one wrap bit beside the entry index. Each entry has its own clock
// gate, opened on a core edge that pushes into it. A push into a full queue is dropped.

module nr_output_queue #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                core_clk,
  input  logic                chain_clk,
  input  logic                core_enable,
  input  logic                test_enable,
  input  logic                reset,
  input  logic                push,
  input  logic [16*LANES-1:0] push_data,
  input  logic                push_kind,
  input  logic                push_last,
  input  logic                pop,
  output logic [16*LANES-1:0] head_data,
  output logic                head_kind,
  output logic                head_last,
  output logic                empty,
  output logic                nearly_full
);

  localparam int ROW = 16 * LANES;
  localparam int ENTRIES = 8;

  typedef struct packed {
    logic [ROW-1:0] data;
    logic           kind;
    logic           last;
  } entry_t;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] occupancy;
  logic       full;
  logic       accept;

  assign occupancy = write_pointer - read_pointer;
  assign full = occupancy[3];
  assign empty = write_pointer == read_pointer;
  assign accept = push && !full;

  // Write side

  always_ff @(posedge core_clk) begin
    if (reset)
      write_pointer <= '0;
    else if (accept)
      write_pointer <= write_pointer + 4'd1;
  end

  // queue_full stops the core three pushes before the queue can fill, so no push finds it full.
  // The check starts at the first reset: before it, the pointers hold whatever power-up left.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk)
    if (reset)
      reset_seen <= 1'b1;

  assert property (@(posedge core_clk) disable iff (reset || !reset_seen) push |-> !full);
`endif

  entry_t [ENTRIES-1:0] entries;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic   entry_clk;
    entry_t value;

    nr_clock_gate gate (
      .clk         (clk),
      .enable      (core_enable && accept && write_pointer[2:0] == 3'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= '{data: push_data, kind: push_kind, last: push_last};
    end

    assign entries[entry] = value;
  end

  // Read side

  always_ff @(posedge chain_clk) begin
    if (reset)
      read_pointer <= '0;
    else if (pop)
      read_pointer <= read_pointer + 4'd1;
  end

  entry_t head;

  always_comb begin
    head = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head |= entries[entry] & {(ROW + 2){read_pointer[2:0] == 3'(entry)}};
    end
  end

  assign head_data = head.data;
  assign head_kind = head.kind;
  assign head_last = head.last;

  // Set at five since three more pushes can land while this passes the top's run register and ours
  always_ff @(posedge clk) begin
    if (reset)
      nearly_full <= 1'b0;
    else
      nearly_full <= occupancy >= 4'd5;
  end

endmodule
