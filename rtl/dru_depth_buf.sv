// Coarse depth buffers

module dru_depth_buf
  import dru_pkg::*;
(
  input  logic         clk,
  input  logic         gate_test,
  input  logic         bist_mode,
  input  bist_req_t    bist_north,
  output logic [1:0]   fail_north,
  input  logic         wr_en,
  input  logic         wr_buf,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic         rd_buf,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic [1:0]                macro_ce;
  logic [1:0]                macro_we;
  logic [1:0][DBUF_AW-1:0]   macro_addr;
  logic [1:0][DBUF_DW-1:0]   macro_data;
  logic                      read_load;
  logic                      read_select;
  logic [DBUF_DW-1:0]        read_data;

  // The loader fills one buffer while the fitter reads the other, so each
  // macro takes the write address when written and the read address otherwise.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      macro_we[buffer] = wr_en & (wr_buf == 1'(buffer));
      macro_ce[buffer] = macro_we[buffer] | (rd_en & (rd_buf == 1'(buffer)));
      macro_addr[buffer] = macro_we[buffer] ? wr_addr : rd_addr;
    end
  end

  // both buffers in the north tier
  dru_ram_sp #(
    .WORDS(256),
    .BITS (DBUF_DW),
    .AW   (DBUF_AW)
  ) u_d0 (
    .clk      (clk),
    .gate_test(gate_test),
    .ce       (macro_ce[0]),
    .we       (macro_we[0]),
    .addr     (macro_addr[0]),
    .wdata    (wr_data),
    .rdata    (macro_data[0]),
    .bist_mode(bist_mode),
    .bist     (bist_north),
    .fail     (fail_north[0])
  );

  dru_ram_sp #(
    .WORDS(256),
    .BITS (DBUF_DW),
    .AW   (DBUF_AW)
  ) u_d1 (
    .clk      (clk),
    .gate_test(gate_test),
    .ce       (macro_ce[1]),
    .we       (macro_we[1]),
    .addr     (macro_addr[1]),
    .wdata    (wr_data),
    .rdata    (macro_data[1]),
    .bist_mode(bist_mode),
    .bist     (bist_north),
    .fail     (fail_north[1])
  );

  // register the buffer select with the read
  always_ff @(posedge clk) begin
    read_load <= rd_en;
    if (rd_en) begin
      read_select <= rd_buf;
    end
  end

  // capture the macro output in the channel
  always_ff @(posedge clk) begin
    if (read_load) begin
      read_data <= read_select ? macro_data[1] : macro_data[0];
    end
  end

  assign rd_data = read_data;

endmodule
