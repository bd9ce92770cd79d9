// Result chain register of a tile
//
// A row arriving from the west keeps its slot. An empty slot takes the head of the output
// queue, tagged with this tile's number, and pops it, but only if the slot's owner is this
// tile or a tile west of it. The slot that passes tile 0 on chain edge n belongs to tile
// n mod 8, so each tile gets at least one slot in eight however busy its west side is.

module nr_result_chain #(
  parameter int LANES = 8
) (
  input  logic                chain_clk,
  input  logic                reset,
  input  logic [2:0]          tile_id,
  input  logic [16*LANES-1:0] in_data,
  input  logic                in_valid,
  input  logic [4:0]          in_tag,
  input  logic [16*LANES-1:0] head_data,
  input  logic                head_kind,
  input  logic                head_last,
  input  logic                queue_empty,
  output logic                pop,
  output logic [16*LANES-1:0] out_data,
  output logic                out_valid,
  output logic [4:0]          out_tag
);

  // Slot owner

  // Every tile counts the chain edges from reset on the same chain clock, so the slot at
  // this tile's input left tile 0 tile_id edges ago.
  logic [2:0] edge_count;
  logic [2:0] owner;
  logic       take;

  always_ff @(posedge chain_clk) begin
    if (reset)
      edge_count <= 3'd0;
    else
      edge_count <= edge_count + 3'd1;
  end

  assign owner = edge_count - tile_id;
  assign take = !in_valid && !queue_empty && owner <= tile_id;
  assign pop = take;

  // Slot

  always_ff @(posedge chain_clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid || take;
  end

  // Data loads on every chain edge and is only read while the slot is valid.
  always_ff @(posedge chain_clk) begin
    if (in_valid)
      out_data <= in_data;
    else
      out_data <= head_data;
  end

  // The tag is reset and holds while the slot is empty, so rc_out_tag is never unknown.
  always_ff @(posedge chain_clk) begin
    if (reset)
      out_tag <= 5'd0;
    else if (in_valid)
      out_tag <= in_tag;
    else if (take)
      out_tag <= {head_last, head_kind, tile_id};
  end

endmodule
