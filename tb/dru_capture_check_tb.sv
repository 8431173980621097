// Scan capture expectation and judgment

`timescale 1ns / 1ps

module dru_capture_check_tb;

  localparam int REPORTED_MAX = 12;

  // inputs of both references, held in the capture mode
  logic         color_valid = 1'b0;
  logic [127:0] color_data = '0;
  logic         depth_valid = 1'b0;
  logic [63:0]  depth_data = '0;
  logic         out_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         bist_start = 1'b0;
  logic         first_clk = 1'b0;
  logic         first_ring_clk = 1'b0;
  logic         second_clk = 1'b0;
  logic         second_ring_clk = 1'b0;

  // The synthesized netlist twice: one takes the capture edge of clk before that of ring_clk, the other after it.
  dru_reference reference_clk_first (
    .clk           (first_clk),
    .rst_n         (1'b1),
    .color_valid   (color_valid),
    .color_ready   (),
    .color_data    (color_data),
    .depth_valid   (depth_valid),
    .depth_ready   (),
    .depth_data    (depth_data),
    .out_valid     (),
    .out_ready     (out_ready),
    .out_data      (),
    .ring_clk      (first_ring_clk),
    .ring_rst_n    (1'b1),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(),
    .ring_out_data (),
    .test_mode     (1'b1),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (),
    .bist_mode     (1'b0),
    .bist_start    (bist_start),
    .bist_done     (),
    .bist_fail     ()
  );

  dru_reference reference_ring_first (
    .clk           (second_clk),
    .rst_n         (1'b1),
    .color_valid   (color_valid),
    .color_ready   (),
    .color_data    (color_data),
    .depth_valid   (depth_valid),
    .depth_ready   (),
    .depth_data    (depth_data),
    .out_valid     (),
    .out_ready     (out_ready),
    .out_data      (),
    .ring_clk      (second_ring_clk),
    .ring_rst_n    (1'b1),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(),
    .ring_out_data (),
    .test_mode     (1'b1),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (),
    .bist_mode     (1'b0),
    .bist_start    (bist_start),
    .bist_done     (),
    .bist_fail     ()
  );

  // chain flops, flops outside the chains and macros of the record
  `include "capture_sizes.svh"

  logic [CHAIN_FLOPS-1:0] load_bits;
  logic [CHAIN_FLOPS-1:0] observed_bits;
  logic [HELD_FLOPS-1:0]  held_bits;
  logic                   expect_clk_first [CHAIN_FLOPS];
  logic                   expect_ring_first [CHAIN_FLOPS];

  `include "capture_check.svh"

  // results
  int     errors = 0;
  string  first_error = "";
  longint judged = 0;
  longint masked = 0;
  longint strict_bits = 0;
  longint crossing_timed = 0;
  longint crossing_other = 0;
  longint mismatches = 0;
  int     masked_by_group [GROUPS];
  int     timed_by_group [GROUPS];
  int     other_by_group [GROUPS];
  int     macro_unknown_bits [MACRO_COUNT];
  int     macro_unknown_edges [MACRO_COUNT];

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= REPORTED_MAX) begin
      $display("ERROR %s", message);
    end
  endfunction

  // read one macro's heading
  task automatic read_macro_line(input int file, input int macro);
    int index;
    if ($fscanf(file, " macro %d", index) != 1 || index != macro) begin
      fail($sformatf("record has no macro %0d where expected", macro));
    end
  endtask

  // Count the unknown bits of a macro's read register, the source of most masked bits.
  task automatic note_macro(input int macro, input int unknown);
    if (unknown > 0) begin
      macro_unknown_bits[macro] += unknown;
      macro_unknown_edges[macro]++;
    end
  endtask

  function automatic int unknown_bits(input logic [255:0] value);
    int count = 0;
    for (int index = 0; index < 256; index++) begin
      count += $isunknown(value[index]) ? 1 : 0;
    end
    return count;
  endfunction

  // Read one pattern into both references, and give each one capture edge in its clock order.
  task automatic capture(input int file, input int pattern);
    logic valid [5];
    if ($fscanf(file, " inputs %b %b %b %b %b %h %h %h", valid[0], valid[1], valid[2], valid[3], valid[4], ring_in_data,
                color_data, depth_data) != 8) begin
      fail($sformatf("record of pattern %0d has no inputs", pattern));
    end
    {color_valid, depth_valid, out_ready, ring_in_valid, bist_start} = {valid[0], valid[1], valid[2], valid[3], valid[4]};
    if ($fscanf(file, " held %b", held_bits) != 1 || $fscanf(file, " load %b", load_bits) != 1) begin
      fail($sformatf("record of pattern %0d has no held or loaded state", pattern));
    end
    load_references();
    read_macros(file);
    #5;

    // Each flop takes values from before the edge in its own domain, and the order decides the crossings.
    first_clk = 1'b1;
    second_ring_clk = 1'b1;
    #1;
    first_ring_clk = 1'b1;
    second_clk = 1'b1;
    #4;
    first_clk = 1'b0;
    first_ring_clk = 1'b0;
    second_clk = 1'b0;
    second_ring_clk = 1'b0;
    #5;
    read_expectations();
  endtask

  // A flop on clk is timed against ring_clk values from before the edge, and a flop on ring_clk against clk values from before it.
  task automatic judge(input int pattern, input int flop, input logic captured);
    logic timed;
    logic other;
    int   group;
    timed = flop_on_ring[flop] ? expect_ring_first[flop] : expect_clk_first[flop];
    other = flop_on_ring[flop] ? expect_clk_first[flop] : expect_ring_first[flop];
    group = flop_group[flop];
    judged++;
    if ($isunknown(timed) || $isunknown(other)) begin
      masked++;
      masked_by_group[group]++;
    end else if (timed === other) begin
      strict_bits++;
      if (captured !== timed) begin
        mismatches++;
        fail($sformatf("pattern %0d: %s captured %b, expected %b", pattern, chain_flop_names[flop], captured, timed));
      end
    end else if (captured === timed) begin
      crossing_timed++;
      timed_by_group[group]++;
    end else if (captured === other) begin
      crossing_other++;
      other_by_group[group]++;
    end else begin
      mismatches++;
      fail($sformatf("pattern %0d: %s captured %b, expected %b or %b by the clock order", pattern,
                     chain_flop_names[flop], captured, timed, other));
    end
  endtask

  initial begin
    string record_path;
    string word;
    int    file;
    int    pattern;
    int    observed_pattern;
    int    patterns;
    int    expected_patterns;
    real   mask_limit;
    real   masked_share;

    if (!$value$plusargs("record=%s", record_path)) begin
      fail("no +record given");
    end
    if (!$value$plusargs("patterns=%d", expected_patterns)) begin
      fail("no +patterns given");
    end
    if (!$value$plusargs("mask_limit=%f", mask_limit)) begin
      fail("no +mask_limit given");
    end
    file = $fopen(record_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the record %s", record_path));
      $error("SCAN CAPTURE FAIL: %0d errors, first: %s", errors, first_error);
      $finish;
    end
    $display("record %s: %0d chain flops, %0d held flops, %0d macros, %0d register groups", record_path, CHAIN_FLOPS,
             HELD_COUNT, MACRO_COUNT, GROUPS);

    // Wait for the macro models to clear their arrays, which they do at time 0.
    #10;

    // Each pattern's state comes first, and its captured bits follow once the next pattern has shifted in.
    patterns = 0;
    forever begin
      if ($fscanf(file, " %s %d", word, pattern) != 2) begin
        fail("record ends without its end line");
        break;
      end
      if (word == "end") begin
        break;
      end
      if (word != "pattern" || pattern != patterns) begin
        fail($sformatf("record has '%s %0d' where pattern %0d should start", word, pattern, patterns));
        break;
      end
      capture(file, pattern);
      if ($fscanf(file, " observed %d %b", observed_pattern, observed_bits) != 2 || observed_pattern != pattern) begin
        fail($sformatf("record has no captured bits of pattern %0d", pattern));
        break;
      end
      for (int flop = 0; flop < CHAIN_FLOPS; flop++) begin
        judge(pattern, flop, observed_bits[flop]);
      end
      patterns++;
      $display("pattern %0d: %0d bits judged, %0d mismatches, %0d masked, %0d crossing bits", pattern, judged,
               mismatches, masked, crossing_timed + crossing_other);
    end
    $fclose(file);

    // report
    $display("SUMMARY patterns=%0d judged=%0d strict=%0d crossing_timed=%0d crossing_other=%0d masked=%0d mismatches=%0d",
             patterns, judged, strict_bits, crossing_timed, crossing_other, masked, mismatches);
    for (int group = 0; group < GROUPS; group++) begin
      if (masked_by_group[group] > 0) begin
        $display("masked: register %s, %0d bits", group_names[group], masked_by_group[group]);
      end
    end
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      if (macro_unknown_edges[macro] > 0) begin
        $display("masked: macro %s, its read register held %0d unknown bits over %0d capture edges", macro_names[macro],
                 macro_unknown_bits[macro], macro_unknown_edges[macro]);
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (timed_by_group[group] + other_by_group[group] > 0) begin
        $display("crossing: register %s, %0d bits differ between the clock orders, %0d captured as timed, %0d in the other order",
                 group_names[group], timed_by_group[group] + other_by_group[group], timed_by_group[group],
                 other_by_group[group]);
      end
    end
    masked_share = judged > 0 ? 100.0 * masked / judged : 100.0;
    $display("masked share %0.4f%% of %0d bits, limit %0.4f%%", masked_share, judged, mask_limit);
    if (patterns != expected_patterns) begin
      fail($sformatf("record holds %0d patterns, expected %0d", patterns, expected_patterns));
    end
    if (judged != longint'(patterns) * CHAIN_FLOPS) begin
      fail($sformatf("%0d bits judged, expected %0d", judged, longint'(patterns) * CHAIN_FLOPS));
    end
    if (masked_share > mask_limit) begin
      fail($sformatf("masked share %0.4f%% above the limit of %0.4f%%", masked_share, mask_limit));
    end
    if (errors == 0) begin
      $display("SCAN CAPTURE PASS: %0d patterns, %0d bits judged, %0d masked, %0d crossing bits in either clock order",
               patterns, judged, masked, crossing_timed + crossing_other);
    end else begin
      $error("SCAN CAPTURE FAIL: %0d errors, %0d mismatches, first: %s", errors, mismatches, first_error);
    end
    $finish;
  end

endmodule
