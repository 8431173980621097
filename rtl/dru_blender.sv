// Plane evaluation and blending

module dru_blender
  import dru_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           gate_test,

  input  logic                           in_valid,
  output logic                           in_ready,
  input  tile_desc_t                     in_desc,
  input  logic [1:0]                     in_label_buf,
  input  logic                           has_left,
  input  logic                           has_top,
  input  logic [LABELS-1:0][PLANE_W-1:0] own_planes,
  input  logic [3:0][PLANE_W-1:0]        left_planes,
  input  logic [3:0][PLANE_W-1:0]        top_planes,

  output logic                           label_rd_en,
  output logic [1:0]                     label_rd_buf,
  output logic [LABEL_AW-1:0]            label_rd_addr,
  input  logic [LABEL_DW-1:0]            label_rd_data,

  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [63:0]                    out_data,

  output logic                           done,
  output logic                           label_buf_free
);

  // Plane values are kept before the final shift, in 1/512 depth units. The
  // largest magnitude at a pixel of the tile is 8*2^23 + 2^19*(95 + 32) + 256,
  // an edge plane at the far side of the tile, so 28 bits signed hold them all.
  // Values past the tile (row 64, words after the last) may wrap unused.
  localparam int VALUE_W = 28;
  localparam int PROLOGUE = 12;
  localparam int LAST_FRONT = PROLOGUE + OUT_WORDS - 1;
  localparam int PIXELS = 4;

  typedef logic signed [VALUE_W-1:0] value_t;

  function automatic value_t slope(input logic [PLANE_W-1:0] plane);
    return value_t'(signed'(plane[43:24]));
  endfunction

  function automatic value_t rise(input logic [PLANE_W-1:0] plane);
    return value_t'(signed'(plane[63:44]));
  endfunction

  function automatic value_t offset(input logic [PLANE_W-1:0] plane);
    return (value_t'(signed'(plane[23:0])) <<< 3) + value_t'(256);
  endfunction

  function automatic logic [15:0] clamp(input logic signed [VALUE_W-10:0] high);
    if (high < 0) begin
      return 16'd0;
    end else if (high > 65535) begin
      return 16'hffff;
    end else begin
      return high[15:0];
    end
  endfunction

  // sequence the tile
  logic        active;
  logic        loading;
  logic [3:0]  load_count;
  logic [10:0] front;
  logic        front_done;
  logic        advance;
  logic        front_run;
  logic        word_valid;
  logic [9:0]  word;
  logic        accept_last;
  logic        out_last;

  logic [2:0]  width;
  logic [7:0]  blend;
  logic        use_left;
  logic        use_top;

  assign in_ready = !active;
  assign advance = active && (!out_valid || out_ready);
  assign front_run = active && !loading && !front_done;
  assign word_valid = front_run && front >= 11'(PROLOGUE);
  assign word = 10'(front - 11'(PROLOGUE));
  assign accept_last = out_valid && out_ready && out_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      loading <= 1'b0;
      load_count <= '0;
      front <= '0;
      front_done <= 1'b0;
      done <= 1'b0;
      label_buf_free <= 1'b0;
    end else begin
      done <= accept_last;
      label_buf_free <= accept_last;

      if (in_valid && in_ready) begin
        active <= 1'b1;
        loading <= 1'b1;
        load_count <= '0;
        front <= '0;
        front_done <= 1'b0;
      end else if (accept_last) begin
        active <= 1'b0;
      end

      if (advance && loading) begin
        load_count <= load_count + 4'd1;
        if (load_count == 4'd15) begin
          loading <= 1'b0;
        end
      end

      if (advance && front_run) begin
        front <= front + 11'd1;
        if (front == 11'(LAST_FRONT)) begin
          front_done <= 1'b1;
        end
      end
    end
  end

  // hold the tile settings
  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      width <= in_desc.cfg.width;
      blend <= in_desc.cfg.blend;
      use_left <= has_left;
      use_top <= has_top;
      label_rd_buf <= in_label_buf;
    end
  end

  // gate the datapath clock
  logic pipe_clk;

  dru_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (gate_test),
    .gclk        (pipe_clk)
  );

  // schedule label reads
  // Each 16-pixel segment needs three words: the next row-y word, and the
  // words W rows above and below. They are read on cycles 3, 0 and 1 of the
  // segment, and never on cycle 2, so the below word can be taken straight
  // from the label buffer, which holds it until the next read returns.
  logic [1:0]  phase;
  logic [10:0] ahead;
  logic [1:0]  ahead_phase;
  logic [8:0]  ahead_segment;
  logic [8:0]  target_segment;
  logic [5:0]  target_row;
  logic        target_inside;
  logic        above_next;
  logic        below_next;
  logic        row_next;
  logic        read_request;
  logic        read_below;
  logic        read_row;

  assign phase = front[1:0];

  // decide reads a cycle early
  assign ahead = front_run ? front + 11'd1 : 11'd0;
  assign ahead_phase = ahead[1:0];
  assign ahead_segment = ahead[10:2];
  assign target_segment = ahead_segment - 9'd2;
  assign target_row = target_segment[7:2];
  assign target_inside = ahead_segment >= 9'd2 && ahead_segment <= 9'd257;
  assign above_next = ahead_phase == 2'd0 && target_inside && width != 3'd0 && target_row >= 6'(width);
  assign below_next = ahead_phase == 2'd1 && target_inside && width != 3'd0 && 7'(target_row) + 7'(width) <= 7'd63;
  assign row_next = ahead_phase == 2'd3 && ahead_segment <= 9'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
    end else if (advance) begin
      read_request <= above_next || below_next || row_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_below <= below_next;
      read_row <= row_next;
      if (ahead_phase == 2'd0) begin
        label_rd_addr <= {6'(target_row - 6'(width)), target_segment[1:0]};
      end else if (ahead_phase == 2'd1) begin
        label_rd_addr <= {6'(target_row + 6'(width)), target_segment[1:0]};
      end else begin
        label_rd_addr <= ahead_segment[7:0];
      end
    end
  end

  assign label_rd_en = advance && front_run && read_request;

  // follow reads to their return
  // Returns are counted in clk cycles, not pipeline cycles, because the label
  // buffer does not stall with the output.
  logic return_valid [2];
  logic return_row [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid[0] <= 1'b0;
      return_valid[1] <= 1'b0;
    end else begin
      return_valid[0] <= label_rd_en && !read_below;
      return_valid[1] <= return_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    return_row[0] <= read_row;
    return_row[1] <= return_row[0];
  end

  // stage returned words
  logic [LABEL_DW-1:0] row_stage;
  logic [LABEL_DW-1:0] above_stage;
  logic                row_stage_clk;
  logic                above_stage_clk;

  dru_clock_gate u_row_stage_gate (
    .clk         (clk),
    .enable      (return_valid[1] && return_row[1]),
    .test_enable (gate_test),
    .gclk        (row_stage_clk)
  );

  dru_clock_gate u_above_stage_gate (
    .clk         (clk),
    .enable      (return_valid[1] && !return_row[1]),
    .test_enable (gate_test),
    .gclk        (above_stage_clk)
  );

  always_ff @(posedge row_stage_clk) begin
    row_stage <= label_rd_data;
  end

  always_ff @(posedge above_stage_clk) begin
    above_stage <= label_rd_data;
  end

  // take the next segment's words
  logic [LABEL_DW-1:0] row_hold;
  logic [15:0]         row_tail;
  logic [LABEL_DW-1:0] above_hold;
  logic [LABEL_DW-1:0] below_hold;
  logic                hold_clk;

  dru_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (advance && front_run && phase == 2'd3),
    .test_enable (gate_test),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    row_hold <= row_stage;
    row_tail <= row_hold[63:48];
    above_hold <= above_stage;
    below_hold <= label_rd_data;
  end

  // slide the row window
  // The window holds the labels from x0-8 to x0+11 of the word at the front.
  logic [79:0] window;
  logic [15:0] window_feed;

  always_comb begin
    case (phase)
      2'd0: window_feed = row_tail;
      2'd1: window_feed = row_hold[15:0];
      2'd2: window_feed = row_hold[31:16];
      default: window_feed = row_hold[47:32];
    endcase
  end

  always_ff @(posedge pipe_clk) begin
    window <= {window_feed, window[79:16]};
  end

  // find each pixel's neighbour
  logic [5:0]  row;
  logic [15:0] own_labels;
  logic [15:0] left_labels;
  logic [15:0] right_labels;
  logic [15:0] above_labels;
  logic [15:0] below_labels;
  logic        top_mode;

  logic [PIXELS-1:0][3:0] neighbour_label;
  logic [PIXELS-1:0]      neighbour_edge;
  logic [PIXELS-1:0]      neighbour_apply;

  assign row = word[9:4];
  assign own_labels = window[47:32];
  assign left_labels = 16'(window >> (7'd32 - 7'({width, 2'b00})));
  assign right_labels = 16'(window >> (7'd32 + 7'({width, 2'b00})));
  assign above_labels = 16'(above_hold >> {phase, 4'b0000});
  assign below_labels = 16'(below_hold >> {phase, 4'b0000});
  assign top_mode = use_top && width != 3'd0 && row < 6'(width);

  always_comb begin
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      logic [3:0] own;
      logic [3:0] above;
      logic [3:0] left;
      logic [3:0] right;
      logic [3:0] below;
      logic [5:0] column;

      own = own_labels[4*pixel +: 4];
      above = above_labels[4*pixel +: 4];
      left = left_labels[4*pixel +: 4];
      right = right_labels[4*pixel +: 4];
      below = below_labels[4*pixel +: 4];
      column = {word[3:0], 2'(pixel)};

      neighbour_label[pixel] = '0;
      neighbour_edge[pixel] = 1'b0;
      neighbour_apply[pixel] = 1'b0;

      if (width == 3'd0) begin
        neighbour_apply[pixel] = 1'b0;
      end else if (row >= 6'(width) && above != own) begin
        neighbour_apply[pixel] = 1'b1;
        neighbour_label[pixel] = above;
      end else if (row < 6'(width) && use_top) begin
        neighbour_apply[pixel] = 1'b1;
        neighbour_edge[pixel] = 1'b1;
      end else if (column >= 6'(width) && left != own) begin
        neighbour_apply[pixel] = 1'b1;
        neighbour_label[pixel] = left;
      end else if (column < 6'(width) && use_left) begin
        neighbour_apply[pixel] = 1'b1;
        neighbour_edge[pixel] = 1'b1;
      end else if (7'(column) + 7'(width) <= 7'd63 && right != own) begin
        neighbour_apply[pixel] = 1'b1;
        neighbour_label[pixel] = right;
      end else if (7'(row) + 7'(width) <= 7'd63 && below != own) begin
        neighbour_apply[pixel] = 1'b1;
        neighbour_label[pixel] = below;
      end
    end
  end

  // decode labels for evaluation
  logic [PIXELS-1:0][LABELS-1:0] evaluate_own_hot;
  logic [PIXELS-1:0][LABELS-1:0] evaluate_neighbour_hot;
  logic [PIXELS-1:0]             evaluate_edge_hot;
  logic [PIXELS-1:0]             evaluate_apply;

  always_ff @(posedge pipe_clk) begin
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      evaluate_own_hot[pixel] <= LABELS'(1) << own_labels[4*pixel +: 4];
      evaluate_neighbour_hot[pixel] <= neighbour_apply[pixel] && !neighbour_edge[pixel] ? LABELS'(1) << neighbour_label[pixel] : '0;
      evaluate_edge_hot[pixel] <= neighbour_apply[pixel] && neighbour_edge[pixel];
    end
    evaluate_apply <= neighbour_apply;
  end

  // select a plane by counter
  // The same select loads the row starts while the tile loads, and adds
  // each label's gy to its next row start along the row.
  logic [3:0]         count_index;
  logic [PLANE_W-1:0] count_plane;

  // count loads, then words
  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      count_index <= '0;
    end else if (advance && loading) begin
      count_index <= load_count == 4'd15 ? 4'(-PROLOGUE) : load_count + 4'd1;
    end else if (advance && front_run) begin
      count_index <= count_index + 4'd1;
    end
  end

  always_comb begin
    count_plane = '0;
    for (int label = 0; label < LABELS; label++) begin
      count_plane = count_plane | ({PLANE_W{count_index == 4'(label)}} & own_planes[label]);
    end
  end

  // rotate the next row starts
  // Sixteen words a row rotate the ring once, so it is aligned again at the
  // next row start. Entry 0 always holds the label of count_index.
  value_t [LABELS-1:0] next_row;
  value_t              next_head;
  logic                next_row_clk;

  always_comb begin
    if (loading) begin
      next_head = offset(count_plane) - (slope(count_plane) <<< 5) - (rise(count_plane) <<< 5);
    end else begin
      next_head = next_row[0] + rise(count_plane);
    end
  end

  dru_clock_gate u_next_row_gate (
    .clk         (clk),
    .enable      (advance && (loading || word_valid)),
    .test_enable (gate_test),
    .gclk        (next_row_clk)
  );

  always_ff @(posedge next_row_clk) begin
    next_row <= {next_head, next_row[LABELS-1:1]};
  end

  // run each label along the row
  value_t [LABELS-1:0] running;
  logic                row_start;

  assign row_start = word_valid && word[3:0] == 4'd0;

  always_ff @(posedge pipe_clk) begin
    for (int label = 0; label < LABELS; label++) begin
      if (row_start) begin
        running[label] <= next_row[label];
      end else begin
        running[label] <= running[label] + (slope(own_planes[label]) <<< 2);
      end
    end
  end

  // keep the edge plane bases
  // top_base[s] is top[s] at x = 16s of the current row with dv = +64, and
  // left_base is left[row/16] at x = 0 with du = +64. Each advances by gy
  // once a row after its last use in that row.
  logic [1:0]         segment;
  logic [1:0]         top_index;
  logic [1:0]         left_index;
  logic               left_reload;
  logic               base_top;
  logic [1:0]         base_step;
  logic [PLANE_W-1:0] top_plane;
  logic [PLANE_W-1:0] left_plane;
  logic [PLANE_W-1:0] base_plane;
  value_t             base_first;
  value_t             base_second;
  value_t             base_value;

  assign segment = word[3:2];
  assign left_reload = word[3:0] == 4'd2 && row[3:0] == 4'd15;
  assign top_index = loading ? load_count[1:0] : segment;
  assign top_plane = top_planes[top_index];
  assign left_plane = left_planes[left_index];
  assign base_top = loading && load_count < 4'd4;

  always_comb begin
    if (loading) begin
      left_index = 2'd0;
    end else if (left_reload) begin
      left_index = row[5:4] + 2'd1;
    end else begin
      left_index = row[5:4];
    end
  end

  // evaluate edge plane bases
  assign base_step = base_top ? load_count[1:0] : left_index;
  assign base_plane = base_top ? top_plane : left_plane;
  assign base_first = base_top ? rise(base_plane) : slope(base_plane);
  assign base_second = base_top ? slope(base_plane) : rise(base_plane);

  always_comb begin
    case (base_step)
      2'd0: base_value = offset(base_plane) + (base_first <<< 5) - (base_second <<< 5);
      2'd1: base_value = offset(base_plane) + (base_first <<< 5) - (base_second <<< 4);
      2'd2: base_value = offset(base_plane) + (base_first <<< 5);
      default: base_value = offset(base_plane) + (base_first <<< 5) + (base_second <<< 4);
    endcase
  end

  value_t [3:0] top_base;
  value_t       left_base;
  logic         left_base_clk;

  for (genvar segment_index = 0; segment_index < 4; segment_index++) begin : g_top_base
    logic top_base_clk;

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && ((loading && load_count == 4'(segment_index))
                                || (word_valid && word[1:0] == 2'd1 && segment == 2'(segment_index)))),
      .test_enable (gate_test),
      .gclk        (top_base_clk)
    );

    value_t base;

    always_ff @(posedge top_base_clk) begin
      if (loading) begin
        base <= base_value;
      end else begin
        base <= base + rise(top_plane);
      end
    end

    assign top_base[segment_index] = base;
  end

  dru_clock_gate u_left_base_gate (
    .clk         (clk),
    .enable      (advance && ((loading && load_count == 4'd4) || (word_valid && word[3:0] == 4'd2))),
    .test_enable (gate_test),
    .gclk        (left_base_clk)
  );

  always_ff @(posedge left_base_clk) begin
    if (loading || left_reload) begin
      left_base <= base_value;
    end else begin
      left_base <= left_base + rise(left_plane);
    end
  end

  // run the edge plane along the word
  logic   edge_start;
  value_t edge_value;
  value_t edge_slope;
  value_t word_edge_slope;

  assign edge_start = top_mode ? word[1:0] == 2'd0 : word[3:0] == 4'd0;
  assign word_edge_slope = top_mode ? slope(top_plane) : slope(left_plane);

  always_ff @(posedge pipe_clk) begin
    if (edge_start) begin
      edge_value <= top_mode ? top_base[segment] : left_base;
    end else begin
      edge_value <= edge_value + (word_edge_slope <<< 2);
    end
    edge_slope <= word_edge_slope;
  end

  // evaluate own and neighbour planes
  logic signed [VALUE_W-10:0] own_high [PIXELS];
  logic signed [VALUE_W-10:0] neighbour_high [PIXELS];

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_eval
    value_t            own_value;
    value_t            own_slope;
    value_t            neighbour_value;
    value_t            neighbour_slope;
    value_t            own_sum;
    value_t            neighbour_sum;

    always_comb begin
      own_value = '0;
      own_slope = '0;
      neighbour_value = {VALUE_W{evaluate_edge_hot[pixel]}} & edge_value;
      neighbour_slope = {VALUE_W{evaluate_edge_hot[pixel]}} & edge_slope;
      for (int label = 0; label < LABELS; label++) begin
        own_value = own_value | ({VALUE_W{evaluate_own_hot[pixel][label]}} & running[label]);
        own_slope = own_slope | ({VALUE_W{evaluate_own_hot[pixel][label]}} & slope(own_planes[label]));
        neighbour_value = neighbour_value | ({VALUE_W{evaluate_neighbour_hot[pixel][label]}} & running[label]);
        neighbour_slope = neighbour_slope | ({VALUE_W{evaluate_neighbour_hot[pixel][label]}} & slope(own_planes[label]));
      end
    end

    // add the pixel offset
    if (pixel == 0) begin : g_first
      assign own_sum = own_value;
      assign neighbour_sum = neighbour_value;
    end else if (pixel == 1) begin : g_second
      assign own_sum = own_value + own_slope;
      assign neighbour_sum = neighbour_value + neighbour_slope;
    end else if (pixel == 2) begin : g_third
      assign own_sum = own_value + (own_slope <<< 1);
      assign neighbour_sum = neighbour_value + (neighbour_slope <<< 1);
    end else begin : g_fourth
      assign own_sum = own_value + own_slope + (own_slope <<< 1);
      assign neighbour_sum = neighbour_value + neighbour_slope + (neighbour_slope <<< 1);
    end

    always_ff @(posedge pipe_clk) begin
      own_high[pixel] <= own_sum[VALUE_W-1:9];
      neighbour_high[pixel] <= neighbour_sum[VALUE_W-1:9];
    end
  end

  logic [PIXELS-1:0] mix_apply;

  always_ff @(posedge pipe_clk) begin
    mix_apply <= evaluate_apply;
  end

  // clamp and take the difference
  logic [PIXELS-1:0][15:0]  mix_own;
  logic signed [16:0]       mix_difference [PIXELS];

  always_ff @(posedge pipe_clk) begin
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      mix_own[pixel] <= clamp(own_high[pixel]);
      if (mix_apply[pixel]) begin
        mix_difference[pixel] <= signed'({1'b0, clamp(neighbour_high[pixel])}) - signed'({1'b0, clamp(own_high[pixel])});
      end else begin
        mix_difference[pixel] <= '0;
      end
    end
  end

  // blend with weight B
  // own*(256-B) + nb*B is written as own*256 + (nb-own)*B so that one
  // multiplier and one carry chain serve each pixel.
  logic signed [26:0] weighted [PIXELS];

  always_comb begin
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      weighted[pixel] = signed'({3'b000, mix_own[pixel], 8'h80}) + mix_difference[pixel] * signed'({1'b0, blend});
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      out_data[16*pixel +: 16] <= weighted[pixel][23:8];
    end
  end

  // track words through the pipeline
  logic evaluate_valid;
  logic evaluate_last;
  logic high_valid;
  logic high_last;
  logic mix_valid;
  logic mix_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evaluate_valid <= 1'b0;
      evaluate_last <= 1'b0;
      high_valid <= 1'b0;
      high_last <= 1'b0;
      mix_valid <= 1'b0;
      mix_last <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (advance) begin
      evaluate_valid <= word_valid;
      evaluate_last <= word_valid && word == 10'(OUT_WORDS - 1);
      high_valid <= evaluate_valid;
      high_last <= evaluate_last;
      mix_valid <= high_valid;
      mix_last <= high_last;
      out_valid <= mix_valid;
      out_last <= mix_last;
    end
  end

endmodule
