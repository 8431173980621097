// Scan capture testbench

`timescale 1ns / 1ps

module dru_capture_tb;

  import dru_pkg::*;

  localparam int CHAINS = 16;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [7:0] CONTROL_APPLY = 8'h01;
  localparam int BUSY_POLLS = 16;
  localparam int REPORTED_MAX = 12;
  localparam int MAX_TILES = 64;

  // mode pins and data inputs
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         color_valid = 1'b0;
  logic [127:0] color_data = '0;
  logic         depth_valid = 1'b0;
  logic [63:0]  depth_data = '0;
  logic         out_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic [15:0]  scan_in = '0;

  // outputs of the final netlist
  logic         color_ready;
  logic         depth_ready;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [15:0]  scan_out;
  logic         bist_done;
  logic         bist_fail;

  // clocks
  logic function_on = 1'b0;
  logic function_clk = 1'b0;
  logic function_ring_clk = 1'b0;
  logic scan_clocks = 1'b0;
  logic tester_clock = 1'b0;
  logic clk_pin;
  logic ring_clk_pin;

  // In scan both pins follow the one tester source through the same select, so neither leads the other.
  assign clk_pin = scan_clocks ? tester_clock : function_clk;
  assign ring_clk_pin = scan_clocks ? tester_clock : function_ring_clk;

  // The function clocks sleep in scan, since every time step of the simulator costs as much as a shift cycle.
  initial begin
    forever begin
      if (!function_on) begin
        function_clk = 1'b0;
        @(posedge function_on);
      end
      #0.421;
      function_clk = function_on ? ~function_clk : 1'b0;
    end
  end

  initial begin
    #3.37;
    forever begin
      if (!function_on) begin
        function_ring_clk = 1'b0;
        @(posedge function_on);
      end
      #5;
      function_ring_clk = function_on ? ~function_ring_clk : 1'b0;
    end
  end

  dru dut (
    .clk           (clk_pin),
    .rst_n         (rst_n),
    .color_valid   (color_valid),
    .color_ready   (color_ready),
    .color_data    (color_data),
    .depth_valid   (depth_valid),
    .depth_ready   (depth_ready),
    .depth_data    (depth_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .ring_clk      (ring_clk_pin),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // chain flops, flops outside the chains and macros, as the layout's chain list and netlists give them
  `include "capture_sizes.svh"

  logic [CHAIN_FLOPS-1:0] load_bits;
  logic [CHAIN_FLOPS-1:0] observed_bits;
  logic [HELD_FLOPS-1:0]  held_bits;

  `include "capture_record.svh"

  // chain list
  int chain_start [CHAINS];
  int chain_length [CHAINS];
  int longest;
  bit load_parity [CHAIN_FLOPS];
  bit unload_parity [CHAIN_FLOPS];
  int latches = 0;

  // results
  int    errors = 0;
  string first_error = "";
  int    record;
  int    words_out = 0;
  int    word_mismatches = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= REPORTED_MAX) begin
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    end
  endfunction

  // Read the element list and work out, for each flop, the inversions from scan_in and to scan_out.
  task automatic read_elements(input string path);
    int    file;
    string line;
    string kind;
    string clock;
    string name;
    int    chain;
    int    position;
    int    inverted;
    int    flops;
    int    parity [CHAINS];
    bit    pending [CHAINS];
    bit    ended [CHAINS];
    int    end_parity [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the chain element list %s", path));
      return;
    end
    flops = 0;
    for (int index = 0; index < CHAINS; index++) begin
      chain_length[index] = 0;
      chain_start[index] = -1;
      pending[index] = 1'b0;
      ended[index] = 1'b0;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%s %d %d %d %s %s", kind, chain, position, inverted, clock, name) != 6 ||
          chain < 0 || chain >= CHAINS || !(kind inside {"flop", "latch", "end"})) begin
        fail($sformatf("unparsed line in %s: %s", path, line));
        continue;
      end
      if (ended[chain]) begin
        fail($sformatf("chain %0d goes on after its end in %s", chain, path));
        continue;
      end
      pending[chain] ^= inverted[0];
      if (kind == "latch") begin
        latches++;
        continue;
      end
      if (kind == "end") begin
        end_parity[chain] = parity[chain] ^ 1 ^ pending[chain];
        ended[chain] = 1'b1;
        if (position != chain_length[chain]) begin
          fail($sformatf("chain %0d ends after %0d flops, %0d listed", chain, position, chain_length[chain]));
        end
        continue;
      end
      if (flops >= CHAIN_FLOPS) begin
        fail($sformatf("%s lists more than the %0d flops of the bench", path, CHAIN_FLOPS));
        break;
      end
      if (name != chain_flop_names[flops]) begin
        fail($sformatf("flop %0d of %s is %s, the bench was written for %s", flops, path, name, chain_flop_names[flops]));
      end
      if (chain_start[chain] < 0) begin
        chain_start[chain] = flops;
        parity[chain] = pending[chain];
      end else begin
        if (chain_start[chain] + chain_length[chain] != flops) begin
          fail($sformatf("the flops of chain %0d are not listed together in %s", chain, path));
        end
        parity[chain] ^= 1 ^ pending[chain];
      end
      if (position != chain_length[chain]) begin
        fail($sformatf("flop %s stands at %0d of chain %0d, listed %0d", name, chain_length[chain], chain, position));
      end
      pending[chain] = 1'b0;
      load_parity[flops] = parity[chain][0];
      chain_length[chain]++;
      flops++;
    end
    $fclose(file);
    if (flops != CHAIN_FLOPS) begin
      fail($sformatf("%s lists %0d flops, the bench was written for %0d", path, flops, CHAIN_FLOPS));
    end
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (!ended[index] || chain_length[index] == 0) begin
        fail($sformatf("chain %0d has no flops or no end in %s", index, path));
        continue;
      end
      longest = chain_length[index] > longest ? chain_length[index] : longest;
      for (int flop = chain_start[index]; flop < chain_start[index] + chain_length[index]; flop++) begin
        unload_parity[flop] = load_parity[flop] ^ end_parity[index][0];
      end
    end
    $display("chain list %s: %0d flops in %0d chains, longest %0d, %0d lockup latches", path, flops, CHAINS, longest,
             latches);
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

  logic [63:0] random_state;

  function automatic logic [63:0] random_word();
    random_state = next_state(random_state);
    return random_state;
  endfunction

  // Fill the chain flops with 0, with 1, or at random.
  task automatic make_pattern(input int pattern);
    logic [63:0] word;
    for (int flop = 0; flop < CHAIN_FLOPS; flop++) begin
      if (flop % 64 == 0) begin
        word = random_word();
      end
      load_bits[flop] = pattern == 0 ? 1'b0 : pattern == 1 ? 1'b1 : word[flop % 64];
    end
  endtask

  // Set the data inputs for the capture edge in the same way.
  task automatic drive_capture_inputs(input int pattern);
    logic [63:0] word [4];
    foreach (word[index]) begin
      word[index] = pattern == 0 ? '0 : pattern == 1 ? '1 : random_word();
    end
    color_valid = word[0][0];
    depth_valid = word[0][1];
    out_ready = word[0][2];
    ring_in_valid = word[0][3];
    bist_start = word[0][4];
    ring_in_data = word[0][15:8];
    color_data = {word[1], word[2]};
    depth_data = word[3];
  endtask

  // one pulse of the tester source on both clock pins
  task automatic tester_pulse();
    tester_clock = 1'b1;
    #5;
    tester_clock = 1'b0;
    #5;
  endtask

  // Shift one pattern in while the last capture comes out, and keep each flop's captured bit.
  task automatic shift(input bit unload);
    int   position;
    int   flop;
    logic value;
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = longest - 1 - cycle;
        value = 1'b0;
        if (position < chain_length[chain]) begin
          flop = chain_start[chain] + position;
          value = load_bits[flop] ^ load_parity[flop];
        end
        scan_in[chain] = value;
        if (unload && cycle < chain_length[chain]) begin
          flop = chain_start[chain] + chain_length[chain] - 1 - cycle;
          observed_bits[flop] = scan_out[chain] ^ unload_parity[flop];
        end
      end
      tester_pulse();
    end
  endtask

  // Record what the references need, then give the final netlist one capture edge.
  task automatic capture(input int pattern);
    scan_en = 1'b0;
    #10;
    drive_capture_inputs(pattern);
    #10;

    // state of every flop and macro as it stands before the capture edge
    read_held_flops();
    $fdisplay(record, "pattern %0d", pattern);
    $fdisplay(record, "inputs %b %b %b %b %b %h %h %h", color_valid, depth_valid, out_ready, ring_in_valid, bist_start,
              ring_in_data, color_data, depth_data);
    $fdisplay(record, "held %b", held_bits);
    $fdisplay(record, "load %b", load_bits);
    write_macros(record);
    #5;
    tester_pulse();
    #10;
    scan_en = 1'b1;
    #10;
  endtask

  // ring frames, driven on falling ring_clk edges
  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] data,
                            output logic [7:0] answer);
    logic [7:0] frame [3];
    frame[0] = hop;
    frame[1] = command;
    frame[2] = data;
    for (int index = 0; index < 3; index++) begin
      @(negedge function_ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge function_ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    answer = ring_out_data;
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("no byte on the ring after the frame %h %h %h", hop, command, data));
    end
  endtask

  // apply the default settings over the ring and wait for the handshake to end
  task automatic apply_settings();
    logic [7:0] answer;
    ring_frame(8'h00, {1'b1, REG_CONTROL}, CONTROL_APPLY, answer);
    for (int poll = 0; poll < BUSY_POLLS; poll++) begin
      ring_frame(8'h00, {1'b0, REG_CONTROL}, 8'h00, answer);
      if (answer === 8'h00) begin
        $display("[%0.3f ns] settings applied after %0d polls", $realtime, poll + 1);
        return;
      end
    end
    fail($sformatf("busy still set after %0d polls, CONTROL reads %h", BUSY_POLLS, answer));
  endtask

  // first tile of the case
  logic [127:0] color_store [MAX_TILES * COLOR_WORDS];
  logic [63:0]  depth_store [MAX_TILES * DEPTH_WORDS];
  logic [63:0]  expect_store [MAX_TILES * OUT_WORDS];
  logic [47:0]  settings_store [MAX_TILES];

  task automatic load_case(input string folder);
    logic [31:0] meta [1];
    int          tiles;
    meta[0] = '0;
    $readmemh({folder, "/meta.hex"}, meta, 0, 0);
    tiles = int'(meta[0]);
    if (tiles < 1 || tiles > MAX_TILES) begin
      fail($sformatf("case %s is missing or holds %0d tiles", folder, tiles));
      return;
    end
    $readmemh({folder, "/color.hex"}, color_store, 0, tiles * COLOR_WORDS - 1);
    $readmemh({folder, "/depth.hex"}, depth_store, 0, tiles * DEPTH_WORDS - 1);
    $readmemh({folder, "/expect.hex"}, expect_store, 0, tiles * OUT_WORDS - 1);
    $readmemh({folder, "/cfg.hex"}, settings_store, 0, tiles - 1);
    if (settings_store[0] !== 48'h04_10_0400_02_40) begin
      fail($sformatf("the first tile of %s does not use the default settings", folder));
    end
  endtask

  // A word goes at the next rising edge when ready is high at the falling edge before it.
  task automatic send_color(input int words);
    for (int word = 0; word < words;) begin
      @(negedge function_clk);
      color_valid = 1'b1;
      color_data = color_store[word];
      if (color_ready === 1'b1) begin
        word++;
      end
    end
    @(negedge function_clk);
    color_valid = 1'b0;
  endtask

  task automatic send_depth(input int words);
    for (int word = 0; word < words;) begin
      @(negedge function_clk);
      depth_valid = 1'b1;
      depth_data = depth_store[word];
      if (depth_ready === 1'b1) begin
        word++;
      end
    end
    @(negedge function_clk);
    depth_valid = 1'b0;
  endtask

  task automatic collect_output();
    while (words_out < OUT_WORDS) begin
      @(negedge function_clk);
      if (out_valid === 1'b1) begin
        if (out_data !== expect_store[words_out]) begin
          word_mismatches++;
          fail($sformatf("output word %0d after scan is %h, expected %h", words_out, out_data, expect_store[words_out]));
        end
        words_out++;
        if (words_out % 256 == 0) begin
          $display("[%0.3f ns] %0d output words after scan", $realtime, words_out);
        end
      end
    end
  endtask

  // Run a step, or fail when it takes more than the given number of clk cycles.
  task automatic watchdog(input int cycles, input string step);
    repeat (cycles) @(negedge function_clk);
    fail($sformatf("%s not done within %0d clk cycles", step, cycles));
  endtask

  initial begin
    string  elements;
    string  folder;
    int     patterns;
    longint seed;
    string  record_path;

    if (!$value$plusargs("elements=%s", elements)) begin
      elements = "build/sim/capture/scan_elements.txt";
    end
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/single";
    end
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 32;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("record=%s", record_path)) begin
      fail("no +record given");
    end
    if (patterns < 2) begin
      fail($sformatf("%0d patterns leave out all zeros or all ones", patterns));
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
    read_elements(elements);
    record = $fopen(record_path, "w");
    if (record == 0) begin
      fail($sformatf("cannot write the record %s", record_path));
    end
    load_case(folder);
    $display("%0d flops outside the chains and %0d macros recorded, %0d flops of the final netlist outside the reference",
             HELD_COUNT, MACRO_COUNT, SPARE_FLOPS);

    // function mode from reset, with the settings applied and the first tile half sent
    function_on = 1'b1;
    #40;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge function_ring_clk);
    apply_settings();
    fork
      send_color(COLOR_WORDS / 2);
      send_depth(DEPTH_WORDS);
      watchdog(20000, "the first half tile");
    join_any
    disable fork;
    repeat (200) @(negedge function_clk);
    $display("[%0.3f ns] function mode: %0d color and %0d depth words taken, a tile in flight", $realtime,
             COLOR_WORDS / 2, DEPTH_WORDS);

    // Enter scan as the integration notes give it: tester clocks, then test_mode, then scan_en.
    color_valid = 1'b0;
    depth_valid = 1'b0;
    function_on = 1'b0;
    #20;
    scan_clocks = 1'b1;
    #20;
    test_mode = 1'b1;
    #20;
    scan_en = 1'b1;
    #20;
    $display("[%0.3f ns] scan entered, %0d patterns of %0d shift cycles", $realtime, patterns, longest);

    // patterns, each shifted in while the last capture shifts out
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      if (pattern < patterns) begin
        make_pattern(pattern);
      end else begin
        load_bits = '0;
      end
      observed_bits = 'x;
      shift(pattern > 0);
      if (pattern > 0) begin
        $fdisplay(record, "observed %0d %b", pattern - 1, observed_bits);
      end
      if (pattern < patterns) begin
        capture(pattern);
        $display("[%0.3f ns] pattern %0d shifted in and captured", $realtime, pattern);
      end
    end
    $fdisplay(record, "end %0d", patterns);
    $fclose(record);

    // Leave scan: scan_en, then test_mode, then the function clocks, then both resets.
    scan_en = 1'b0;
    #20;
    test_mode = 1'b0;
    #20;
    scan_clocks = 1'b0;
    function_on = 1'b1;
    drive_capture_inputs(0);
    out_ready = 1'b1;
    #20;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("[%0.3f ns] scan left, both resets released", $realtime);
    repeat (3) @(posedge function_ring_clk);
    apply_settings();
    fork
      begin
        fork
          send_color(COLOR_WORDS);
          send_depth(DEPTH_WORDS);
          collect_output();
        join
      end
      watchdog(60000, "the tile after scan");
    join_any
    disable fork;

    // report
    $display("SUMMARY patterns=%0d words=%0d word_mismatches=%0d", patterns, words_out, word_mismatches);
    if (words_out != OUT_WORDS) begin
      fail($sformatf("%0d of %0d output words after scan", words_out, OUT_WORDS));
    end
    if (errors == 0) begin
      $display("SCAN CAPTURE RECORDED: %0d patterns in %s, tile after scan matches", patterns, record_path);
    end else begin
      $error("SCAN CAPTURE FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  end

endmodule
