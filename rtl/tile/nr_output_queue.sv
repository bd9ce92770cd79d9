// Output queue of a tile, rows pushed on the core clock and popped on the chain clock
//
// Each pointer is an entry index that wraps at ENTRIES with a wrap bit beside it. Each entry
// has its own clock gate, opened on a core edge that pushes into it. A push into a full queue
// is dropped.

module nr_output_queue #(
  parameter int LANES = 8,
  parameter int ENTRIES = 22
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
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(ENTRIES - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(ENTRIES);
  localparam logic [COUNT_BITS-1:0] STOP_COUNT = COUNT_BITS'(ENTRIES - 3);

  typedef struct packed {
    logic [ROW-1:0] data;
    logic           kind;
    logic           last;
  } entry_t;

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic                  write_wrap;
  logic                  read_wrap;
  logic [COUNT_BITS-1:0] occupancy;
  logic                  full;
  logic                  accept;

  always_comb begin
    if (write_wrap == read_wrap)
      occupancy = COUNT_BITS'(write_index) - COUNT_BITS'(read_index);
    else
      occupancy = FULL_COUNT + COUNT_BITS'(write_index) - COUNT_BITS'(read_index);
  end

  assign full = write_wrap != read_wrap && write_index == read_index;
  assign empty = write_wrap == read_wrap && write_index == read_index;
  assign accept = push && !full;

  // Write side

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_index <= '0;
      write_wrap <= 1'b0;
    end else if (accept && write_index == LAST_INDEX) begin
      write_index <= '0;
      write_wrap <= !write_wrap;
    end else if (accept) begin
      write_index <= write_index + 1'b1;
    end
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
      .enable      (core_enable && accept && write_index == INDEX_BITS'(entry)),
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
    if (reset) begin
      read_index <= '0;
      read_wrap <= 1'b0;
    end else if (pop && read_index == LAST_INDEX) begin
      read_index <= '0;
      read_wrap <= !read_wrap;
    end else if (pop) begin
      read_index <= read_index + 1'b1;
    end
  end

  entry_t head;

  always_comb begin
    head = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head |= entries[entry] & {(ROW + 2){read_index == INDEX_BITS'(entry)}};
    end
  end

  assign head_data = head.data;
  assign head_kind = head.kind;
  assign head_last = head.last;

  // Set at ENTRIES - 3 since three more pushes can land while this passes the top's run
  // register and ours
  always_ff @(posedge clk) begin
    if (reset)
      nearly_full <= 1'b0;
    else
      nearly_full <= occupancy >= STOP_COUNT;
  end

endmodule
