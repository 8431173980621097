// Single-port memory wrapper

module dru_ram_sp
  import dru_pkg::*;
#(
  parameter int WORDS = 256,
  parameter int BITS = 128,
  parameter int AW = 8
) (
  input  logic            clk,
  input  logic            gate_test,
  input  logic            ce,
  input  logic            we,
  input  logic [AW-1:0]   addr,
  input  logic [BITS-1:0] wdata,
  output logic [BITS-1:0] rdata,
  input  logic            bist_mode,
  input  bist_req_t       bist,
  output logic            fail
);

  logic            bist_write;
  logic            bist_read;
  logic [AW-1:0]   bist_addr;
  logic [BITS-1:0] bist_wdata;
  logic            macro_ce;
  logic            macro_we;
  logic [AW-1:0]   macro_addr;
  logic [BITS-1:0] macro_wdata;

  dru_collar #(
    .AW  (AW),
    .BITS(BITS)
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
  assign macro_ce = bist_mode ? (bist_write | bist_read) : ce;
  assign macro_we = bist_mode ? bist_write : we;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? bist_wdata : wdata;

  // pick the macro by size
  if (WORDS == 256 && BITS == 128) begin : g_macro
    fakeram_256x128 u_macro (
      .clk    (clk),
      .ce_in  (macro_ce),
      .we_in  (macro_we),
      .addr_in(macro_addr),
      .wd_in  (macro_wdata),
      .rd_out (rdata)
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_macro
    fakeram_256x64 u_macro (
      .clk    (clk),
      .ce_in  (macro_ce),
      .we_in  (macro_we),
      .addr_in(macro_addr),
      .wd_in  (macro_wdata),
      .rd_out (rdata)
    );
  end else if (WORDS == 64 && BITS == 256) begin : g_macro
    fakeram7_64x256 u_macro (
      .clk    (clk),
      .ce_in  (macro_ce),
      .we_in  (macro_we),
      .addr_in(macro_addr),
      .wd_in  (macro_wdata),
      .rd_out (rdata)
    );
  end

endmodule
