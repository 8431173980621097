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
  typedef logic signed [19:0] slope_t;

  function automatic value_t slope(input logic [PLANE_W-1:0] plane);
    return value_t'(signed'(plane[43:24]));
  endfunction

  function automatic value_t rise(input logic [PLANE_W-1:0] plane);
    return value_t'(signed'(plane[63:44]));
  endfunction

  function automatic value_t center(input logic [PLANE_W-1:0] plane);
    return value_t'(signed'(plane[23:0])) <<< 3;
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

  // count words beside the front
  // The word is kept in its own register rather than taken from the front,
  // so that the row and segment decodes start at a flop.
  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      word <= 10'(-PROLOGUE);
    end else if (advance && front_run) begin
      word <= word + 10'd1;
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
  logic [3:0]         count_next;
  logic [PLANE_W-1:0] count_plane;
  value_t             count_rise;

  // count loads, then words
  always_comb begin
    if (in_valid && in_ready) begin
      count_next = '0;
    end else if (advance && loading) begin
      count_next = load_count == 4'd15 ? 4'(-PROLOGUE) : load_count + 4'd1;
    end else if (advance && front_run) begin
      count_next = count_index + 4'd1;
    end else begin
      count_next = count_index;
    end
  end

  // The plane is selected by the next count and registered with it, so
  // that the row start adders begin at a flop. Its gy is kept a second
  // time for the ring's adder alone.
  always_ff @(posedge clk) begin
    count_index <= count_next;
    count_plane <= own_planes[count_next];
    count_rise <= rise(own_planes[count_next]);
  end

  // rotate the next row starts
  // Sixteen words a row rotate the ring once, so it is aligned again at the
  // next row start. Entry 0 always holds the label of count_index.
  value_t [LABELS-1:0]     next_row;
  value_t                  next_head;
  logic [3:0][VALUE_W-1:0] load_terms;
  logic [VALUE_W-1:0]      load_tree_sum;
  logic [VALUE_W-1:0]      load_tree_carry;
  logic [VALUE_W-1:0]      load_sum;
  logic [VALUE_W-1:1]      load_carry;
  logic                    ring_fill;
  logic                    next_row_clk;

  // The first row starts are registered, so each enters the ring one count
  // late. The ring takes one more entry in the first cycle after loading,
  // which pushes out the stale first one.
  assign ring_fill = front_run && front == 11'd0;

  // Both subtracted terms are inverted, and their two borrows take bit 1
  // of the c0 term, which is always clear. The rounding 256 is a term of
  // its own.
  assign load_terms[0] = center(count_plane) | value_t'(2);
  assign load_terms[1] = ~(slope(count_plane) <<< 5);
  assign load_terms[2] = ~(rise(count_plane) <<< 5);
  assign load_terms[3] = value_t'(256);

  dru_csa_tree #(
    .COUNT (4),
    .WIDTH (VALUE_W)
  ) u_load_terms (
    .operands (load_terms),
    .sum      (load_tree_sum),
    .carry    (load_tree_carry)
  );

  always_ff @(posedge pipe_clk) begin
    load_sum <= load_tree_sum;
    load_carry <= load_tree_carry[VALUE_W-1:1];
  end

  always_comb begin
    if (word_valid) begin
      next_head = next_row[0] + count_rise;
    end else begin
      next_head = load_sum + {load_carry, 1'b0};
    end
  end

  dru_clock_gate u_next_row_gate (
    .clk         (clk),
    .enable      (advance && (loading || ring_fill || word_valid)),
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
  logic [1:0]              segment;
  logic                    left_reload;
  logic [1:0]              start_band;
  logic                    next_top;
  logic [PLANE_W-1:0]      left_plane;
  logic [PLANE_W-1:0]      pick_plane;
  logic [1:0]              pick_step;
  value_t                  pick_first;
  value_t                  pick_second;
  value_t                  pick_along;
  logic [3:0][VALUE_W-1:0] pick_terms;
  logic [VALUE_W-1:0]      pick_sum;
  logic [VALUE_W-1:0]      pick_carry;
  logic [VALUE_W-1:0]      base_sum;
  logic [VALUE_W-1:1]      base_carry;
  value_t                  base_start;

  assign segment = word[3:2];
  assign left_reload = word[3:0] == 4'd2 && row[3:0] == 4'd15;
  assign left_plane = left_planes[row[5:4]];
  assign next_top = loading && load_count < 4'd4;

  // count the left band to start next
  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      start_band <= '0;
    end else if (advance && ((loading && load_count == 4'd6) || (word_valid && left_reload))) begin
      start_band <= start_band + 2'd1;
    end
  end

  // pick the plane of the next base
  assign pick_plane = next_top ? top_planes[load_count[1:0]] : left_planes[start_band];
  assign pick_step = next_top ? load_count[1:0] : start_band;
  assign pick_first = next_top ? rise(pick_plane) : slope(pick_plane);
  assign pick_second = next_top ? slope(pick_plane) : rise(pick_plane);

  always_comb begin
    case (pick_step)
      2'd0: pick_along = ~(pick_second <<< 5);
      2'd1: pick_along = ~(pick_second <<< 4);
      2'd2: pick_along = '0;
      default: pick_along = pick_second <<< 4;
    endcase
  end

  // A subtracted term is inverted, and its borrow takes bit 0 of the c0
  // term, which is always clear.
  assign pick_terms[0] = center(pick_plane) | value_t'(pick_step < 2'd2);
  assign pick_terms[1] = pick_first <<< 5;
  assign pick_terms[2] = pick_along;
  assign pick_terms[3] = value_t'(256);

  dru_csa_tree #(
    .COUNT (4),
    .WIDTH (VALUE_W)
  ) u_base_terms (
    .operands (pick_terms),
    .sum      (pick_sum),
    .carry    (pick_carry)
  );

  // The terms are registered in carry-save form, and the base a cycle
  // later, so each base is ready two counts after its plane is picked. The
  // top base of segment s loads at count s+2 and the first left base at
  // count 6.
  always_ff @(posedge pipe_clk) begin
    base_sum <= pick_sum;
    base_carry <= pick_carry[VALUE_W-1:1];
  end

  always_ff @(posedge pipe_clk) begin
    base_start <= base_sum + {base_carry, 1'b0};
  end

  // advance the bases in two halves
  // The upper half takes the carry of the lower half one cycle later, so
  // that no carry runs through all the bits in one cycle. A base is next
  // read well after both halves are done.
  localparam int LOW_W = 14;
  localparam int HIGH_W = VALUE_W - LOW_W;

  value_t [3:0] top_base;
  value_t       left_base;
  value_t       left_step;
  logic         left_base_clk;

  for (genvar segment_index = 0; segment_index < 4; segment_index++) begin : g_top_base
    logic              top_base_clk;
    value_t            step;
    logic [LOW_W-1:0]  low;
    logic [HIGH_W-1:0] high;
    logic              carry;

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && ((loading && load_count == 4'(segment_index + 2))
                                || (word_valid && segment == 2'(segment_index)
                                    && (word[1:0] == 2'd1 || word[1:0] == 2'd2)))),
      .test_enable (gate_test),
      .gclk        (top_base_clk)
    );

    assign step = rise(top_planes[segment_index]);

    always_ff @(posedge top_base_clk) begin
      if (loading) begin
        low <= base_start[LOW_W-1:0];
        high <= base_start[VALUE_W-1:LOW_W];
        carry <= 1'b0;
      end else if (word[1:0] == 2'd1) begin
        {carry, low} <= {1'b0, low} + {1'b0, step[LOW_W-1:0]};
        high <= high + step[VALUE_W-1:LOW_W];
      end else begin
        high <= high + HIGH_W'(carry);
        carry <= 1'b0;
      end
    end

    assign top_base[segment_index] = {high, low};
  end

  dru_clock_gate u_left_base_gate (
    .clk         (clk),
    .enable      (advance && ((loading && load_count == 4'd6)
                              || (word_valid && (word[3:0] == 4'd2 || word[3:0] == 4'd3)))),
    .test_enable (gate_test),
    .gclk        (left_base_clk)
  );

  logic [LOW_W-1:0]  left_low;
  logic [HIGH_W-1:0] left_high;
  logic              left_carry;

  assign left_step = rise(left_plane);

  always_ff @(posedge left_base_clk) begin
    if (loading || left_reload) begin
      left_low <= base_start[LOW_W-1:0];
      left_high <= base_start[VALUE_W-1:LOW_W];
      left_carry <= 1'b0;
    end else if (word[3:0] == 4'd2) begin
      {left_carry, left_low} <= {1'b0, left_low} + {1'b0, left_step[LOW_W-1:0]};
      left_high <= left_high + left_step[VALUE_W-1:LOW_W];
    end else begin
      left_high <= left_high + HIGH_W'(left_carry);
      left_carry <= 1'b0;
    end
  end

  assign left_base = {left_high, left_low};

  // run the edge plane along the word
  logic [9:0] word_ahead;
  logic [5:0] row_ahead;
  logic       top_ahead;
  slope_t     edge_step;
  logic       edge_start;
  value_t     edge_value;
  slope_t     edge_slope;

  assign word_ahead = word + 10'd1;
  assign row_ahead = word_ahead[9:4];
  assign top_ahead = use_top && width != 3'd0 && row_ahead < 6'(width);

  // The gx of the edge plane is picked for the next word, so that it
  // reaches the edge adder from a flop.
  always_ff @(posedge pipe_clk) begin
    if (top_ahead) begin
      edge_step <= slope_t'(slope(top_planes[word_ahead[3:2]]));
    end else begin
      edge_step <= slope_t'(slope(left_planes[row_ahead[5:4]]));
    end
  end

  assign edge_start = top_mode ? word[1:0] == 2'd0 : word[3:0] == 4'd0;

  always_ff @(posedge pipe_clk) begin
    if (edge_start) begin
      edge_value <= top_mode ? top_base[segment] : left_base;
    end else begin
      edge_value <= edge_value + (value_t'(edge_step) <<< 2);
    end
    edge_slope <= edge_step;
  end

  // select each pixel's planes
  logic [PIXELS-1:0] select_apply;
  logic [PIXELS-1:0] level_apply;
  logic [15:0]       own_level [PIXELS];
  logic [15:0]       neighbour_level [PIXELS];

  always_ff @(posedge pipe_clk) begin
    select_apply <= evaluate_apply;
    level_apply <= select_apply;
  end

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_eval
    value_t own_select;
    value_t own_slope_select;
    value_t neighbour_select;
    value_t neighbour_slope_select;
    value_t own_value;
    value_t neighbour_value;
    value_t own_sum;
    value_t neighbour_sum;

    always_comb begin
      own_select = '0;
      own_slope_select = '0;
      neighbour_select = {VALUE_W{evaluate_edge_hot[pixel]}} & edge_value;
      neighbour_slope_select = {VALUE_W{evaluate_edge_hot[pixel]}} & value_t'(edge_slope);
      for (int label = 0; label < LABELS; label++) begin
        own_select = own_select | ({VALUE_W{evaluate_own_hot[pixel][label]}} & running[label]);
        own_slope_select = own_slope_select | ({VALUE_W{evaluate_own_hot[pixel][label]}} & slope(own_planes[label]));
        neighbour_select = neighbour_select | ({VALUE_W{evaluate_neighbour_hot[pixel][label]}} & running[label]);
        neighbour_slope_select = neighbour_slope_select | ({VALUE_W{evaluate_neighbour_hot[pixel][label]}} & slope(own_planes[label]));
      end
    end

    always_ff @(posedge pipe_clk) begin
      own_value <= own_select;
      neighbour_value <= neighbour_select;
    end

    // add the pixel offset
    if (pixel == 0) begin : g_first
      assign own_sum = own_value;
      assign neighbour_sum = neighbour_value;
    end else begin : g_next
      slope_t own_slope;
      slope_t neighbour_slope;

      always_ff @(posedge pipe_clk) begin
        own_slope <= slope_t'(own_slope_select);
        neighbour_slope <= slope_t'(neighbour_slope_select);
      end

      if (pixel == 1) begin : g_second
        assign own_sum = own_value + value_t'(own_slope);
        assign neighbour_sum = neighbour_value + value_t'(neighbour_slope);
      end else if (pixel == 2) begin : g_third
        assign own_sum = own_value + (value_t'(own_slope) <<< 1);
        assign neighbour_sum = neighbour_value + (value_t'(neighbour_slope) <<< 1);
      end else begin : g_fourth
        assign own_sum = own_value + value_t'(own_slope) + (value_t'(own_slope) <<< 1);
        assign neighbour_sum = neighbour_value + value_t'(neighbour_slope) + (value_t'(neighbour_slope) <<< 1);
      end
    end

    // shift and clamp
    always_ff @(posedge pipe_clk) begin
      own_level[pixel] <= clamp(own_sum[VALUE_W-1:9]);
      neighbour_level[pixel] <= clamp(neighbour_sum[VALUE_W-1:9]);
    end
  end

  // take the difference
  logic [PIXELS-1:0]        mix_apply;
  logic [PIXELS-1:0][15:0]  mix_own;
  logic signed [16:0]       mix_difference [PIXELS];

  always_ff @(posedge pipe_clk) begin
    mix_apply <= level_apply;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      mix_own[pixel] <= own_level[pixel];
      mix_difference[pixel] <= signed'({1'b0, neighbour_level[pixel]}) - signed'({1'b0, own_level[pixel]});
    end
  end

  // blend with weight B
  // own*(256-B) + nb*B is written as own*256 + (nb-own)*B so that one
  // multiplier and one carry chain serve each pixel. The partial products
  // of (nb-own)*B and own*256 + 128 are reduced to carry-save form, and the
  // carry chain follows in the next stage. A pixel without a neighbour
  // takes no partial products.
  logic [23:0] scaled_sum [PIXELS];
  logic [22:0] scaled_carry [PIXELS];
  logic [23:0] blended [PIXELS];

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_blend
    logic [8:0][23:0] rows;
    logic [23:0]      weighted_sum;
    logic [23:0]      weighted_carry;

    always_comb begin
      for (int index = 0; index < 8; index++) begin
        if (blend[index] && mix_apply[pixel]) begin
          rows[index] = 24'(mix_difference[pixel]) << index;
        end else begin
          rows[index] = '0;
        end
      end
      rows[8] = {mix_own[pixel], 8'h80};
    end

    dru_csa_tree #(
      .COUNT (9),
      .WIDTH (24)
    ) u_tree (
      .operands (rows),
      .sum      (weighted_sum),
      .carry    (weighted_carry)
    );

    always_ff @(posedge pipe_clk) begin
      scaled_sum[pixel] <= weighted_sum;
      scaled_carry[pixel] <= weighted_carry[23:1];
    end
  end

  always_comb begin
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      blended[pixel] = scaled_sum[pixel] + {scaled_carry[pixel], 1'b0};
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      out_data[16*pixel +: 16] <= blended[pixel][23:8];
    end
  end

  // track words through the pipeline
  logic evaluate_valid;
  logic evaluate_last;
  logic select_valid;
  logic select_last;
  logic level_valid;
  logic level_last;
  logic mix_valid;
  logic mix_last;
  logic scale_valid;
  logic scale_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evaluate_valid <= 1'b0;
      evaluate_last <= 1'b0;
      select_valid <= 1'b0;
      select_last <= 1'b0;
      level_valid <= 1'b0;
      level_last <= 1'b0;
      mix_valid <= 1'b0;
      mix_last <= 1'b0;
      scale_valid <= 1'b0;
      scale_last <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (advance) begin
      evaluate_valid <= word_valid;
      evaluate_last <= word_valid && word == 10'(OUT_WORDS - 1);
      select_valid <= evaluate_valid;
      select_last <= evaluate_last;
      level_valid <= select_valid;
      level_last <= select_last;
      mix_valid <= level_valid;
      mix_last <= level_last;
      scale_valid <= mix_valid;
      scale_last <= mix_last;
      out_valid <= scale_valid;
      out_last <= scale_last;
    end
  end

endmodule
