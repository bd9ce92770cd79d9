// Feeder of one tile. The request register holds the tile's bank access for the bank ports,
// and the read return takes the addressed bank's read register two edges after the SRAM
// edge and hands it to the tile with fd_rvalid. Bank selects travel one-hot so that the
// bank ports and the read return need only one AND-OR level on the long buses.

module nr_feeder (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  fd_req_valid,
  input  logic                  fd_req_write,
  input  logic [2:0]            fd_req_bank,
  input  logic [7:0]            fd_req_row,
  input  logic [127:0]          fd_wdata,
  input  logic [7:0][127:0]     bank_read_data,
  output logic [7:0]            select_next,
  output logic [7:0]            read_select,
  output logic                  request_write,
  output logic [7:0]            request_row,
  output logic [127:0]          request_data,
  output logic [127:0]          fd_rdata,
  output logic                  fd_rvalid
);

  // Request register

  assign select_next = fd_req_valid ? 8'd1 << fd_req_bank : 8'd0;

  always_ff @(posedge clk) begin
    if (reset)
      read_select <= '0;
    else
      read_select <= fd_req_write ? 8'd0 : select_next;
  end

  always_ff @(posedge clk) begin
    request_write <= fd_req_write;
    request_row <= fd_req_row;
    request_data <= fd_wdata;
  end

  // Read return

  logic [7:0]   sram_select;
  logic [7:0]   bank_select;
  logic [127:0] read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_select <= '0;
      bank_select <= '0;
      fd_rvalid <= 1'b0;
    end else begin
      sram_select <= read_select;
      bank_select <= sram_select;
      fd_rvalid <= |bank_select;
    end
  end

  always_comb begin
    read_data = '0;
    for (int b = 0; b < 8; b++)
      read_data = read_data | ({128{bank_select[b]}} & bank_read_data[b]);
  end

  // The tile takes fd_rdata only with fd_rvalid, so the register is left free to go to zero
  always_ff @(posedge clk)
    fd_rdata <= read_data;

endmodule
