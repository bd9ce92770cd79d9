// West stream decoder. A skid buffer takes the beats, and the head beat goes by its packet kind
// to the staging row of its bank, to the control store or to a pending register. The head
// waits while its target is not ready. Since the SRAM clocks are gated by run, control words
// and staging rows are written only on running edges.

module nr_stream_decoder (
  input  logic                  clk,
  input  logic                  stream_reset,
  input  logic                  reset,
  input  logic                  run,
  input  logic                  test_enable,
  input  logic [127:0]          s_axis_tdata,
  input  logic [1:0]            s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic                  sequencer_idle,
  input  logic                  pass_start,
  input  logic [7:0]            staging_taken,
  output logic [7:0]            staging_valid,
  output logic [7:0][6:0]       staging_row,
  output logic [7:0][127:0]     staging_data,
  output logic                  control_write,
  output logic [7:0]            control_address,
  output logic [127:0]          control_data,
  output logic [2:0][15:0]      pending_threshold,
  output logic [3:0][7:0]       pending_loop,
  output logic                  halves_full,
  output logic                  control_busy
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_CONTROL = 2'd1;
  localparam logic [1:0] KIND_CONFIGURATION = 2'd2;

  // West skid buffer

  logic         ready;
  logic         accept;
  logic         consume;
  logic         head_free;
  logic         head_valid;
  logic [127:0] head_data;
  logic [1:0]   head_user;
  logic         head_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [1:0]   skid_user;
  logic         skid_last;

  assign s_axis_tready = ready;
  assign accept = s_axis_tvalid && ready;
  assign head_free = !head_valid || consume;

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      ready <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready <= head_free || !(skid_valid || accept);
      if (head_free)
        head_valid <= skid_valid || accept;
      skid_valid <= (skid_valid || accept) && !head_free;
    end
  end

  logic skid_clock;

  nr_clock_gate skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= s_axis_tdata;
    skid_user <= s_axis_tuser;
    skid_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : s_axis_tdata;
      head_user <= skid_valid ? skid_user : s_axis_tuser;
      head_last <= skid_valid ? skid_last : s_axis_tlast;
    end
  end

  // Packet kind

  logic       packet_first;
  logic [1:0] packet_kind;
  logic [1:0] kind;

  assign kind = packet_first ? head_user : packet_kind;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_first <= 1'b1;
      packet_kind <= KIND_DATA;
    end else if (consume) begin
      packet_first <= head_last;
      packet_kind <= kind;
    end
  end

  // Holds

  logic [10:0] data_count;
  logic        data_complete;
  logic [2:0]  data_bank;
  logic        allowed;

  assign data_complete = data_count[10];
  assign data_bank = data_count[2:0];

  always_comb begin
    case (kind)
      KIND_DATA:          allowed = !data_complete && !staging_valid[data_bank];
      KIND_CONTROL:       allowed = !data_complete && sequencer_idle && run;
      KIND_CONFIGURATION: allowed = !data_complete;
      default:            allowed = 1'b1;
    endcase
  end

  assign consume = head_valid && !stream_reset && allowed;

  // Data beats

  logic data_write;

  assign data_write = consume && kind == KIND_DATA;

  always_ff @(posedge clk) begin
    if (reset || pass_start)
      data_count <= '0;
    else if (data_write)
      data_count <= data_count + 11'd1;
  end

  for (genvar b = 0; b < 8; b++) begin : staging
    logic         load;
    logic         row_clock;
    logic [6:0]   row;
    logic [127:0] data;

    assign load = data_write && data_bank == b;

    always_ff @(posedge clk) begin
      if (reset)
        staging_valid[b] <= 1'b0;
      else if (load)
        staging_valid[b] <= 1'b1;
      else if (staging_taken[b] && run)
        staging_valid[b] <= 1'b0;
    end

    nr_clock_gate row_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= data_count[9:3];
      data <= head_data;
    end

    assign staging_row[b] = row;
    assign staging_data[b] = data;
  end

  // Every accepted beat of the pass sits in a staging row until it is written, so the next
  // halves are full once the pass is complete and no staging row is left.
  assign halves_full = data_complete && !(|staging_valid);

  // Control words

  logic [7:0] control_next;

  assign control_write = consume && kind == KIND_CONTROL;
  assign control_address = packet_first ? 8'd0 : control_next;
  assign control_data = head_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      control_next <= '0;
      control_busy <= 1'b0;
    end else if (control_write) begin
      control_next <= control_address + 8'd1;
      control_busy <= !head_last;
    end
  end

  // Pending registers

  logic [7:0]  register_number;
  logic [15:0] register_value;

  assign register_number = head_data[7:0];
  assign register_value = head_data[31:16];

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_threshold <= '0;
      pending_loop <= '0;
    end else if (consume && kind == KIND_CONFIGURATION) begin
      for (int n = 0; n < 3; n++)
        if (register_number == 8'(n))
          pending_threshold[n] <= register_value;
      for (int n = 0; n < 4; n++)
        if (register_number == 8'(n + 4))
          pending_loop[n] <= register_value[7:0];
    end
  end

endmodule
