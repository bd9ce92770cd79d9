// Sequencer. It fetches one control word a running cycle from the control store, fills in the
// bank row and the immediate, and issues the word to tile 0. The fetch address register holds
// the address of the word at the store output while the store latches the next address, so a
// loop end decided from the issue register still lets the fetched word issue before its target.
// Three loop levels have their own counters and last-pass flags, and the flags can set the
// last flag of a marked push in the last pass of its loops.

module nr_sequencer (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  run,
  input  logic                  halves_full,
  input  logic                  control_busy,
  input  logic [2:0][15:0]      pending_threshold,
  input  logic [3:0][7:0]       pending_loop,
  input  logic [127:0]          store_data,
  output logic                  store_read,
  output logic [7:0]            store_address,
  output logic [127:0]          issue_word,
  output logic                  issue_valid,
  output logic                  idle,
  output logic                  pass_start,
  output logic                  current_half
);

  localparam logic [1:0] LOOP_INNER = 2'd1;
  localparam logic [1:0] LOOP_OUTER = 2'd2;
  localparam logic [1:0] LOOP_END = 2'd3;
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  // Stored word fields

  logic [6:0]  word_offset;
  logic        word_other_half;
  logic [15:0] word_immediate;
  logic [1:0]  word_pointer_select;
  logic [1:0]  word_immediate_select;
  logic [1:0]  word_loop;
  logic [1:0]  word_count_select;
  logic [7:0]  word_target;
  logic [1:0]  word_step_select;
  logic [6:0]  word_step;
  logic [3:0]  word_clear;
  logic        word_third;
  logic        word_fma_a_exchange;
  logic        word_push_last_final;

  assign word_offset = store_data[62:56];
  assign word_other_half = store_data[63];
  assign word_immediate = store_data[95:80];
  assign word_pointer_select = store_data[97:96];
  assign word_immediate_select = store_data[99:98];
  assign word_loop = store_data[101:100];
  assign word_count_select = store_data[103:102];
  assign word_target = store_data[111:104];
  assign word_step_select = store_data[113:112];
  assign word_step = store_data[120:114];
  assign word_clear = store_data[124:121];
  assign word_third = store_data[125];
  assign word_fma_a_exchange = store_data[126];
  assign word_push_last_final = store_data[127];

  // Pass state

  logic       fetch_valid;
  logic       draining;
  logic [3:0] drain_count;
  logic [7:0] fetch_address;
  logic [1:0] issue_loop;
  logic [1:0] issue_count_select;
  logic [7:0] issue_target;
  logic       issue_third;
  logic       loop_word;
  logic       program_end;
  logic       taken;

  logic [3:0][6:0]  pointer;
  logic [7:0]       inner_count;
  logic [7:0]       outer_count;
  logic [7:0]       third_count;
  logic             inner_final;
  logic             outer_final;
  logic             third_final;
  logic [2:0][15:0] active_threshold;
  logic [3:0][7:0]  loop_limit;

  assign pass_start = idle && halves_full && !control_busy && run && !reset;

  // Loop decision on the issued word

  logic [7:0] limit;
  logic       inner_loop;
  logic       outer_loop;
  logic       third_loop;

  assign loop_word = issue_valid && fetch_valid;
  assign program_end = loop_word && issue_loop == LOOP_END;
  assign limit = loop_limit[issue_count_select];

  // A word with loop 2 and loop_third ends the third loop
  assign inner_loop = loop_word && issue_loop == LOOP_INNER;
  assign outer_loop = loop_word && issue_loop == LOOP_OUTER && !issue_third;
  assign third_loop = loop_word && issue_loop == LOOP_OUTER && issue_third;

  always_comb begin
    if (inner_loop)
      taken = inner_count < limit;
    else if (outer_loop)
      taken = outer_count < limit;
    else if (third_loop)
      taken = third_count < limit;
    else
      taken = 1'b0;
  end

  assign store_read = pass_start || (fetch_valid && !program_end);

  always_comb begin
    if (pass_start)
      store_address = 8'd0;
    else if (taken)
      store_address = issue_target;
    else
      store_address = fetch_address + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
      fetch_valid <= 1'b0;
      draining <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      fetch_valid <= store_read;
      issue_valid <= fetch_valid;
      if (pass_start)
        idle <= 1'b0;
      if (program_end) begin
        draining <= 1'b1;
      end else if (draining && drain_count == 4'd0) begin
        draining <= 1'b0;
        idle <= 1'b1;
      end
    end
  end

  // The last word enters the issue register on the edge that sees program_end, and counting
  // down from 15 makes the sequencer idle 16 running edges later.
  always_ff @(posedge clk) begin
    if (program_end)
      drain_count <= DRAIN_CYCLES;
    else if (draining)
      drain_count <= drain_count - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (store_read)
      fetch_address <= store_address;
  end

  // Pass start: swap halves and take the pending registers

  always_ff @(posedge clk) begin
    if (reset) begin
      current_half <= 1'b0;
      active_threshold <= '0;
      loop_limit <= '0;
    end else if (pass_start) begin
      current_half <= !current_half;
      active_threshold <= pending_threshold;
      for (int n = 0; n < 4; n++)
        loop_limit[n] <= pending_loop[n] == 8'd0 ? 8'd0 : pending_loop[n] - 8'd1;
    end
  end

  // Loop counters

  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      inner_count <= '0;
      outer_count <= '0;
      third_count <= '0;
    end else begin
      if (inner_loop)
        inner_count <= taken ? inner_count + 8'd1 : 8'd0;
      if (outer_loop)
        outer_count <= taken ? outer_count + 8'd1 : 8'd0;
      if (third_loop)
        third_count <= taken ? third_count + 8'd1 : 8'd0;
    end
  end

  // Last-pass flags

  // A flag is set by the jump into its loop's last pass and cleared by the loop end that does
  // not jump. It changes on the edge that fills the delay slot, so the word after the slot is
  // the first to see it, and a loop of one pass never sets it.
  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      inner_final <= 1'b0;
      outer_final <= 1'b0;
      third_final <= 1'b0;
    end else begin
      if (inner_loop)
        inner_final <= taken && inner_count + 8'd1 == limit;
      if (outer_loop)
        outer_final <= taken && outer_count + 8'd1 == limit;
      if (third_loop)
        third_final <= taken && third_count + 8'd1 == limit;
    end
  end

  // Pointers step after their word, and the row uses the values from before the step

  logic [3:0][6:0] pointer_next;

  always_comb begin
    pointer_next = pointer;
    pointer_next[word_step_select] = pointer[word_step_select] + word_step;
    for (int n = 0; n < 4; n++)
      if (word_clear[n])
        pointer_next[n] = 7'd0;
  end

  always_ff @(posedge clk) begin
    if (reset || pass_start)
      pointer <= '0;
    else if (fetch_valid)
      pointer <= pointer_next;
  end

  // Fill and issue

  logic [7:0]  row;
  logic [15:0] immediate;
  logic        final_pass;
  logic        push_last;
  logic [95:0] issue_register;
  logic        issue_fma_a_exchange;

  assign row = {current_half ^ word_other_half, pointer[word_pointer_select] + word_offset};

  always_comb begin
    case (word_immediate_select)
      2'd0:    immediate = word_immediate;
      2'd1:    immediate = active_threshold[0];
      2'd2:    immediate = active_threshold[1];
      default: immediate = active_threshold[2];
    endcase
  end

  assign final_pass = inner_final && outer_final && (third_final || !word_third);
  assign push_last = store_data[72] || (word_push_last_final && final_pass);

  always_ff @(posedge clk) begin
    issue_register <= {immediate, store_data[79:73], push_last, store_data[71:64], row, store_data[55:0]};
    issue_fma_a_exchange <= word_fma_a_exchange;
    issue_loop <= word_loop;
    issue_count_select <= word_count_select;
    issue_target <= word_target;
    issue_third <= word_third;
  end

  assign issue_word = {31'd0, issue_fma_a_exchange, issue_register};

endmodule
