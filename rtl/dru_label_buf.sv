// Label buffers L0-L2

module dru_label_buf
  import dru_pkg::*;
(
  input  logic                clk,
  input  logic                gate_test,
  input  logic                bist_mode,
  input  bist_req_t           bist_south,
  output logic [2:0]          fail_south,

  input  logic                wr_en,
  input  logic [1:0]          wr_buf,
  input  logic [LABEL_AW-1:0] wr_addr,
  input  logic [LABEL_DW-1:0] wr_data,

  input  logic                fit_en,
  input  logic [1:0]          fit_buf,
  input  logic [LABEL_AW-1:0] fit_addr,
  output logic [LABEL_DW-1:0] fit_data,

  input  logic                blend_en,
  input  logic [1:0]          blend_buf,
  input  logic [LABEL_AW-1:0] blend_addr,
  output logic [LABEL_DW-1:0] blend_data
);

  localparam int BUFFERS = 3;

  logic [BUFFERS-1:0]                wr_hit;
  logic [BUFFERS-1:0]                fit_hit;
  logic [BUFFERS-1:0]                blend_hit;
  logic [BUFFERS-1:0][LABEL_DW-1:0] macro_data;

  logic [BUFFERS-1:0]                ce;
  logic [BUFFERS-1:0][LABEL_AW-1:0] addr;

  // route macros to their users
  for (genvar i = 0; i < BUFFERS; i++) begin : g_route
    assign wr_hit[i] = wr_en && wr_buf == 2'(i);
    assign fit_hit[i] = fit_en && fit_buf == 2'(i);
    assign blend_hit[i] = blend_en && blend_buf == 2'(i);
    assign ce[i] = wr_hit[i] | fit_hit[i] | blend_hit[i];

    assign addr[i] = ({LABEL_AW{wr_hit[i]}} & wr_addr)
                   | ({LABEL_AW{fit_hit[i]}} & fit_addr)
                   | ({LABEL_AW{blend_hit[i]}} & blend_addr);
  end

  dru_ram_sp #(.WORDS(256), .BITS(LABEL_DW), .AW(LABEL_AW)) u_l0 (
    .clk       (clk),
    .gate_test (gate_test),
    .ce        (ce[0]),
    .we        (wr_hit[0]),
    .addr      (addr[0]),
    .wdata     (wr_data),
    .rdata     (macro_data[0]),
    .bist_mode (bist_mode),
    .bist      (bist_south),
    .fail      (fail_south[0])
  );

  dru_ram_sp #(.WORDS(256), .BITS(LABEL_DW), .AW(LABEL_AW)) u_l1 (
    .clk       (clk),
    .gate_test (gate_test),
    .ce        (ce[1]),
    .we        (wr_hit[1]),
    .addr      (addr[1]),
    .wdata     (wr_data),
    .rdata     (macro_data[1]),
    .bist_mode (bist_mode),
    .bist      (bist_south),
    .fail      (fail_south[1])
  );

  dru_ram_sp #(.WORDS(256), .BITS(LABEL_DW), .AW(LABEL_AW)) u_l2 (
    .clk       (clk),
    .gate_test (gate_test),
    .ce        (ce[2]),
    .we        (wr_hit[2]),
    .addr      (addr[2]),
    .wdata     (wr_data),
    .rdata     (macro_data[2]),
    .bist_mode (bist_mode),
    .bist      (bist_south),
    .fail      (fail_south[2])
  );

  // track each read's macro
  logic                fit_pending;
  logic [BUFFERS-1:0]  fit_select;
  logic                blend_pending;
  logic [BUFFERS-1:0]  blend_select;

  always_ff @(posedge clk) begin
    fit_pending <= fit_en;
    fit_select <= fit_hit;
    blend_pending <= blend_en;
    blend_select <= blend_hit;
  end

  // register returning read data
  // The read registers load only when their own read returns, so each reader
  // sees its last word held until its next read comes back.
  logic fit_clk;
  logic blend_clk;

  dru_clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (fit_pending),
    .test_enable (gate_test),
    .gclk        (fit_clk)
  );

  dru_clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (blend_pending),
    .test_enable (gate_test),
    .gclk        (blend_clk)
  );

  always_ff @(posedge fit_clk) begin
    fit_data <= ({LABEL_DW{fit_select[0]}} & macro_data[0])
              | ({LABEL_DW{fit_select[1]}} & macro_data[1])
              | ({LABEL_DW{fit_select[2]}} & macro_data[2]);
  end

  always_ff @(posedge blend_clk) begin
    blend_data <= ({LABEL_DW{blend_select[0]}} & macro_data[0])
                | ({LABEL_DW{blend_select[1]}} & macro_data[1])
                | ({LABEL_DW{blend_select[2]}} & macro_data[2]);
  end

endmodule
