// DRU top-level testbench

module dru_tb;

  import dru_pkg::*;

  // store size
  localparam int MAX_TILES = 64;
  localparam int SETTINGS_BITS = 48;

  // tile k goes through label buffer L[k mod 3] counted from rst_n
  localparam int LABEL_BUFFERS = 3;

  // ring registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_COLOR_WEIGHT = 7'h02;
  localparam logic [6:0] REG_WIDTH = 7'h06;
  localparam logic [6:0] REG_BLEND = 7'h07;
  localparam logic [6:0] REG_CU_MAX = 7'h08;
  localparam logic [6:0] REG_TILES_OUT = 7'h09;
  localparam logic [6:0] REG_REVISION = 7'h0a;
  localparam logic [6:0] REG_BIST_STATUS0 = 7'h10;
  localparam logic [6:0] REG_BIST_STATUS1 = 7'h11;
  localparam logic [6:0] REG_BIST_STATUS2 = 7'h12;
  localparam logic [6:0] REG_BIST_RESULT = 7'h13;
  localparam logic [7:0] ID_VALUE = 8'h44;
  // REVISION holds the layout revision in bits 6:4 and the lane count in bits 2:0
  localparam logic [2:0] LAYOUT_REVISION = 3'd2;
  localparam logic [7:0] REVISION_VALUE = {1'b0, LAYOUT_REVISION, 1'b0, 3'(LANES)};
  localparam logic [7:0] CONTROL_APPLY = 8'h01;
  localparam logic [7:0] CONTROL_SNAPSHOT = 8'h02;

  // limits of the specification
  localparam int TILE_LANE_CYCLES_MAX = 19200;
  localparam int CENTER_UPDATE_MAX = 40;
  localparam int BIST_CYCLES_MAX = 12000;

  // A center update reads the 16 labels of every lane one a cycle before it divides, and a
  // BIST run is two backgrounds of ten March C- operations on each of 256 words.
  localparam int CENTER_UPDATE_MIN = 16;
  localparam int BIST_CYCLES_MIN = 2 * 10 * 256;

  // ring handshake polling
  localparam int BUSY_POLLS = 16;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         color_valid = 1'b0;
  logic         color_ready;
  logic [127:0] color_data = '0;
  logic         depth_valid = 1'b0;
  logic         depth_ready;
  logic [63:0]  depth_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [63:0]  out_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // run options
  string test_name = "workload";
  string case_root = "tests/cases";
  string stuck_pattern = "";
  real   clk_period_ns = 0.8417;
  int    clk_period_ps = 842;
  int    seed = 1;

  // results
  int    errors = 0;
  string first_error = "";
  int    mismatches = 0;
  int    words_checked = 0;
  int    tiles_checked = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit    finished = 1'b0;

  // case store
  logic [127:0]             color_store [MAX_TILES * COLOR_WORDS];
  logic [63:0]              depth_store [MAX_TILES * DEPTH_WORDS];
  logic [63:0]              expect_store [MAX_TILES * OUT_WORDS];
  logic [SETTINGS_BITS-1:0] settings_store [MAX_TILES];
  cfg_t                     tile_settings [MAX_TILES];
  string                    tile_label [MAX_TILES];
  int                       tiles_loaded = 0;

  // stream plan
  typedef struct packed {
    int tile;
    bit lead;
  } plan_entry_t;

  plan_entry_t color_plan [$];
  int          depth_plan [$];
  int          expected_tiles [$];
  int          stream_generation = 0;
  int          color_tiles_started = 0;
  int          color_tiles_accepted = 0;
  int          color_words_accepted = 0;
  int          depth_tiles_planned = 0;
  int          depth_tiles_loaded = 0;
  int          tiles_done = 0;
  longint      tile_end_cycles [$];

  // stream knobs
  int color_gap_percent = 0;
  int color_gap_max = 1;
  int depth_gap_percent = 0;
  int depth_gap_max = 1;
  int tile_pause_max = 0;
  int out_ready_percent = 100;
  bit offer_idle = 1'b0;
  bit random_inputs = 1'b0;

  // output stalls, each started once when its word is accepted
  typedef struct packed {
    int tile;
    int word;
    int length;
  } stall_t;

  stall_t stall_plan [$];
  int     stall_remaining = 0;

  // label buffer whose stuck read bit must show in the output of its tiles
  int corrupt_buffer = -1;

  // settings model
  cfg_t pending_settings = CFG_DEFAULT;
  cfg_t shadow_settings = CFG_DEFAULT;
  int   applies = 0;
  bit   busy_write_test = 1'b0;
  bit   busy_write_done = 1'b0;
  int   snapshot_test_tile = -1;
  bit   snapshot_test_done = 1'b0;
  bit   ring_reset_before_tiles = 1'b0;
  int   ring_resets = 0;

  // reset state
  bit clk_reset_seen = 1'b0;
  time clk_reset_time = 0;
  bit ring_reset_seen = 1'b0;

  // ring access
  bit ring_lock = 1'b0;

  // reporting

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 12) begin
      $display("[cycle %0d] ERROR %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("SUMMARY test=%s tiles=%0d words=%0d mismatches=%0d errors=%0d cycles=%0d",
             test_name, tiles_checked, words_checked, mismatches, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %s", first_error);
    end
    $finish;
  endtask

  // clocks, cycle count and watchdog

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period_ps = int'(clk_period_ns * 1000.0);
    forever begin
      #(clk_period_ns * 0.5 * 1ns) clk = ~clk;
    end
  end

  // start the ring clock at an offset so that its edges drift against clk
  localparam realtime RING_CLK_OFFSET = 3.37ns;
  localparam realtime RING_CLK_HALF_PERIOD = 5ns;

  initial begin
    #(RING_CLK_OFFSET);
    forever begin
      #(RING_CLK_HALF_PERIOD) ring_clk = ~ring_clk;
    end
  end

  // Keep the time and period of the last rising clk edge. The period is measured, because the
  // simulator rounds the half period to its time precision.
  realtime clk_rise_time = 0;
  realtime clk_rise_period = 1ns;

  always @(posedge clk) begin
    clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles && !finished) begin
      fail($sformatf("watchdog expired after %0d cycles with %0d tiles still expected",
                     cycle, expected_tiles.size()));
      finish_run();
    end
  end

  // case files

  function automatic cfg_t unpack_settings(input logic [SETTINGS_BITS-1:0] word);
    cfg_t settings;
    settings.color_weight = word[47:40];
    settings.space_weight = word[39:32];
    settings.threshold = word[31:16];
    settings.width = word[10:8];
    settings.blend = word[7:0];
    return settings;
  endfunction

  task automatic load_case(input string name, output int base, output int count);
    string folder;
    logic [31:0] meta [4];
    folder = {case_root, "/", name};
    meta[0] = '0;
    $readmemh({folder, "/meta.hex"}, meta, 0, 0);
    count = int'(meta[0]);
    base = tiles_loaded;
    if (count < 1 || base + count > MAX_TILES) begin
      fail($sformatf("case %s is missing or holds %0d tiles", folder, count));
      count = 0;
      return;
    end

    $readmemh({folder, "/color.hex"}, color_store, base * COLOR_WORDS, (base + count) * COLOR_WORDS - 1);
    $readmemh({folder, "/depth.hex"}, depth_store, base * DEPTH_WORDS, (base + count) * DEPTH_WORDS - 1);
    $readmemh({folder, "/expect.hex"}, expect_store, base * OUT_WORDS, (base + count) * OUT_WORDS - 1);
    $readmemh({folder, "/cfg.hex"}, settings_store, base, base + count - 1);

    for (int tile = base; tile < base + count; tile++) begin
      tile_settings[tile] = unpack_settings(settings_store[tile]);
      tile_label[tile] = $sformatf("%s tile %0d", name, tile - base);
    end
    tiles_loaded += count;
    $display("loaded case %s: %0d tiles", name, count);
  endtask

  // ring driver

  // take the ring; inputs change on falling ring_clk edges, the node samples on rising ones
  task automatic ring_acquire();
    @(negedge ring_clk);
    while (ring_lock) begin
      @(negedge ring_clk);
    end
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  // send one frame from a falling ring_clk edge; return on the falling edge after byte 2 was taken
  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] data,
                            input bit gaps);
    logic [7:0] frame [3];
    frame[0] = hop;
    frame[1] = command;
    frame[2] = data;
    for (int index = 0; index < 3; index++) begin
      if (gaps && index > 0) begin
        repeat ($urandom_range(2)) begin
          ring_in_valid = 1'b0;
          ring_in_data = 8'($urandom);
          @(negedge ring_clk);
        end
      end
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [7:0] value, input bit gaps);
    ring_frame(8'h00, {1'b1, address}, value, gaps);
  endtask

  // read a register; the answer is on ring_out from the edge that took byte 2
  task automatic ring_read(input logic [6:0] address, output logic [7:0] value);
    ring_frame(8'h00, {1'b0, address}, 8'($urandom), 1'b0);
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("no answer on the ring to a read of 0x%02h", address));
    end
    value = ring_out_data;
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [7:0] expected, input string name);
    logic [7:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %s (0x%02h) reads 0x%02h, expected 0x%02h", name, address, value, expected));
    end
  endtask

  // poll CONTROL until busy clears
  task automatic wait_not_busy(input bit busy_expected_first);
    logic [7:0] value;
    for (int poll = 0; poll < BUSY_POLLS; poll++) begin
      ring_read(REG_CONTROL, value);
      if (value[7:1] !== 7'd0) begin
        fail($sformatf("CONTROL reads 0x%02h, bits 7:1 must read 0", value));
      end
      if (poll == 0 && busy_expected_first && value[0] !== 1'b1) begin
        fail("busy reads 0 straight after a handshake was started");
      end
      if (value[0] === 1'b0) begin
        return;
      end
    end
    fail($sformatf("busy still set after %0d polls", BUSY_POLLS));
  endtask

  // settings over the ring

  function automatic logic [7:0] shadow_byte(input cfg_t settings, input int index);
    case (index)
      0: return settings.color_weight;
      1: return settings.space_weight;
      2: return settings.threshold[7:0];
      3: return settings.threshold[15:8];
      4: return {5'd0, settings.width};
      default: return settings.blend;
    endcase
  endfunction

  // write the shadow registers that differ; WIDTH gets junk in bits 7:3, which the node drops
  task automatic write_shadow(input cfg_t settings);
    for (int index = 0; index < 6; index++) begin
      if (shadow_byte(settings, index) !== shadow_byte(shadow_settings, index)) begin
        if (index == 4) begin
          ring_write(REG_WIDTH, {5'($urandom), settings.width}, 1'b1);
        end else begin
          ring_write(7'(REG_COLOR_WEIGHT + index), shadow_byte(settings, index), 1'b1);
        end
      end
    end
    shadow_settings = settings;
  endtask

  task automatic expect_shadow(input cfg_t settings, input string when);
    for (int index = 0; index < 6; index++) begin
      expect_register(7'(REG_COLOR_WEIGHT + index), shadow_byte(settings, index),
                      $sformatf("shadow %0d %s", index, when));
    end
  endtask

  // apply a setting and wait for busy to clear
  task automatic apply_settings(input cfg_t settings);
    ring_acquire();
    write_shadow(settings);
    ring_write(REG_CONTROL, CONTROL_APPLY, 1'b0);

    // write a shadow register in the cycle after the apply, while busy
    if (busy_write_test && !busy_write_done) begin
      ring_write(REG_COLOR_WEIGHT, settings.color_weight ^ 8'h33, 1'b0);
      wait_not_busy(1'b0);
      expect_register(REG_COLOR_WEIGHT, settings.color_weight, "COLOR_WEIGHT after a write while busy");
      busy_write_done = 1'b1;
      $display("[cycle %0d] write while busy checked", cycle);
    end else begin
      wait_not_busy(1'b1);
    end

    pending_settings = shadow_settings;
    applies++;
    ring_release();
  endtask

  task automatic snapshot(output logic [7:0] center_update, output logic [7:0] tiles_out);
    ring_acquire();
    ring_write(REG_CONTROL, CONTROL_SNAPSHOT, 1'b0);
    wait_not_busy(1'b1);
    ring_read(REG_CU_MAX, center_update);
    ring_read(REG_TILES_OUT, tiles_out);
    ring_release();
  endtask

  // change COLOR_WEIGHT and take a snapshot, which must not apply it
  task automatic snapshot_must_not_apply();
    logic [7:0] center_update;
    logic [7:0] tiles_out;
    cfg_t changed;
    changed = shadow_settings;
    changed.color_weight = pending_settings.color_weight ^ 8'h5a;
    ring_acquire();
    write_shadow(changed);
    ring_release();
    snapshot(center_update, tiles_out);
    snapshot_test_done = 1'b1;
    $display("[cycle %0d] snapshot with a changed shadow set taken, CU_MAX %0d, TILES_OUT %0d",
             cycle, center_update, tiles_out);
  endtask

  // forget the label buffer and accumulator writes made before the clk side was last reset
  always @(posedge rst_n) begin
    label_buffer_trace::maps.delete();
    label_buffer_trace::words = '{default: 0};
    accumulator_trace::writes = '{default: '{default: 0}};
  end

  // check that the label maps since rst_n went into L0, L1 and L2 in turn, each map whole
  function automatic void check_label_rotation(input int tiles_since_reset);
    int maps;
    int expected;
    int errors_before;
    errors_before = errors;
    maps = label_buffer_trace::maps.size();
    if (maps != tiles_since_reset) begin
      fail($sformatf("%0d label maps were written for %0d tiles", maps, tiles_since_reset));
    end
    for (int tile = 0; tile < maps; tile++) begin
      if (label_buffer_trace::maps[tile] != tile % LABEL_BUFFERS) begin
        fail($sformatf("label buffers out of rotation: tile %0d after rst_n went into L%0d, expected L%0d",
                       tile, label_buffer_trace::maps[tile], tile % LABEL_BUFFERS));
        return;
      end
    end
    for (int buffer = 0; buffer < LABEL_BUFFERS; buffer++) begin
      expected = (2 ** LABEL_AW) * ((tiles_since_reset + LABEL_BUFFERS - 1 - buffer) / LABEL_BUFFERS);
      if (label_buffer_trace::words[buffer] != expected) begin
        fail($sformatf("label buffer L%0d took %0d words, expected %0d", buffer, label_buffer_trace::words[buffer],
                       expected));
      end
    end
    if (errors == errors_before) begin
      $display("[cycle %0d] label maps of %0d tiles went into L0, L1 and L2 in turn", cycle, maps);
    end
  endfunction

  // Check that each accumulator register file took one write for each pixel of its lane in
  // iterations 0 to 2 of every tile since rst_n, and none in the last iteration, which only labels.
  function automatic void check_accumulator_writes(input int tiles_since_reset);
    string sums [2];
    int pixels;
    int expected;
    int errors_before;
    sums = '{"AC", "AP"};
    errors_before = errors;
    for (int lane = 0; lane < LANES; lane++) begin
      pixels = (TILE * TILE - lane + LANES - 1) / LANES;
      expected = tiles_since_reset * pixels * (ITERATIONS - 1);
      for (int sum = 0; sum < 2; sum++) begin
        if (accumulator_trace::writes[sum][lane] != expected) begin
          fail($sformatf("accumulator %s%0d took %0d writes in %0d tiles, expected %0d", sums[sum], lane,
                         accumulator_trace::writes[sum][lane], tiles_since_reset, expected));
        end
      end
    end
    if (errors == errors_before) begin
      $display("[cycle %0d] accumulators of %0d lanes took %0d writes a tile in iterations 0 to %0d", cycle, LANES,
               2 * TILE * TILE * (ITERATIONS - 1), ITERATIONS - 2);
    end
  endfunction

  // check the final snapshot, the label buffers and the accumulators against the tiles seen since rst_n
  task automatic check_status(input int tiles_since_reset, input bit print_figure);
    logic [7:0] center_update;
    logic [7:0] tiles_out;
    check_label_rotation(tiles_since_reset);
    check_accumulator_writes(tiles_since_reset);
    snapshot(center_update, tiles_out);
    if (print_figure) begin
      $display("FIGURE center_update_cycles %0d", center_update);
    end
    if (tiles_out !== 8'(tiles_since_reset)) begin
      fail($sformatf("TILES_OUT reads %0d after %0d tiles", tiles_out, tiles_since_reset));
    end
    if (int'(center_update) < CENTER_UPDATE_MIN || int'(center_update) > CENTER_UPDATE_MAX) begin
      fail($sformatf("CU_MAX reads %0d, expected %0d to %0d", center_update, CENTER_UPDATE_MIN, CENTER_UPDATE_MAX));
    end
  endtask

  // reset the ring at a swept time into an apply of the setting in force, which leaves the
  // pending set the same whether the clk side took the request or not
  task automatic ring_reset_during_apply();
    int step;
    step = ring_resets % 14;
    ring_acquire();
    write_shadow(pending_settings);
    ring_write(REG_CONTROL, CONTROL_APPLY, 1'b0);
    #(step * 5ns + $urandom_range(4999) * 1ps);
    ring_reset();

    // read ID in a frame from the third rising edge, the first that the node takes
    expect_register(REG_ID, ID_VALUE, "ID in a frame from the third ring_clk edge after ring_rst_n");
    expect_register(REG_CONTROL, 8'h00, "CONTROL after ring_rst_n");
    if (ring_resets == 0) begin
      expect_shadow(CFG_DEFAULT, "after ring_rst_n");
      expect_register(REG_CU_MAX, 8'h00, "CU_MAX after ring_rst_n");
      expect_register(REG_TILES_OUT, 8'h00, "TILES_OUT after ring_rst_n");
    end else begin
      expect_register(REG_COLOR_WEIGHT, CFG_DEFAULT.color_weight, "COLOR_WEIGHT after ring_rst_n");
    end
    ring_release();
    ring_resets++;
  endtask

  // ring monitor: every byte must leave exactly one ring cycle after it arrived

  int         ring_high_edges = 0;
  int         ring_position = 0;
  logic [7:0] ring_frame_hop = '0;
  logic [7:0] ring_frame_command = '0;
  bit         ring_previous_processed = 1'b0;
  bit         ring_previous_reset = 1'b0;
  bit         ring_previous_valid = 1'b0;
  logic [7:0] ring_previous_data = '0;
  int         ring_previous_position = 0;
  logic [7:0] ring_previous_hop = '0;
  logic [7:0] ring_previous_command = '0;

  always @(posedge ring_clk) begin
    bit processed;
    processed = ring_reset_seen && ring_rst_n === 1'b1 && ring_high_edges >= 2;

    // check what the node forwarded from the previous edge
    if (ring_previous_processed) begin
      if (ring_out_valid !== ring_previous_valid) begin
        fail($sformatf("ring_out_valid is %b one ring cycle after ring_in_valid %b",
                       ring_out_valid, ring_previous_valid));
      end else if (ring_previous_valid) begin
        case (ring_previous_position)
          0: if (ring_out_data !== ring_previous_data - 8'd1) begin
            fail($sformatf("hop 0x%02h left the node as 0x%02h", ring_previous_data, ring_out_data));
          end
          1: if (ring_out_data !== ring_previous_data) begin
            fail($sformatf("command 0x%02h left the node as 0x%02h", ring_previous_data, ring_out_data));
          end
          default: if (!(ring_previous_hop == 8'h00 && ring_previous_command[7] == 1'b0)
                       && ring_out_data !== ring_previous_data) begin
            fail($sformatf("data 0x%02h of a frame with hop 0x%02h, command 0x%02h left the node as 0x%02h",
                           ring_previous_data, ring_previous_hop, ring_previous_command, ring_out_data));
          end
        endcase
      end
    end else if (ring_previous_reset && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is high after an edge at which the ring node is held in reset");
    end

    // track the frame position of the byte taken at this edge
    ring_previous_processed = processed;
    ring_previous_reset = ring_reset_seen && !processed;
    ring_previous_valid = ring_in_valid;
    ring_previous_data = ring_in_data;
    ring_previous_position = ring_position;
    if (!processed) begin
      ring_position = 0;
    end else if (ring_in_valid === 1'b1) begin
      if (ring_position == 0) begin
        ring_frame_hop = ring_in_data;
      end else if (ring_position == 1) begin
        ring_frame_command = ring_in_data;
      end
      ring_previous_hop = ring_frame_hop;
      ring_previous_command = ring_frame_command;
      ring_position = (ring_position + 1) % 3;
    end
    ring_high_edges = (ring_rst_n === 1'b1) ? ring_high_edges + 1 : 0;
  end

  // reset monitor: no handshake output may be high while rst_n is low or in BIST mode; an edge
  // in the same time step as the assertion is not judged, because the order of the two is undefined

  always @(posedge clk) begin
    if (clk_reset_seen && rst_n === 1'b0 && $time > clk_reset_time) begin
      if (color_ready !== 1'b0 || depth_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("handshake output high while rst_n is low (color_ready %b, depth_ready %b, out_valid %b)",
                       color_ready, depth_ready, out_valid));
      end
    end
    if (clk_reset_seen && bist_mode) begin
      if (color_ready !== 1'b0 || depth_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("handshake output high in BIST mode (color_ready %b, depth_ready %b, out_valid %b)",
                       color_ready, depth_ready, out_valid));
      end
    end
  end

  // no output word may appear while a test waits for its first tile
  bit expect_no_output = 1'b0;

  always @(posedge clk) begin
    if (expect_no_output && out_valid !== 1'b0) begin
      fail($sformatf("out_valid is %b before the first tile was offered", out_valid));
    end
  end

  // output checker

  int          out_word = 0;
  int          tile_mismatches = 0;
  bit          out_held = 1'b0;
  logic [63:0] out_held_data = '0;

  always @(posedge clk) begin
    if (clk_reset_seen && rst_n === 1'b1 && !bist_mode) begin

      // check that a stalled word stays put
      if (out_held && (out_valid !== 1'b1 || out_data !== out_held_data)) begin
        fail("out_valid fell or out_data changed before the word was accepted");
      end
      out_held = out_valid === 1'b1 && out_ready === 1'b0;
      out_held_data = out_data;

      // compare each accepted word with the model
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        if (expected_tiles.size() == 0) begin
          fail($sformatf("extra output word 0x%016h", out_data));
        end else begin
          int tile;
          bit corrupt;
          logic [63:0] expected;
          tile = expected_tiles[0];
          corrupt = corrupt_buffer >= 0 && tiles_done % LABEL_BUFFERS == corrupt_buffer;
          expected = expect_store[tile * OUT_WORDS + out_word];
          words_checked++;
          if (out_data !== expected) begin
            tile_mismatches++;
            if (!corrupt) begin
              mismatches++;
              if (mismatches <= 5) begin
                $display("[cycle %0d] mismatch %s word %0d: expected %016h, got %016h",
                         cycle, tile_label[tile], out_word, expected, out_data);
              end
              if (tile_mismatches == 1) begin
                fail($sformatf("output of %s differs from the model", tile_label[tile]));
              end
            end
          end

          // start the next planned out_ready stall
          if (stall_plan.size() > 0 && tiles_done == stall_plan[0].tile && out_word == stall_plan[0].word) begin
            stall_remaining = stall_plan[0].length;
            $display("[cycle %0d] holding out_ready low for %0d cycles after word %0d", cycle,
                     stall_plan[0].length, out_word);
            void'(stall_plan.pop_front());
          end

          out_word++;
          if (out_word == OUT_WORDS) begin
            if (corrupt) begin
              $display("[cycle %0d] %s done from label buffer %0d, %0d words differ from the model",
                       cycle, tile_label[tile], corrupt_buffer, tile_mismatches);
              if (tile_mismatches == 0) begin
                fail($sformatf("output of %s shows nothing of the stuck bit in label buffer %0d",
                               tile_label[tile], corrupt_buffer));
              end
            end else begin
              $display("[cycle %0d] %s done, %0d mismatching words", cycle, tile_label[tile], tile_mismatches);
            end
            void'(expected_tiles.pop_front());
            tile_end_cycles.push_back(cycle);
            out_word = 0;
            tile_mismatches = 0;
            tiles_done++;
            tiles_checked++;
          end
        end
      end
    end else begin
      out_held = 1'b0;
    end
  end

  // drive out_ready
  always @(posedge clk) begin
    if (random_inputs) begin
      out_ready <= 1'($urandom);
    end else if (stall_remaining > 0) begin
      out_ready <= 1'b0;
      stall_remaining--;
    end else begin
      out_ready <= $urandom_range(99) < out_ready_percent;
    end
  end

  // stream engines

  // drive the color stream from color_plan, applying each tile's setting before its first word
  initial begin
    @(negedge clk);
    forever begin
      plan_entry_t entry;
      int generation;
      int ordinal;
      bit accepted;
      cfg_t settings;

      if (color_plan.size() == 0) begin
        color_valid = random_inputs ? 1'($urandom) : offer_idle;
        color_data = {$urandom, $urandom, $urandom, $urandom};
        @(negedge clk);
        continue;
      end
      entry = color_plan.pop_front();
      generation = stream_generation;
      ordinal = color_tiles_started;
      color_valid = 1'b0;

      // let depth run one tile ahead
      if (entry.lead) begin
        while (generation == stream_generation
               && depth_tiles_loaded < ((ordinal + 2 < depth_tiles_planned) ? ordinal + 2 : depth_tiles_planned)) begin
          @(negedge clk);
        end
      end
      if (tile_pause_max > 0) begin
        repeat ($urandom_range(tile_pause_max)) @(negedge clk);
      end

      // bring the pending set to this tile's setting
      settings = tile_settings[entry.tile];
      if (generation == stream_generation && settings !== pending_settings) begin
        apply_settings(settings);
        @(negedge clk);
      end
      if (generation == stream_generation && ordinal == snapshot_test_tile) begin
        snapshot_must_not_apply();
        @(negedge clk);
      end
      if (generation == stream_generation && ring_reset_before_tiles && ordinal > 0 && settings !== CFG_DEFAULT) begin
        repeat (2) ring_reset_during_apply();
        @(negedge clk);
      end
      if (generation != stream_generation) begin
        continue;
      end

      // send the words
      expected_tiles.push_back(entry.tile);
      color_tiles_started++;
      for (int word = 0; word < COLOR_WORDS;) begin
        color_valid = 1'b1;
        color_data = color_store[entry.tile * COLOR_WORDS + word];
        @(posedge clk);
        accepted = color_ready === 1'b1;
        @(negedge clk);
        if (generation != stream_generation) begin
          break;
        end
        if (accepted) begin
          if (word == 0) begin
            color_tiles_accepted++;
          end
          color_words_accepted++;
          word++;
          if (word < COLOR_WORDS && $urandom_range(99) < color_gap_percent) begin
            color_valid = 1'b0;
            color_data = {$urandom, $urandom, $urandom, $urandom};
            repeat ($urandom_range(color_gap_max, 1)) @(negedge clk);
          end
        end
      end
    end
  end

  // drive the depth stream from depth_plan
  initial begin
    @(negedge clk);
    forever begin
      int tile;
      int generation;
      bit accepted;

      if (depth_plan.size() == 0) begin
        depth_valid = random_inputs ? 1'($urandom) : offer_idle;
        depth_data = {$urandom, $urandom};
        @(negedge clk);
        continue;
      end
      tile = depth_plan.pop_front();
      generation = stream_generation;

      if (tile_pause_max > 0) begin
        depth_valid = 1'b0;
        repeat ($urandom_range(tile_pause_max)) @(negedge clk);
      end

      // send the words
      for (int word = 0; word < DEPTH_WORDS;) begin
        depth_valid = 1'b1;
        depth_data = depth_store[tile * DEPTH_WORDS + word];
        @(posedge clk);
        accepted = depth_ready === 1'b1;
        @(negedge clk);
        if (generation != stream_generation) begin
          break;
        end
        if (accepted) begin
          word++;
          if (word == DEPTH_WORDS) begin
            depth_tiles_loaded++;
          end else if ($urandom_range(99) < depth_gap_percent) begin
            depth_valid = 1'b0;
            depth_data = {$urandom, $urandom};
            repeat ($urandom_range(depth_gap_max, 1)) @(negedge clk);
          end
        end
      end
    end
  end

  // drive random bytes on the ring before the first reset
  always @(negedge ring_clk) begin
    if (random_inputs) begin
      ring_in_valid = 1'($urandom);
      ring_in_data = 8'($urandom);
    end
  end

  // queue tiles on both streams
  task automatic plan_tiles(input int first, input int count, input bit lead);
    for (int tile = first; tile < first + count; tile++) begin
      color_plan.push_back('{tile: tile, lead: lead});
      depth_plan.push_back(tile);
      depth_tiles_planned++;
    end
  endtask

  task automatic set_traffic(input int color_gap, input int depth_gap, input int gap_max,
                             input int pause_max, input int ready_percent);
    color_gap_percent = color_gap;
    depth_gap_percent = depth_gap;
    color_gap_max = gap_max;
    depth_gap_max = gap_max;
    tile_pause_max = pause_max;
    out_ready_percent = ready_percent;
  endtask

  task automatic wait_tiles(input int count);
    while (tiles_done < count) begin
      @(posedge clk);
    end
  endtask

  // wait with out_ready high; the checker flags any word beyond the plan
  task automatic expect_quiet(input int cycles);
    int ready_percent;
    ready_percent = out_ready_percent;
    out_ready_percent = 100;
    repeat (cycles) @(posedge clk);
    out_ready_percent = ready_percent;
    if (expected_tiles.size() != 0 || color_plan.size() != 0 || depth_plan.size() != 0) begin
      fail($sformatf("%0d tiles never came out", expected_tiles.size() + color_plan.size()));
    end
  endtask

  // resets

  // drop the streams and the settings that rst_n clears
  function automatic void note_clk_reset();
    clk_reset_seen = 1'b1;
    clk_reset_time = $time;
    stream_generation++;
    color_plan.delete();
    depth_plan.delete();
    expected_tiles.delete();
    color_tiles_started = 0;
    color_tiles_accepted = 0;
    color_words_accepted = 0;
    depth_tiles_planned = 0;
    depth_tiles_loaded = 0;
    tiles_done = 0;
    out_word = 0;
    tile_mismatches = 0;
    pending_settings = CFG_DEFAULT;
  endfunction

  function automatic void note_ring_reset();
    ring_reset_seen = 1'b1;
    shadow_settings = CFG_DEFAULT;
  endfunction

  task automatic random_phase();
    #($urandom_range(clk_period_ps - 1) * 1ps);
  endtask

  // hold rst_n low for the minimum length; tiles queued by restart start in the first cycle after it
  task automatic clk_reset(input int restart_first, input int restart_count);
    rst_n = 1'b0;
    note_clk_reset();
    if (restart_count > 0) begin
      plan_tiles(restart_first, restart_count, 1'b0);
    end
    #(40ns);
    rst_n = 1'b1;
  endtask

  // Release ring_rst_n and offer a byte at each of the first two rising ring_clk edges after it.
  // The synchronizer holds the node in reset through both, so it must drop them and pass nothing
  // on, and the frame that the caller starts on the falling edge of the return is its first.
  task automatic release_ring_reset();

    // move a release that falls on a ring_clk edge 10 ps later, since the simulator may order it
    // either side of the synchronizer's sample
    if (longint'(($realtime - RING_CLK_OFFSET) / 1ps) % longint'(RING_CLK_HALF_PERIOD / 1ps) == 0) begin
      #(10ps);
    end
    ring_rst_n = 1'b1;
    if (ring_clk === 1'b1) begin
      @(negedge ring_clk);
    end

    // send the head of a COLOR_WEIGHT write, which would take the next hop as its data
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = {1'b1, REG_COLOR_WEIGHT};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  // hold ring_rst_n low for the minimum length
  task automatic ring_reset();
    ring_rst_n = 1'b0;
    note_ring_reset();
    #(40ns);
    release_ring_reset();
  endtask

  task automatic both_reset(input int restart_first, input int restart_count);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    note_clk_reset();
    note_ring_reset();
    if (restart_count > 0) begin
      plan_tiles(restart_first, restart_count, 1'b0);
    end
    #(40ns);
    random_inputs = 1'b0;
    ring_in_valid = 1'b0;
    rst_n = 1'b1;
    release_ring_reset();
  endtask

  task automatic start_clean();
    @(posedge clk);
    random_phase();
    both_reset(0, 0);
    repeat (8) @(posedge clk);
  endtask

  // drive random inputs, then reset both domains while the inputs keep changing
  task automatic start_random();
    random_inputs = 1'b1;
    scan_in = 16'($urandom);
    repeat (150 + $urandom_range(100)) @(posedge clk);
    random_phase();
    both_reset(0, 0);
    scan_in = '0;
    repeat (8) @(posedge clk);
  endtask

  // runs

  task automatic run_workload();
    int base;
    int count;
    longint tile_cycles;
    load_case("workload", base, count);
    if (count < 4) begin
      fail("case workload needs at least four tiles to measure the tile period");
      return;
    end
    watchdog_cycles = cycle + 40000 + count * 9000;
    start_clean();
    set_traffic(0, 0, 1, 0, 100);
    plan_tiles(base, count, 1'b0);
    wait_tiles(count);
    expect_quiet(300);

    // skip the first two intervals, which include the pipeline fill
    tile_cycles = 0;
    for (int tile = 3; tile < count; tile++) begin
      if (tile_end_cycles[tile] - tile_end_cycles[tile - 1] > tile_cycles) begin
        tile_cycles = tile_end_cycles[tile] - tile_end_cycles[tile - 1];
      end
    end
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE tile_cycles %0d", tile_cycles);
    check_status(count, 1'b1);
    if (tile_cycles * LANES > longint'(TILE_LANE_CYCLES_MAX)) begin
      fail($sformatf("tile_cycles %0d at %0d lanes is over %0d", tile_cycles, LANES, TILE_LANE_CYCLES_MAX));
    end
  endtask

  task automatic run_stalls();
    int base;
    int count;
    load_case("stress", base, count);
    if (count < 1) begin
      return;
    end
    if (count < 4) begin
      fail("case stress needs at least four tiles for its stalls");
      return;
    end
    watchdog_cycles = cycle + 60000 + count * 14000;
    start_clean();
    set_traffic(35, 45, 7, 0, 70);

    // Hold the last words of tiles 0 and 3, so that the blender keeps their plane set and
    // label buffer while the tiles behind them queue up, and stall tile 1 in its middle. The
    // first stall outlasts the clustering of tile 2, which then waits for the fitter.
    stall_plan.push_back('{tile: 0, word: OUT_WORDS - 3, length: 12000});
    stall_plan.push_back('{tile: 1, word: 500, length: 2000});
    stall_plan.push_back('{tile: 3, word: OUT_WORDS - 3, length: 3000});
    plan_tiles(base, count, 1'b0);
    wait_tiles(count);
    expect_quiet(300);
    if (stall_plan.size() != 0) begin
      fail($sformatf("%0d planned out_ready stalls never started", stall_plan.size()));
    end
    check_status(count, 1'b0);
  endtask

  task automatic run_depth_lead();
    int base;
    int count;
    int tiles;
    load_case("stress", base, count);
    if (count < 1) begin
      return;
    end
    tiles = (count < 3) ? count : 3;
    watchdog_cycles = cycle + 60000 + tiles * 22000;
    start_clean();

    // depth tile k+1 is complete before color tile k starts
    $display("[cycle %0d] depth one tile ahead of color", cycle);
    set_traffic(0, 0, 1, 0, 100);
    plan_tiles(base, tiles, 1'b1);
    wait_tiles(tiles);

    // interleave both streams at random as a new frame
    $display("[cycle %0d] random interleaving of color and depth", cycle);
    set_traffic(30, 30, 12, 1500, 85);
    plan_tiles(base, tiles, 1'b0);
    wait_tiles(2 * tiles);
    expect_quiet(300);
    check_label_rotation(2 * tiles);
    check_accumulator_writes(2 * tiles);
  endtask

  // read every register and check that writes to read-only and unused addresses and
  // frames for other nodes change nothing
  task automatic register_tour();
    ring_acquire();
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 8'h00, "CONTROL");
    expect_shadow(CFG_DEFAULT, "after reset");
    expect_register(REG_CU_MAX, 8'h00, "CU_MAX");
    expect_register(REG_TILES_OUT, 8'h00, "TILES_OUT");
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION");
    expect_register(7'h0b, 8'h00, "unused 0x0b");
    expect_register(REG_BIST_STATUS0, 8'h00, "BIST_STATUS0");
    expect_register(REG_BIST_STATUS1, 8'h00, "BIST_STATUS1");
    expect_register(REG_BIST_STATUS2, 8'h00, "BIST_STATUS2");
    expect_register(REG_BIST_RESULT, 8'h00, "BIST_RESULT");
    expect_register(7'h0f, 8'h00, "unused 0x0f");
    expect_register(7'h14, 8'h00, "unused 0x14");
    expect_register(7'h7f, 8'h00, "unused 0x7f");

    // write read-only and unused addresses
    ring_write(REG_ID, 8'h00, 1'b1);
    ring_write(REG_CU_MAX, 8'h55, 1'b1);
    ring_write(REG_TILES_OUT, 8'haa, 1'b1);
    ring_write(REG_BIST_RESULT, 8'hff, 1'b1);
    ring_write(REG_REVISION, ~REVISION_VALUE, 1'b1);
    ring_write(7'h0b, 8'h56, 1'b1);
    ring_write(7'h7f, 8'h34, 1'b1);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_CU_MAX, 8'h00, "CU_MAX after a write");
    expect_register(REG_TILES_OUT, 8'h00, "TILES_OUT after a write");
    expect_register(REG_BIST_RESULT, 8'h00, "BIST_RESULT after a write");
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION after a write");
    expect_register(7'h0b, 8'h00, "unused 0x0b after a write");
    expect_register(7'h7f, 8'h00, "unused 0x7f after a write");

    // write CONTROL without the apply or snapshot bits
    ring_write(REG_CONTROL, 8'hfc, 1'b0);
    expect_register(REG_CONTROL, 8'h00, "CONTROL after a write of 0xfc");

    // send frames addressed to other nodes
    ring_frame(8'h01, {1'b1, REG_COLOR_WEIGHT}, 8'h77, 1'b0);
    ring_frame(8'hff, {1'b1, REG_BLEND}, 8'h99, 1'b1);
    ring_frame(8'h03, {1'b0, REG_ID}, 8'h5c, 1'b0);
    if (ring_out_valid !== 1'b1 || ring_out_data !== 8'h5c) begin
      fail($sformatf("read for another node came back as 0x%02h, expected its own data 0x5c", ring_out_data));
    end
    ring_frame(8'h02, {1'b0, REG_REVISION}, ~REVISION_VALUE, 1'b0);
    if (ring_out_valid !== 1'b1 || ring_out_data !== ~REVISION_VALUE) begin
      fail($sformatf("REVISION read for another node came back as 0x%02h, expected its own data 0x%02h",
                     ring_out_data, ~REVISION_VALUE));
    end
    expect_shadow(CFG_DEFAULT, "after frames for other nodes");
    ring_release();
    $display("[cycle %0d] register tour done", cycle);
  endtask

  task automatic run_cfgapply();
    int base;
    int count;
    load_case("cfgapply", base, count);
    if (count < 1) begin
      return;
    end
    watchdog_cycles = cycle + 50000 + count * 9000;
    start_clean();
    register_tour();

    // apply each tile's setting before its first word while earlier tiles are in flight
    set_traffic(0, 0, 1, 0, 100);
    busy_write_test = 1'b1;
    snapshot_test_tile = (count > 2) ? 2 : count - 1;
    plan_tiles(base, count, 1'b0);
    wait_tiles(count);
    expect_quiet(300);

    if (applies == 0) begin
      fail("case cfgapply never changes the setting");
    end
    if (!busy_write_done) begin
      fail("no apply took place, so the write while busy was not tried");
    end
    if (!snapshot_test_done) begin
      fail("the snapshot with a changed shadow set was not tried");
    end

    // read every register at the end
    check_status(count, 1'b0);
    ring_acquire();
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 8'h00, "CONTROL");
    expect_shadow(shadow_settings, "at the end");
    expect_register(REG_BIST_STATUS0, 8'h00, "BIST_STATUS0");
    expect_register(REG_BIST_STATUS1, 8'h00, "BIST_STATUS1");
    expect_register(REG_BIST_STATUS2, 8'h00, "BIST_STATUS2");
    expect_register(REG_BIST_RESULT, 8'h00, "BIST_RESULT");
    ring_release();
  endtask

  task automatic run_edges();
    int edges_base;
    int edges_count;
    int narrow_base;
    int narrow_count;
    load_case("edges", edges_base, edges_count);
    load_case("narrow", narrow_base, narrow_count);
    if (edges_count < 1 || narrow_count < 1) begin
      return;
    end
    watchdog_cycles = cycle + longint'(50000 + (edges_count + narrow_count) * 9000);
    start_clean();
    set_traffic(10, 10, 4, 0, 90);
    plan_tiles(edges_base, edges_count, 1'b0);
    plan_tiles(narrow_base, narrow_count, 1'b0);
    wait_tiles(edges_count + narrow_count);
    expect_quiet(300);
    check_status(edges_count + narrow_count, 1'b0);
  endtask

  task automatic run_single();
    int base;
    int count;
    load_case("single", base, count);
    if (count < 1) begin
      return;
    end
    watchdog_cycles = cycle + 40000 + count * 9000;
    start_clean();
    set_traffic(0, 0, 1, 0, 100);
    plan_tiles(base, count, 1'b0);
    wait_tiles(count);
    expect_quiet(300);
    check_status(count, 1'b0);
  endtask

  // first tile at a non-default setting, after a tile at the default
  function automatic int first_changed_tile(input int base, input int count);
    if (tile_settings[base] !== CFG_DEFAULT) begin
      return -1;
    end
    for (int tile = base + 1; tile < base + count; tile++) begin
      if (tile_settings[tile] !== CFG_DEFAULT) begin
        return tile;
      end
    end
    return -1;
  endfunction

  task automatic run_reset_clk();
    int base;
    int count;
    int changed;
    int restart_count;
    load_case("cfgapply", base, count);
    if (count < 1) begin
      return;
    end
    changed = first_changed_tile(base, count);
    if (changed < 0) begin
      fail("case cfgapply must start at the default setting and change it later");
      return;
    end
    watchdog_cycles = cycle + longint'(60000 + (changed - base + 3) * 12000);
    start_random();

    // reset rst_n alone at every clk cycle of an apply handshake; busy must clear each time
    $display("[cycle %0d] rst_n across an apply handshake", cycle);
    for (int step = 0; step < 50; step++) begin
      ring_acquire();
      write_shadow(tile_settings[changed]);
      ring_write(REG_CONTROL, CONTROL_APPLY, 1'b0);
      #(step * 800ps + $urandom_range(400) * 1ps);
      clk_reset(0, 0);
      @(negedge ring_clk);
      wait_not_busy(1'b0);
      ring_release();
    end

    // reset while the first tile's color words stream in, and restart the frame
    $display("[cycle %0d] rst_n while color words stream in", cycle);
    set_traffic(20, 20, 4, 0, 80);
    plan_tiles(base, changed - base + 1, 1'b0);
    while (color_tiles_accepted < 1) begin
      @(posedge clk);
    end
    repeat (50 + $urandom_range(600)) @(posedge clk);
    random_phase();
    clk_reset(base, changed - base + 1);

    // run the frame up to the changed tile; the first tile also proves that the pending set is back at the default
    $display("[cycle %0d] traffic before a mid-frame rst_n", cycle);
    while (tiles_done < 1 || color_tiles_accepted < changed - base + 1) begin
      @(posedge clk);
    end
    repeat ($urandom_range(1000)) @(posedge clk);

    // reset mid-traffic at a random phase, read the ring meanwhile, offer a word in the first cycle after
    $display("[cycle %0d] rst_n mid-traffic with a non-default setting in force", cycle);
    restart_count = (changed - base + 2 < count) ? changed - base + 2 : count;
    random_phase();
    fork
      clk_reset(base, restart_count);
      begin
        ring_acquire();
        expect_register(REG_ID, ID_VALUE, "ID during rst_n");
        ring_release();
      end
    join

    // shadow registers keep their values; counters are clear
    ring_acquire();
    expect_shadow(tile_settings[changed], "after rst_n");
    ring_write(REG_CONTROL, CONTROL_SNAPSHOT, 1'b0);
    wait_not_busy(1'b1);
    expect_register(REG_CU_MAX, 8'h00, "CU_MAX after rst_n");
    expect_register(REG_TILES_OUT, 8'h00, "TILES_OUT after rst_n");
    ring_release();

    // restart the frame without applying; the changed tile applies again from the kept shadow set
    wait_tiles(restart_count);
    expect_quiet(300);
    check_status(restart_count, 1'b0);
  endtask

  task automatic run_reset_ring();
    int base;
    int count;
    int changed;
    int tiles;
    load_case("cfgapply", base, count);
    if (count < 1) begin
      return;
    end
    changed = first_changed_tile(base, count);
    if (changed < 0) begin
      fail("case cfgapply must start at the default setting and change it later");
      return;
    end
    tiles = (changed - base + 4 < count) ? changed - base + 4 : count;
    watchdog_cycles = cycle + longint'(50000 + tiles * 10000);
    start_random();

    // every changed tile waits for two ring resets between its apply and its first word
    set_traffic(20, 20, 4, 0, 85);
    ring_reset_before_tiles = 1'b1;
    plan_tiles(base, tiles, 1'b0);

    // reset the ring a few more times while a changed tile is loading
    while (color_tiles_accepted < changed - base + 1) begin
      @(posedge clk);
    end
    repeat ($urandom_range(200)) @(posedge clk);
    $display("[cycle %0d] ring_rst_n while %s is loading", cycle, tile_label[changed]);
    repeat (3) begin
      ring_reset_during_apply();
      repeat (100 + $urandom_range(200)) @(posedge clk);
    end

    // the tiles after each reset show that the pending set was kept
    wait_tiles(tiles);
    expect_quiet(300);
    $display("[cycle %0d] %0d ring resets done", cycle, ring_resets);
    check_status(tiles, 1'b0);
  endtask

  task automatic run_reset_both();
    int base;
    int count;
    int steps;
    load_case("cfgapply", base, count);
    if (count < 1) begin
      return;
    end
    watchdog_cycles = cycle + 70000 + count * 9000;
    steps = 80;
    start_random();

    // reset both domains at every clk cycle of an apply handshake
    $display("[cycle %0d] both resets across an apply handshake", cycle);
    for (int step = 0; step < steps; step++) begin
      cfg_t changed;
      changed = CFG_DEFAULT;
      changed.color_weight = 8'($urandom_range(255, 5));
      ring_acquire();
      write_shadow(changed);
      ring_write(REG_CONTROL, CONTROL_APPLY, 1'b0);
      #(step * 800ps + $urandom_range(400) * 1ps);

      // the last reset restarts the traffic in its first cycle
      if (step == steps - 1) begin
        set_traffic(15, 15, 4, 0, 90);
        both_reset(base, count);
      end else begin
        both_reset(0, 0);
      end

      // read REVISION in a frame from the third rising ring_clk edge, the first that the node takes
      expect_register(REG_REVISION, REVISION_VALUE,
                      "REVISION in a frame from the third ring_clk edge after both resets");
      expect_register(REG_CONTROL, 8'h00, "CONTROL after both resets");
      expect_register(REG_COLOR_WEIGHT, CFG_DEFAULT.color_weight, "COLOR_WEIGHT after both resets");
      expect_register(REG_CU_MAX, 8'h00, "CU_MAX after both resets");

      // apply the default set to see the handshake work again
      ring_write(REG_CONTROL, CONTROL_APPLY, 1'b0);
      wait_not_busy(1'b1);
      ring_release();
    end

    // full traffic
    $display("[cycle %0d] traffic after both resets", cycle);
    wait_tiles(count);
    expect_quiet(300);
    check_status(count, 1'b0);
  endtask

  // An apply whose busy bit falls while tile 2 waits at the color port, after the port accepted
  // its word 0, must reach tile 3 and not tile 2.
  task automatic run_apply_waiting();
    int base;
    int count;
    int tile_words;
    load_case("apply_waiting", base, count);
    if (count < 1) begin
      return;
    end
    if (count < 4 || tile_settings[base + 2] !== tile_settings[base]
        || tile_settings[base + 3] === tile_settings[base]) begin
      fail("case apply_waiting needs tiles 0 to 2 at one setting and tile 3 at another");
      return;
    end
    watchdog_cycles = cycle + 40000 + count * 9000;
    start_clean();

    // apply the first setting, then offer one row with both streams valid throughout
    apply_settings(tile_settings[base]);
    set_traffic(0, 0, 1, 0, 100);
    plan_tiles(base, count, 1'b0);

    // wait until the port accepts word 0 of tile 2, which then waits for a free color set
    while (color_words_accepted <= 2 * COLOR_WORDS) begin
      @(negedge clk);
    end
    $display("[cycle %0d] word 0 of %s accepted, applying the setting of %s", cycle, tile_label[base + 2],
             tile_label[base + 3]);
    apply_settings(tile_settings[base + 3]);

    // check that busy read 0 before the port accepted word 2 of tile 2
    tile_words = color_words_accepted - 2 * COLOR_WORDS;
    if (tile_words > 2 || color_ready !== 1'b0) begin
      fail($sformatf("busy read 0 only after the port took %0d words from word 0 of %s (color_ready %b)",
                     tile_words, tile_label[base + 2], color_ready));
    end else begin
      $display("[cycle %0d] busy read 0 while %s waits at the port after %0d words", cycle, tile_label[base + 2],
               tile_words);
    end

    wait_tiles(count);
    expect_quiet(300);
    check_status(count, 1'b0);
  endtask

  // clk phases of the rst_n release against which the third byte of an apply is sent, as the
  // delay to the next rising clk edge in ps
  localparam int RELEASE_PHASES = 4;
  localparam int RELEASE_PHASE_PS [RELEASE_PHASES] = '{150, 350, 620, 760};
  localparam int RELEASE_PHASE_TOLERANCE_PS = 60;

  // delay from a time to the next rising clk edge, in ps
  function automatic int clk_phase(input realtime at);
    longint since;
    longint period;
    since = longint'((at - clk_rise_time) / 1ps);
    period = longint'(clk_rise_period / 1ps);
    return int'((period - since % period) % period);
  endfunction

  // An apply requested while rst_n is low, or whose request reaches the clk side while its reset
  // synchronizer still holds it, must copy the shadow set before busy falls.
  task automatic run_apply_in_reset();
    int base;
    int count;
    cfg_t settings;
    logic [7:0] value;
    realtime released;
    int phase;
    load_case("apply_waiting", base, count);
    if (count < 1) begin
      return;
    end
    settings = tile_settings[base];
    if (settings === CFG_DEFAULT) begin
      fail("case apply_waiting must start at a non-default setting");
      return;
    end
    watchdog_cycles = cycle + 40000 + (RELEASE_PHASES + 1) * 16000;
    start_clean();
    ring_acquire();
    write_shadow(settings);
    ring_release();

    // write CONTROL 5 ns into a 60 ns rst_n, then read busy
    $display("[cycle %0d] apply requested while rst_n is low", cycle);
    @(posedge clk);
    random_phase();
    rst_n = 1'b0;
    note_clk_reset();
    fork
      begin
        #(60ns);
        rst_n = 1'b1;
      end
      begin
        #(5ns);
        ring_acquire();
        ring_write(REG_CONTROL, CONTROL_APPLY, 1'b0);
        ring_read(REG_CONTROL, value);
        if (value !== 8'h01) begin
          fail($sformatf("CONTROL reads 0x%02h after an apply written during rst_n, expected busy", value));
        end
      end
    join
    wait_not_busy(1'b0);
    pending_settings = shadow_settings;
    applies++;
    ring_release();

    // one tile, first of a frame, without a further apply
    tile_label[base] = "apply_waiting tile 0 after an apply written during rst_n";
    plan_tiles(base, 1, 1'b0);
    wait_tiles(1);

    // Let the third byte of the apply arrive 0.5 ns after rst_n rises, while the clk side is still
    // in its reset synchronizer. The ring edges drift by about 100 ps a cycle against clk, so the
    // frame starts on the first falling edge that puts the release near the wanted phase.
    for (int index = 0; index < RELEASE_PHASES; index++) begin
      ring_acquire();
      for (int wait_edge = 0; wait_edge < 20; wait_edge++) begin
        phase = clk_phase($realtime + 4 * RING_CLK_HALF_PERIOD + 24.5ns);
        if (phase >= RELEASE_PHASE_PS[index] - RELEASE_PHASE_TOLERANCE_PS
            && phase <= RELEASE_PHASE_PS[index] + RELEASE_PHASE_TOLERANCE_PS) begin
          break;
        end
        @(negedge ring_clk);
      end

      // assert rst_n two ring cycles before the frame, and release it 0.5 ns before byte 2 is taken
      rst_n = 1'b0;
      note_clk_reset();
      repeat (2) @(negedge ring_clk);
      fork
        begin
          #(24.5ns);
          rst_n = 1'b1;
          released = $realtime;
          @(posedge clk);
          phase = int'(($realtime - released) / 1ps);
        end
        ring_write(REG_CONTROL, CONTROL_APPLY, 1'b0);
      join
      $display("[cycle %0d] rst_n rose %0d ps before a rising clk edge and 500 ps before byte 2 of the apply",
               cycle, phase);
      if (phase < RELEASE_PHASE_PS[index] - RELEASE_PHASE_TOLERANCE_PS
          || phase > RELEASE_PHASE_PS[index] + RELEASE_PHASE_TOLERANCE_PS) begin
        fail($sformatf("rst_n rose %0d ps before a clk edge, wanted %0d ps", phase, RELEASE_PHASE_PS[index]));
      end
      wait_not_busy(1'b1);
      pending_settings = shadow_settings;
      applies++;
      ring_release();
      tile_label[base] = {"apply_waiting tile 0 after an apply completed 0.5 ns after rst_n rose ",
                          $sformatf("%0d ps before a clk edge", phase)};
      plan_tiles(base, 1, 1'b0);
      wait_tiles(1);
    end
    expect_quiet(300);
  endtask

  // Map a +bist_stuck pattern to its bits in {BIST_STATUS2, BIST_STATUS1, BIST_STATUS0}, the
  // narrowest word of its macros, and whether they are all register files. The pattern names
  // one macro, or is u_macro for every macro.
  function automatic bit stuck_status(input string pattern, output logic [23:0] status,
                                      output int width, output bit register_files);
    string names [23];
    int bits [23];
    int widths [23];
    bit found;
    names = '{"u_color.u_c0", "u_color.u_c1", "u_color.u_c2", "u_color.u_c3", "u_depth.u_d0", "u_depth.u_d1",
              "u_fit.u_m",
              "u_color.u_c4", "u_color.u_c5", "u_color.u_c6", "u_color.u_c7",
              "u_labels.u_l0", "u_labels.u_l1", "u_labels.u_l2", "u_planes.u_p",
              "u_cluster.u_acc0.u_ac", "u_cluster.u_acc1.u_ac", "u_cluster.u_acc2.u_ac",
              "u_cluster.g_lane3.u_acc3.u_ac",
              "u_cluster.u_acc0.u_ap", "u_cluster.u_acc1.u_ap", "u_cluster.u_acc2.u_ap",
              "u_cluster.g_lane3.u_acc3.u_ap"};
    bits = '{0, 1, 2, 3, 4, 5, 6, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23};
    widths = '{COLOR_DW, COLOR_DW, COLOR_DW, COLOR_DW, DBUF_DW, DBUF_DW, MOM_DW,
               COLOR_DW, COLOR_DW, COLOR_DW, COLOR_DW, LABEL_DW, LABEL_DW, LABEL_DW, PLINE_DW,
               ACC_DW, ACC_DW, ACC_DW, ACC_DW, ACC_DW, ACC_DW, ACC_DW, ACC_DW};
    status = '0;
    width = MOM_DW;
    register_files = 1'b1;
    found = 1'b0;
    for (int index = 0; index < 23; index++) begin

      // skip AC3 and AP3 at 3 lanes
      if (LANES < 4 && (bits[index] == 19 || bits[index] == 23)) begin
        continue;
      end
      if (pattern == "u_macro" || names[index] == pattern) begin
        status[bits[index]] = 1'b1;
        width = (widths[index] < width) ? widths[index] : width;
        register_files &= bits[index] >= 16;
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic int stuck_label_buffer(input string pattern);
    for (int index = 0; index < LABEL_BUFFERS; index++) begin
      if (pattern == $sformatf("u_labels.u_l%0d", index)) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Raise bist_start at a random phase and count clk cycles until bist_done is seen. A held
  // start stays high until the caller drops it.
  task automatic bist_pass(output int cycles, input bit hold);
    bit was_done;
    @(posedge clk);
    random_phase();
    was_done = bist_done === 1'b1;
    bist_start = 1'b1;
    if (!hold) begin
      fork
        begin
          #(30ns);
          bist_start = 1'b0;
        end
      join_none
    end
    cycles = 0;

    // a new start clears the last result first
    if (was_done) begin
      while (bist_done !== 1'b0 && cycles < 400) begin
        @(posedge clk);
        cycles++;
      end
      if (bist_done !== 1'b0) begin
        fail("bist_done stays high after a new bist_start");
      end
    end
    while (bist_done !== 1'b1 && cycles < BIST_CYCLES_MAX + 2000) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  task automatic pulse_bist_start();
    @(posedge clk);
    random_phase();
    bist_start = 1'b1;
    #(30ns);
    bist_start = 1'b0;
  endtask

  // check the pins and every status register after a run
  task automatic check_bist(input int cycles, input logic [23:0] status, input string run);
    bit failed;
    logic [7:0] expected [4];
    logic [7:0] value [4];
    string names [4];
    failed = status != '0;
    expected = '{status[7:0], status[15:8], status[23:16], {6'd0, failed, 1'b1}};
    names = '{"BIST_STATUS0", "BIST_STATUS1", "BIST_STATUS2", "BIST_RESULT"};
    if (bist_done !== 1'b1) begin
      fail($sformatf("%s: bist_done not seen within %0d cycles", run, cycles));
      return;
    end
    $display("[cycle %0d] BIST %s done in %0d cycles, bist_fail %b", cycle, run, cycles, bist_fail);
    if (cycles < BIST_CYCLES_MIN || cycles > BIST_CYCLES_MAX) begin
      fail($sformatf("BIST %s took %0d cycles, expected %0d to %0d", run, cycles, BIST_CYCLES_MIN, BIST_CYCLES_MAX));
    end
    if (bist_fail !== failed) begin
      fail($sformatf("bist_fail is %b after the %s, expected %b", bist_fail, run, failed));
    end
    ring_acquire();
    for (int index = 0; index < 4; index++) begin
      ring_read(7'(REG_BIST_STATUS0 + index), value[index]);
      if (value[index] !== expected[index]) begin
        fail($sformatf("%s reads 0x%02h after the %s, expected 0x%02h", names[index], value[index], run,
                       expected[index]));
      end
    end
    ring_release();
    $display("[cycle %0d] BIST %s read: %s 0x%02h, %s 0x%02h, %s 0x%02h, %s 0x%02h", cycle, run,
             names[0], value[0], names[1], value[1], names[2], value[2], names[3], value[3]);
  endtask

  // enter BIST mode under rst_n, so that no stream handshake is open while bist_mode is high
  task automatic enter_bist_mode();
    @(posedge clk);
    random_phase();
    rst_n = 1'b0;
    note_clk_reset();
    bist_mode = 1'b1;
    #(40ns);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  // leave BIST mode under rst_n with the ring left running
  task automatic leave_bist_mode();
    @(posedge clk);
    random_phase();
    rst_n = 1'b0;
    note_clk_reset();
    #(10ns);
    bist_mode = 1'b0;
    #(30ns);
    rst_n = 1'b1;
  endtask

  task automatic run_bist();
    int cycles;
    watchdog_cycles = cycle + 10 * BIST_CYCLES_MAX;
    bist_mode = 1'b1;
    start_clean();

    // offer words on both streams; the reset monitor checks that no ready rises
    offer_idle = 1'b1;
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail($sformatf("bist_done %b, bist_fail %b after reset", bist_done, bist_fail));
    end

    // every status register reads 0 before the first run
    ring_acquire();
    expect_register(REG_BIST_STATUS0, 8'h00, "BIST_STATUS0 after reset");
    expect_register(REG_BIST_STATUS1, 8'h00, "BIST_STATUS1 after reset");
    expect_register(REG_BIST_STATUS2, 8'h00, "BIST_STATUS2 after reset");
    expect_register(REG_BIST_RESULT, 8'h00, "BIST_RESULT after reset");
    ring_release();
    $display("[cycle %0d] BIST_STATUS0 to BIST_RESULT read 0x00 after reset", cycle);

    // run twice in a row
    bist_pass(cycles, 1'b0);
    $display("FIGURE bist_cycles %0d", cycles);
    check_bist(cycles, '0, "first run");
    bist_pass(cycles, 1'b0);
    check_bist(cycles, '0, "second run");

    // hold bist_start high through a run, which must not restart it
    bist_pass(cycles, 1'b1);
    check_bist(cycles, '0, "run with bist_start held high");
    for (int wait_cycle = 0; wait_cycle < 500 && bist_done === 1'b1; wait_cycle++) begin
      @(posedge clk);
      if (bist_done !== 1'b1) begin
        fail("bist_done fell while bist_start stayed high");
      end
    end
    bist_start = 1'b0;

    // restart in the middle of a run
    pulse_bist_start();
    repeat (1500 + $urandom_range(2000)) @(posedge clk);
    if (bist_done !== 1'b0) begin
      fail("bist_done is high in the middle of a run");
    end
    bist_pass(cycles, 1'b0);
    check_bist(cycles, '0, "restarted run");

    // Leave BIST mode in the middle of a run. The collars then compare read data that no BIST
    // access produced, so fail flags are left set, and this run is not judged. The first start
    // after rst_n must clear them.
    offer_idle = 1'b0;
    pulse_bist_start();
    repeat (800 + $urandom_range(400)) @(posedge clk);
    bist_mode = 1'b0;
    $display("[cycle %0d] BIST mode left in the middle of a run", cycle);
    repeat (1500) @(posedge clk);
    enter_bist_mode();
    offer_idle = 1'b1;
    bist_pass(cycles, 1'b0);
    check_bist(cycles, '0, "run after an abandoned run and rst_n");

    // Reset the ring alone and let it settle. It may report the held result of the last run
    // again, so the next run is only judged once its own start has cleared that.
    ring_acquire();
    ring_reset();
    ring_release();
    repeat (8) @(posedge ring_clk);
    bist_pass(cycles, 1'b0);
    check_bist(cycles, '0, "run after ring_rst_n");
    offer_idle = 1'b0;
  endtask

  task automatic run_bist_fault();
    logic [23:0] status;
    int buffer;
    int base;
    int count;
    int cycles;
    int stuck_bit;
    int stuck_value;
    int address_bit;
    bit on_address;
    int width;
    bit register_files;
    string coupling_pattern;
    logic [23:0] coupling_status;
    int coupling_width;
    bit coupling_files;
    int coupling_bit;
    int coupling_value;
    stuck_bit = 5;
    stuck_value = 1;
    void'($value$plusargs("bist_stuck_bit=%d", stuck_bit));
    void'($value$plusargs("bist_stuck_at=%d", stuck_value));
    on_address = $value$plusargs("bist_stuck_raddr=%d", address_bit);
    if (!stuck_status(stuck_pattern, status, width, register_files)) begin
      fail($sformatf("+bist_stuck=%s names no macro of the BIST map at %0d lanes", stuck_pattern, LANES));
      return;
    end
    if (stuck_value != 0 && stuck_value != 1) begin
      fail($sformatf("+bist_stuck_at=%0d is neither 0 nor 1", stuck_value));
      return;
    end

    // a read address fault needs the second port of a register file
    if (on_address && !register_files) begin
      fail($sformatf("+bist_stuck_raddr needs register files, and %s names other macros", stuck_pattern));
      return;
    end
    if (on_address && (address_bit < 0 || address_bit >= 6)) begin
      fail($sformatf("+bist_stuck_raddr=%0d is beyond the 6-bit read address", address_bit));
      return;
    end
    if (!on_address && (stuck_bit < 0 || stuck_bit >= width)) begin
      fail($sformatf("+bist_stuck_bit=%0d is beyond the %0d-bit word of %s", stuck_bit, width, stuck_pattern));
      return;
    end
    if (on_address) begin
      $display("read address bit %0d of %s stuck at %0d", address_bit, stuck_pattern, stuck_value);
    end else begin
      $display("read data bit %0d of %s stuck at %0d", stuck_bit, stuck_pattern, stuck_value);
    end

    // add the macros of a coupling fault
    if ($value$plusargs("bist_coupling=%s", coupling_pattern)) begin
      coupling_bit = 5;
      coupling_value = 1;
      void'($value$plusargs("bist_coupling_bit=%d", coupling_bit));
      void'($value$plusargs("bist_coupling_at=%d", coupling_value));
      if (!stuck_status(coupling_pattern, coupling_status, coupling_width, coupling_files)) begin
        fail($sformatf("+bist_coupling=%s names no macro of the BIST map at %0d lanes", coupling_pattern, LANES));
        return;
      end
      if (coupling_bit < 0 || coupling_bit >= coupling_width - 1) begin
        fail($sformatf("+bist_coupling_bit=%0d leaves no neighbour in the %0d-bit word of %s", coupling_bit,
                       coupling_width, coupling_pattern));
        return;
      end
      if (coupling_value != 0 && coupling_value != 1) begin
        fail($sformatf("+bist_coupling_at=%0d is neither 0 nor 1", coupling_value));
        return;
      end

      // refuse traffic, which would pass through the coupled macros
      if (stuck_label_buffer(stuck_pattern) >= 0) begin
        fail($sformatf("+bist_coupling needs a run without traffic, and +bist_stuck=%s streams tiles first",
                       stuck_pattern));
        return;
      end
      status |= coupling_status;
      $display("read data bit %0d of %s reads %0d while bit %0d holds 1, found only by the %s background",
               coupling_bit + 1, coupling_pattern, coupling_value, coupling_bit,
               (coupling_value != 0) ? "checkerboard" : "solid");
    end

    // with a label buffer at fault, exactly the tiles that pass through it differ from the model
    buffer = stuck_label_buffer(stuck_pattern);
    if (buffer >= 0) begin
      load_case("single", base, count);
      if (count <= LABEL_BUFFERS) begin
        fail("case single needs more tiles than label buffers");
        return;
      end
      watchdog_cycles = cycle + longint'(40000 + count * 9000 + 3 * BIST_CYCLES_MAX);
      start_clean();
      $display("[cycle %0d] traffic with a stuck read bit in label buffer %0d", cycle, buffer);
      corrupt_buffer = buffer;
      set_traffic(0, 0, 1, 0, 100);
      plan_tiles(base, count, 1'b0);
      wait_tiles(count);
      expect_quiet(300);
      check_status(count, 1'b0);
      corrupt_buffer = -1;
      enter_bist_mode();
    end else begin
      watchdog_cycles = cycle + 4 * BIST_CYCLES_MAX;
      bist_mode = 1'b1;
      start_clean();
    end

    // the fault shows in every run
    offer_idle = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      bist_pass(cycles, 1'b0);
      check_bist(cycles, status, $sformatf("run %0d", pass));
    end
    offer_idle = 1'b0;
  endtask

  // Return from BIST to traffic as integration must, without resetting the ring and without
  // clearing the macros, which keep the last March C- patterns.
  task automatic run_bist_return();
    string names [4];
    logic [7:0] after_return [4];
    logic [7:0] after_traffic [4];
    logic [7:0] center_update;
    logic [7:0] tiles_out;
    int base;
    int count;
    int cycles;
    int waited;
    bit ready_seen;
    cfg_t first_settings;
    names = '{"BIST_STATUS0", "BIST_STATUS1", "BIST_STATUS2", "BIST_RESULT"};

    // three tiles, so that every label buffer is written after BIST
    load_case("stress", base, count);
    if (count < 1) begin
      return;
    end
    if (count < LABEL_BUFFERS) begin
      fail("case stress needs a tile for each label buffer");
      return;
    end
    first_settings = tile_settings[base];
    if (first_settings === CFG_DEFAULT) begin
      fail("case stress must start at a non-default setting");
      return;
    end
    watchdog_cycles = cycle + 3 * BIST_CYCLES_MAX + 40000 + LABEL_BUFFERS * 14000;

    // Enter BIST under both resets as start_clean gives them, and raise bist_mode with them,
    // because a test before this one in the run may have left the readies high.
    @(posedge clk);
    random_phase();
    bist_mode = 1'b1;
    both_reset(0, 0);
    repeat (8) @(posedge clk);

    // make one clean run
    offer_idle = 1'b1;
    bist_pass(cycles, 1'b0);
    check_bist(cycles, '0, "run before the return");
    offer_idle = 1'b0;

    // leave BIST with ring_rst_n released throughout
    leave_bist_mode();
    expect_no_output = 1'b1;
    $display("[cycle %0d] BIST mode left under a 40 ns rst_n, ring_rst_n held released", cycle);

    // BIST_STATUS0 to 2 load only when bist_done rises, and the last run was clean
    ring_acquire();
    for (int index = 0; index < 4; index++) begin
      ring_read(7'(REG_BIST_STATUS0 + index), after_return[index]);
    end
    ring_release();
    for (int index = 0; index < 3; index++) begin
      if (after_return[index] !== 8'h00) begin
        fail($sformatf("%s reads 0x%02h after leaving BIST, expected 0x00", names[index], after_return[index]));
      end
    end

    // rst_n is not documented to touch the BIST result, so only its fixed bits are judged
    if (after_return[3][7:1] !== 7'd0) begin
      fail($sformatf("BIST_RESULT reads 0x%02h after leaving a clean run, bits 7:1 must read 0", after_return[3]));
    end
    if (after_return[3][0] !== bist_done || bist_fail !== 1'b0) begin
      fail($sformatf("BIST_RESULT reads 0x%02h against bist_done %b, bist_fail %b", after_return[3], bist_done,
                     bist_fail));
    end
    $display("[cycle %0d] after leaving BIST: %s 0x%02h, %s 0x%02h, %s 0x%02h, %s 0x%02h, bist_done %b", cycle,
             names[0], after_return[0], names[1], after_return[1], names[2], after_return[2], names[3],
             after_return[3], bist_done);

    // rst_n clears CU_MAX and TILES_OUT
    snapshot(center_update, tiles_out);
    if (center_update !== 8'h00 || tiles_out !== 8'h00) begin
      fail($sformatf("CU_MAX %0d, TILES_OUT %0d after leaving BIST, expected 0 and 0", center_update, tiles_out));
    end

    // apply the first tile's setting; the shadow set still holds the defaults of the ring reset at entry
    apply_settings(first_settings);
    ring_acquire();
    expect_shadow(first_settings, "after the apply that follows BIST");
    ring_release();
    $display("[cycle %0d] setting of %s applied after BIST", cycle, tile_label[base]);

    // stream a frame from its first tile
    ready_seen = color_ready === 1'b1 && depth_ready === 1'b1;
    expect_no_output = 1'b0;
    set_traffic(0, 0, 1, 0, 100);
    plan_tiles(base, LABEL_BUFFERS, 1'b0);
    waited = 0;
    while (color_tiles_accepted < 1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (color_tiles_accepted < 1) begin
      fail($sformatf("no color word taken within %0d cycles after BIST was left (color_ready %b, depth_ready %b)",
                     waited, color_ready, depth_ready));
      return;
    end
    if (ready_seen) begin
      $display("[cycle %0d] first color word taken, both readies were high before it", cycle);
    end else begin
      $display("[cycle %0d] first color word taken, a ready was low before it", cycle);
    end
    wait_tiles(LABEL_BUFFERS);
    expect_quiet(300);
    check_status(LABEL_BUFFERS, 1'b0);

    // functional traffic must not reload the status or touch the result
    ring_acquire();
    for (int index = 0; index < 4; index++) begin
      ring_read(7'(REG_BIST_STATUS0 + index), after_traffic[index]);
      if (after_traffic[index] !== after_return[index]) begin
        fail($sformatf("%s reads 0x%02h after traffic, 0x%02h before it", names[index], after_traffic[index],
                       after_return[index]));
      end
    end
    ring_release();
    if (bist_done !== after_return[3][0] || bist_fail !== 1'b0) begin
      fail($sformatf("bist_done %b, bist_fail %b after traffic", bist_done, bist_fail));
    end
    $display("[cycle %0d] BIST registers unchanged by traffic", cycle);
  endtask

  // put back the knobs that a test may leave set
  task automatic clear_knobs();
    set_traffic(0, 0, 1, 0, 100);
    stall_plan.delete();
    stall_remaining = 0;
    busy_write_test = 1'b0;
    snapshot_test_tile = -1;
    ring_reset_before_tiles = 1'b0;
    corrupt_buffer = -1;
    offer_idle = 1'b0;
    expect_no_output = 1'b0;
    bist_mode = 1'b0;
  endtask

  // main

  // A comma-separated +test list runs its tests in turn in one simulation, each from its own
  // reset, so that the bench stays within the runs that sign-off allows.
  initial begin
    string tests [$];
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("bist_stuck=%s", stuck_pattern));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.4f ns, %0d lanes", test_name, seed, clk_period_ns, LANES);

    // split the list
    first = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        tests.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end
    end

    foreach (tests[index]) begin
      if (index > 0) begin
        $display("[cycle %0d] next test %s", cycle, tests[index]);
        clear_knobs();
      end
      case (tests[index])
        "workload":    run_workload();
        "stalls":      run_stalls();
        "depth_lead":  run_depth_lead();
        "cfgapply":    run_cfgapply();
        "edges":       run_edges();
        "reset_clk":   run_reset_clk();
        "reset_ring":  run_reset_ring();
        "reset_both":  run_reset_both();
        "bist":        run_bist();
        "bist_fault":  run_bist_fault();
        "single":      run_single();
        "bist_return": run_bist_return();
        "apply_waiting": run_apply_waiting();
        "apply_in_reset": run_apply_in_reset();
        default:       fail($sformatf("unknown test %s", tests[index]));
      endcase
    end
    finish_run();
  end

endmodule
