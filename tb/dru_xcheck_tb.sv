// Reset X check testbench

`timescale 1ns / 1ps

module dru_xcheck_tb;

  import dru_pkg::*;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [7:0] ID_VALUE = 8'h44;
  localparam int BUSY_POLLS = 16;
  localparam int REPORTED_MAX = 10;
  localparam int ERRORS_MAX = 1000;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         color_valid = 1'b0;
  logic         color_ready;
  logic [127:0] color_data = 'x;
  logic         depth_valid = 1'b0;
  logic         depth_ready;
  logic [63:0]  depth_data = 'x;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [63:0]  out_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 'x;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [15:0]  scan_out;
  logic         bist_done;
  logic         bist_fail;

  dru dut (
    .clk           (clk),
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
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'bx),
    .scan_out      (scan_out),
    .bist_mode     (1'b0),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // clocks, ring_clk started at an offset so that its edges drift against clk
  always #0.421 clk = ~clk;

  initial begin
    #3.37;
    forever begin
      #5 ring_clk = ~ring_clk;
    end
  end

  // results
  int     errors = 0;
  int     unknowns = 0;
  string  first_error = "";
  longint samples = 0;
  longint cycle = 0;
  bit     checking = 1'b0;
  int     words_out = 0;
  int     mismatches = 0;
  int     ring_answers = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= REPORTED_MAX) begin
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    end
  endfunction

  // unknown outputs
  function automatic void check_known(input string name, input bit is_unknown, input string value);
    if (is_unknown) begin
      unknowns++;
      fail($sformatf("%s is unknown (%s)", name, value));
    end
  endfunction

  task automatic check_outputs();
    samples++;
    check_known("color_ready", $isunknown(color_ready), $sformatf("%b", color_ready));
    check_known("depth_ready", $isunknown(depth_ready), $sformatf("%b", depth_ready));
    check_known("out_valid", $isunknown(out_valid), $sformatf("%b", out_valid));
    check_known("ring_out_valid", $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
    check_known("bist_done", $isunknown(bist_done), $sformatf("%b", bist_done));
    check_known("bist_fail", $isunknown(bist_fail), $sformatf("%b", bist_fail));
    check_known("scan_out", $isunknown(scan_out), $sformatf("%h", scan_out));
    if (out_valid === 1'b1) begin
      check_known("out_data with out_valid high", $isunknown(out_data), $sformatf("%h", out_data));
    end
    if (ring_out_valid === 1'b1) begin
      check_known("ring_out_data with ring_out_valid high", $isunknown(ring_out_data), $sformatf("%h", ring_out_data));
    end
  endtask

  // Sample on the falling edges of both clocks, when every flop output has settled.
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      check_outputs();
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // ring frames, driven on falling ring_clk edges
  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] data,
                            output logic [7:0] answer);
    logic [7:0] frame [3];
    frame[0] = hop;
    frame[1] = command;
    frame[2] = data;
    for (int index = 0; index < 3; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("no byte on the ring after the frame %h %h %h", hop, command, data));
    end else begin
      ring_answers++;
    end
    answer = ring_out_data;
  endtask

  task automatic ring_traffic();
    logic [7:0] answer;

    // read the block identifier
    ring_frame(8'h00, {1'b0, REG_ID}, 8'h00, answer);
    if (answer !== ID_VALUE) begin
      fail($sformatf("ID reads %h, expected %h", answer, ID_VALUE));
    end

    // pass a frame on to the next node
    ring_frame(8'h02, {1'b0, REG_ID}, 8'h5a, answer);
    if (answer !== 8'h5a) begin
      fail($sformatf("a passing frame came out with %h, expected 5a", answer));
    end

    // apply the default settings and wait for the handshake to end
    ring_frame(8'h00, {1'b1, REG_CONTROL}, 8'h01, answer);
    for (int poll = 0; poll < BUSY_POLLS; poll++) begin
      ring_frame(8'h00, {1'b0, REG_CONTROL}, 8'h00, answer);
      if (answer === 8'h00) begin
        $display("[%0.3f ns] ring: ID read, frame passed, apply done after %0d polls", $realtime, poll + 1);
        return;
      end
    end
    fail($sformatf("busy still set after %0d polls, CONTROL reads %h", BUSY_POLLS, answer));
  endtask

  // case store, of which the first tile is sent
  localparam int MAX_TILES = 64;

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
    $display("case %s: sending the first of %0d tiles", folder, tiles);
  endtask

  // A word goes at the next rising edge when ready is high at the falling edge before it.
  task automatic send_color();
    for (int word = 0; word < COLOR_WORDS;) begin
      @(negedge clk);
      color_valid = 1'b1;
      color_data = color_store[word];
      if (color_ready === 1'b1) begin
        word++;
      end
    end
    @(negedge clk);
    color_valid = 1'b0;
    color_data = 'x;
  endtask

  task automatic send_depth();
    for (int word = 0; word < DEPTH_WORDS;) begin
      @(negedge clk);
      depth_valid = 1'b1;
      depth_data = depth_store[word];
      if (depth_ready === 1'b1) begin
        word++;
      end
    end
    @(negedge clk);
    depth_valid = 1'b0;
    depth_data = 'x;
  endtask

  task automatic collect_output();
    while (words_out < OUT_WORDS) begin
      @(negedge clk);
      if (out_valid === 1'b1) begin
        if (out_data !== expect_store[words_out] && !$isunknown(out_data)) begin
          mismatches++;
          fail($sformatf("output word %0d is %h, expected %h", words_out, out_data, expect_store[words_out]));
        end
        words_out++;
        if (words_out % 256 == 0) begin
          $display("[%0.3f ns] %0d output words", $realtime, words_out);
        end
      end
    end
  endtask

  initial begin
    string  folder;
    int     reset_ns;
    longint watchdog;

    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/single";
    end
    if (!$value$plusargs("reset_ns=%d", reset_ns)) begin
      reset_ns = 40;
    end
    if (!$value$plusargs("cycles=%d", watchdog)) begin
      watchdog = 40000;
    end
    load_case(folder);

    // hold both resets from the unknown start, then release them together
    #(reset_ns * 1ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("[%0.3f ns] both resets released after %0d ns, checking outputs", $realtime, reset_ns);

    // ring frames once the ring reset synchronizer has let go, then one tile on both streams
    fork
      begin
        repeat (3) @(posedge ring_clk);
        ring_traffic();
        fork
          send_color();
          send_depth();
          collect_output();
        join
      end
      begin
        wait (cycle >= watchdog || errors >= ERRORS_MAX);
        if (errors < ERRORS_MAX) begin
          fail($sformatf("watchdog after %0d cycles with %0d of %0d output words", cycle, words_out, OUT_WORDS));
        end else begin
          $display("stopped after %0d errors", errors);
        end
      end
    join_any
    disable fork;
    repeat (16) @(negedge clk);

    $display("SUMMARY samples=%0d unknown=%0d ring_answers=%0d words=%0d mismatches=%0d cycles=%0d",
             samples, unknowns, ring_answers, words_out, mismatches, cycle);
    if (errors == 0) begin
      $display("X CHECK PASS: no unknown output in %0d samples after reset", samples);
    end else begin
      $error("X CHECK FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  end

endmodule
