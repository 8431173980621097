// Color buffers

module dru_color_buf
  import dru_pkg::*;
(
  input  logic         clk,
  input  logic         gate_test,
  input  logic         bist_mode,
  input  bist_req_t    bist_north,
  input  bist_req_t    bist_south,
  output logic [3:0]   fail_north,
  output logic [3:0]   fail_south,
  input  logic         wr_en,
  input  logic         wr_set,
  input  logic [9:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic         rd_set,
  input  logic [9:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic [1:0]                   set_write;
  logic [1:0][COLOR_AW-1:0]     set_addr;
  logic [7:0]                   macro_ce;
  logic [7:0]                   macro_we;
  logic [7:0][COLOR_DW-1:0]     macro_data;
  logic [7:0]                   macro_load;
  logic [7:0][COLOR_DW-1:0]     read_data;
  logic [2:0]                   read_macro;
  logic [2:0]                   output_macro;

  // A set is either written or read in a cycle, never both, so each set
  // shares one address between the two ports.
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      set_write[set] = wr_en & (wr_set == 1'(set));
      set_addr[set] = set_write[set] ? wr_addr[7:0] : rd_addr[7:0];
    end
  end

  // decode the macro enables
  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      macro_we[macro] = wr_en & ({wr_set, wr_addr[9:8]} == 3'(macro));
      macro_ce[macro] = macro_we[macro] | (rd_en & ({rd_set, rd_addr[9:8]} == 3'(macro)));
    end
  end

  // set 0 in the north tier
  dru_ram_sp #(
    .WORDS(256),
    .BITS (COLOR_DW),
    .AW   (COLOR_AW)
  ) u_c0 (
    .clk      (clk),
    .gate_test(gate_test),
    .ce       (macro_ce[0]),
    .we       (macro_we[0]),
    .addr     (set_addr[0]),
    .wdata    (wr_data),
    .rdata    (macro_data[0]),
    .bist_mode(bist_mode),
    .bist     (bist_north),
    .fail     (fail_north[0])
  );

  dru_ram_sp #(
    .WORDS(256),
    .BITS (COLOR_DW),
    .AW   (COLOR_AW)
  ) u_c1 (
    .clk      (clk),
    .gate_test(gate_test),
    .ce       (macro_ce[1]),
    .we       (macro_we[1]),
    .addr     (set_addr[0]),
    .wdata    (wr_data),
    .rdata    (macro_data[1]),
    .bist_mode(bist_mode),
    .bist     (bist_north),
    .fail     (fail_north[1])
  );

  dru_ram_sp #(
    .WORDS(256),
    .BITS (COLOR_DW),
    .AW   (COLOR_AW)
  ) u_c2 (
    .clk      (clk),
    .gate_test(gate_test),
    .ce       (macro_ce[2]),
    .we       (macro_we[2]),
    .addr     (set_addr[0]),
    .wdata    (wr_data),
    .rdata    (macro_data[2]),
    .bist_mode(bist_mode),
    .bist     (bist_north),
    .fail     (fail_north[2])
  );

  dru_ram_sp #(
    .WORDS(256),
    .BITS (COLOR_DW),
    .AW   (COLOR_AW)
  ) u_c3 (
    .clk      (clk),
    .gate_test(gate_test),
    .ce       (macro_ce[3]),
    .we       (macro_we[3]),
    .addr     (set_addr[0]),
    .wdata    (wr_data),
    .rdata    (macro_data[3]),
    .bist_mode(bist_mode),
    .bist     (bist_north),
    .fail     (fail_north[3])
  );

  // set 1 in the south tier
  dru_ram_sp #(
    .WORDS(256),
    .BITS (COLOR_DW),
    .AW   (COLOR_AW)
  ) u_c4 (
    .clk      (clk),
    .gate_test(gate_test),
    .ce       (macro_ce[4]),
    .we       (macro_we[4]),
    .addr     (set_addr[1]),
    .wdata    (wr_data),
    .rdata    (macro_data[4]),
    .bist_mode(bist_mode),
    .bist     (bist_south),
    .fail     (fail_south[0])
  );

  dru_ram_sp #(
    .WORDS(256),
    .BITS (COLOR_DW),
    .AW   (COLOR_AW)
  ) u_c5 (
    .clk      (clk),
    .gate_test(gate_test),
    .ce       (macro_ce[5]),
    .we       (macro_we[5]),
    .addr     (set_addr[1]),
    .wdata    (wr_data),
    .rdata    (macro_data[5]),
    .bist_mode(bist_mode),
    .bist     (bist_south),
    .fail     (fail_south[1])
  );

  dru_ram_sp #(
    .WORDS(256),
    .BITS (COLOR_DW),
    .AW   (COLOR_AW)
  ) u_c6 (
    .clk      (clk),
    .gate_test(gate_test),
    .ce       (macro_ce[6]),
    .we       (macro_we[6]),
    .addr     (set_addr[1]),
    .wdata    (wr_data),
    .rdata    (macro_data[6]),
    .bist_mode(bist_mode),
    .bist     (bist_south),
    .fail     (fail_south[2])
  );

  dru_ram_sp #(
    .WORDS(256),
    .BITS (COLOR_DW),
    .AW   (COLOR_AW)
  ) u_c7 (
    .clk      (clk),
    .gate_test(gate_test),
    .ce       (macro_ce[7]),
    .we       (macro_we[7]),
    .addr     (set_addr[1]),
    .wdata    (wr_data),
    .rdata    (macro_data[7]),
    .bist_mode(bist_mode),
    .bist     (bist_south),
    .fail     (fail_south[3])
  );

  // register the load with the read
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 8; macro++) begin
      macro_load[macro] <= rd_en & ({rd_set, rd_addr[9:8]} == 3'(macro));
    end
  end

  // capture each macro output in the channel
  // The load gates the clock rather than the data, so that the macro
  // output goes straight into its register.
  for (genvar macro = 0; macro < 8; macro++) begin : g_read
    logic                read_clk;
    logic [COLOR_DW-1:0] data;

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (macro_load[macro]),
      .test_enable (gate_test),
      .gclk        (read_clk)
    );

    always_ff @(posedge read_clk) begin
      data <= macro_data[macro];
    end

    assign read_data[macro] = data;
  end

  // select the macro two cycles after the read
  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_macro <= {rd_set, rd_addr[9:8]};
    end
    output_macro <= read_macro;
  end

  assign rd_data = read_data[output_macro];

endmodule
