// Scan shift testbench

`timescale 1ns / 1ps

module dru_scan_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 256;
  localparam int MARGIN = 64;

  // ports
  logic        clk = 1'b0;
  logic        ring_clk;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dru dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .color_valid   (1'b0),
    .color_ready   (),
    .color_data    (128'd0),
    .depth_valid   (1'b0),
    .depth_ready   (),
    .depth_data    (64'd0),
    .out_valid     (),
    .out_ready     (1'b0),
    .out_data      (),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (1'b0),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     ()
  );

  // Shift runs both clocks at 100 MHz from one source, so the ring chain crosses its lockup latch.
  always #5 clk = ~clk;
  assign ring_clk = clk;

  // results
  int    reported [CHAINS];
  int    measured [CHAINS];
  bit    inverted [CHAINS];
  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR %s", message);
  endfunction

  // read the stitch report
  task automatic read_report(input string path);
    int    file;
    string line;
    int    chain;
    int    length;
    bit    found [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the chain report %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "chain %d length %d", chain, length) != 2) begin
        fail($sformatf("unparsed line in %s: %s", path, line));
      end else if (chain < 0 || chain >= CHAINS || found[chain]) begin
        fail($sformatf("chain %0d out of range or listed twice in %s", chain, path));
      end else begin
        found[chain] = 1'b1;
        reported[chain] = length;
      end
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (!found[index]) begin
        fail($sformatf("chain %0d missing from %s", index, path));
      end
    end
  endtask

  // next word of a 64-bit xorshift sequence
  function automatic logic [63:0] next_state(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  // Find the shortest delay at which a chain output repeats a scan input over the window, either polarity.
  function automatic int find_delay(input logic [CHAINS-1:0] sent [], input logic [CHAINS-1:0] seen [],
                                    input int source, input int chain, input int longest, output bit invert);
    bit same;
    for (int delay = 1; delay <= longest; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        same = 1'b1;
        for (int index = 0; index < WINDOW && same; index++) begin
          if (seen[index + delay - 1][chain] !== (sent[index][source] ^ polarity[0])) begin
            same = 1'b0;
          end
        end
        if (same) begin
          invert = polarity[0];
          return delay;
        end
      end
    end
    invert = 1'b0;
    return 0;
  endfunction

  // name the scan input that a broken chain carries instead, if any
  task automatic report_crossing(input logic [CHAINS-1:0] sent [], input logic [CHAINS-1:0] seen [],
                                 input int chain, input int longest);
    int delay;
    bit invert;
    for (int source = 0; source < CHAINS; source++) begin
      delay = source == chain ? 0 : find_delay(sent, seen, source, chain, longest, invert);
      if (delay > 0) begin
        $display("  scan_out[%0d] carries scan_in[%0d] after %0d cycles", chain, source, delay);
      end
    end
  endtask

  initial begin
    string             report_path;
    int                longest;
    int                cycles;
    logic [63:0]       state;
    logic [CHAINS-1:0] sent [];
    logic [CHAINS-1:0] seen [];

    if (!$value$plusargs("chains=%s", report_path)) begin
      report_path = "build/place/scan_chains.txt";
    end
    read_report(report_path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = reported[chain] > longest ? reported[chain] : longest;
    end
    $display("chain report %s: longest chain %0d flops", report_path, longest);

    // shift a pseudo-random word into all chains
    longest += MARGIN;
    cycles = longest + WINDOW;
    sent = new[cycles];
    seen = new[cycles];
    state = 64'h9e37_79b9_7f4a_7c15;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state = next_state(state);
      sent[cycle] = state[CHAINS-1:0] ^ state[47:32];
    end
    $display("shifting %0d cycles at 100 MHz with test_mode and scan_en high", cycles);
    scan_in = sent[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      seen[cycle - 1] = scan_out;
      if (cycle < cycles) begin
        scan_in = sent[cycle];
      end
      if (cycle % 512 == 0) begin
        $display("  %0d cycles shifted", cycle);
      end
    end

    // measure each chain and compare with the report
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = find_delay(sent, seen, chain, chain, longest, inverted[chain]);
      if (measured[chain] == 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] does not return scan_in[%0d] within %0d cycles",
                       chain, chain, chain, longest));
        report_crossing(sent, seen, chain, longest);
      end else if (measured[chain] != reported[chain]) begin
        fail($sformatf("chain %0d: %0d flops measured, %0d reported", chain, measured[chain], reported[chain]));
      end else begin
        $display("chain %2d: %0d flops, %s, as reported", chain, measured[chain],
                 inverted[chain] ? "inverted" : "not inverted");
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains shift their own pattern with the reported lengths", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  end

endmodule
