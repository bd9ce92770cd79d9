// East output merger. Rows leaving tile 7's result register enter an eight-row FIFO and then
// the east output register, which has a skid register so that m_axis_tready only reaches the
// output stage. The FIFO's free space drives chain_run, which stops the result chain.

module nr_output_merger (
  input  logic         clk,
  input  logic         stream_reset,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [127:0] row_data,
  input  logic         row_valid,
  input  logic [4:0]   row_tag,
  output logic         chain_run,
  output logic [127:0] m_axis_tdata,
  output logic [3:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // The chain moves on two more edges after chain_run falls, so we stop it while fewer than
  // two rows would be free after this edge.
  localparam logic [3:0] CHAIN_LIMIT = 4'd6;

  // Chain mirror

  logic chain_run_local;

  always_ff @(posedge clk)
    chain_run_local <= chain_run;

  // FIFO

  logic [7:0][132:0] entry;
  logic [7:0]        write_select;
  logic [7:0]        read_select;
  logic [3:0]        count;
  logic [3:0]        count_next;
  logic              fifo_write;
  logic              fifo_read;
  logic [132:0]      fifo_head;
  logic              skid_valid;

  // Tile 7's result register moves only on edges after chain_run_local was high
  assign fifo_write = chain_run_local && row_valid;
  assign fifo_read = count != 4'd0 && !skid_valid;

  always_comb begin
    if (reset)
      count_next = 4'd0;
    else
      count_next = count + 4'(fifo_write) - 4'(fifo_read);
  end

  always_ff @(posedge clk) begin
    count <= count_next;
    chain_run <= count_next <= CHAIN_LIMIT;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= 8'd1;
      read_select <= 8'd1;
    end else begin
      if (fifo_write)
        write_select <= {write_select[6:0], write_select[7]};
      if (fifo_read)
        read_select <= {read_select[6:0], read_select[7]};
    end
  end

  for (genvar i = 0; i < 8; i++) begin : slot
    logic         slot_clock;
    logic [132:0] stored;

    nr_clock_gate gate (
      .clk         (clk),
      .enable      (fifo_write && write_select[i]),
      .test_enable (test_enable),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock)
      stored <= {row_tag, row_data};

    assign entry[i] = stored;
  end

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < 8; i++)
      fifo_head = fifo_head | ({133{read_select[i]}} & entry[i]);
  end

  // Output register and skid register

  logic         output_free;
  logic         skid_clock;
  logic [132:0] output_row;
  logic [132:0] skid_row;

  assign output_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free)
        m_axis_tvalid <= skid_valid || fifo_read;
      skid_valid <= (skid_valid || fifo_read) && !output_free;
    end
  end

  nr_clock_gate skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock)
    skid_row <= fifo_head;

  always_ff @(posedge clk) begin
    if (output_free)
      output_row[127:0] <= skid_valid ? skid_row[127:0] : fifo_head[127:0];
  end

  // The framing bits are reset and change only with a row, so tuser and tlast are never unknown.
  always_ff @(posedge clk) begin
    if (stream_reset)
      output_row[132:128] <= 5'd0;
    else if (output_free && (skid_valid || fifo_read))
      output_row[132:128] <= skid_valid ? skid_row[132:128] : fifo_head[132:128];
  end

  assign m_axis_tdata = output_row[127:0];
  assign m_axis_tuser = output_row[131:128];
  assign m_axis_tlast = output_row[132];

  // FIFO never overflows
  assert property (@(posedge clk) disable iff (reset) fifo_write |-> count != 4'd8);

  // A row that finds the FIFO and the output stage empty is on m_axis two edges later
  logic path_empty;

  assign path_empty = count == 4'd0 && !skid_valid && output_free && !stream_reset;

  assert property (@(posedge clk) disable iff (stream_reset)
    $past(fifo_write && path_empty, 2) |->
      m_axis_tvalid && output_row == $past({row_tag, row_data}, 2));

endmodule
