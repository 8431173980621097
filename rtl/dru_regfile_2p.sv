// Two-port register file wrapper

module dru_regfile_2p
  import dru_pkg::*;
(
  input  logic        clk,
  input  logic        gate_test,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_mode,
  input  bist_req_t   bist,
  output logic        fail
);

  logic        bist_write;
  logic        bist_read;
  logic [5:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [5:0]  macro_raddr;

  dru_collar #(
    .AW  (6),
    .BITS(64)
  ) u_collar (
    .clk       (clk),
    .gate_test (gate_test),
    .bist      (bist),
    .bist_write(bist_write),
    .bist_read (bist_read),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .rdata     (rdata),
    .fail      (fail)
  );

  // select the BIST port in BIST mode
  assign macro_wen = bist_mode ? bist_write : wen;
  assign macro_waddr = bist_mode ? bist_addr : waddr;
  assign macro_wdata = bist_mode ? bist_wdata : wdata;
  assign macro_ren = bist_mode ? bist_read : ren;
  assign macro_raddr = bist_mode ? bist_addr : raddr;

  fakeregfile_64x64 u_macro (
    .wclk     (clk),
    .wen_in   (macro_wen),
    .waddr_in (macro_waddr),
    .wdata_in (macro_wdata),
    .wmask_in ({64{1'b1}}),
    .rclk     (clk),
    .ren_in   (macro_ren),
    .raddr_in (macro_raddr),
    .rdata_out(rdata)
  );

endmodule
