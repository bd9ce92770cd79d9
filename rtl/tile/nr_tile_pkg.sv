// Issued control word as seen by the tiles

package nr_tile_pkg;

  typedef struct packed {
    logic [30:0] zero;
    logic        fma_a_exchange;
    logic [15:0] imm;
    logic        fd_write_prev;
    logic        rf_write_prev;
    logic        cmp_b_prev;
    logic        cmp_a_prev;
    logic        fma_c_prev;
    logic        fma_b_prev;
    logic        fma_a_prev;
    logic        push_last;
    logic        push_kind;
    logic        push_en;
    logic [2:0]  push_src;
    logic [2:0]  fd_write_src;
    logic [7:0]  fd_row;
    logic [2:0]  fd_bank;
    logic        fd_home;
    logic        fd_write;
    logic        fd_en;
    logic        rf_write_en;
    logic [2:0]  rf_write_src;
    logic [2:0]  rf_write_addr;
    logic [2:0]  rf_read2;
    logic [2:0]  rf_read1;
    logic [2:0]  rf_read0;
    logic [1:0]  exchange;
    logic [7:0]  lane_mask;
    logic        cmp_en;
    logic [2:0]  cmp_op;
    logic [2:0]  cmp_b;
    logic [2:0]  cmp_a;
    logic        fma_c_zero;
    logic        fma_b_one;
    logic        fma_neg_c;
    logic        fma_neg_prod;
    logic        fma_en;
    logic [2:0]  fma_c;
    logic [2:0]  fma_b;
    logic [2:0]  fma_a;
  } issued_word_t;

  function automatic logic [7:0] one_hot(logic [2:0] code);
    one_hot = 8'd1 << code;
  endfunction

  // Codes 4 to 6 with the prev bit set select FMA1, CMP1 and FEED1 in bits 8 to 10.
  function automatic logic [10:0] one_hot_previous(logic [2:0] code, logic previous);
    logic history;
    history = previous && code >= 3'd4 && code <= 3'd6;
    one_hot_previous = history ? 11'd1 << ({1'b0, code} + 4'd4) : {3'd0, one_hot(code)};
  endfunction

endpackage
