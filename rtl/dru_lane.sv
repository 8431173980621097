// Clustering assignment lane

module dru_lane
  import dru_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 gclk,
  input  logic                                 rst_n,

  input  logic [7:0]                           color_weight,
  input  logic [7:0]                           space_weight,
  input  logic [LABELS-1:0][PIX_W+2*POS_W-1:0] centers,

  input  logic                                 in_valid,
  input  logic                                 in_last,
  input  logic [PIX_W-1:0]                     in_pixel,
  input  logic [11:0]                          in_position,

  output logic                                 out_valid,
  output logic                                 out_last,
  output logic [3:0]                           out_label,
  output logic [PIX_W-1:0]                     out_pixel,
  output logic [11:0]                          out_position
);

  localparam int CENTER_W = PIX_W + 2 * POS_W;
  localparam int CANDIDATES = 9;
  localparam int COLOR_DISTANCE_W = CHAN_W + 2;
  localparam int SPACE_DISTANCE_W = POS_W + 1;
  localparam int DISTANCE_W = 20;
  localparam int WEIGHT_W = 8;
  localparam int MULTIPLE_W = WEIGHT_W + 3;
  localparam int COLOR_DIGITS = COLOR_DISTANCE_W / 3;
  localparam int SPACE_DIGITS = (SPACE_DISTANCE_W + 1) / 2;
  localparam int GROUPS = DISTANCE_W / 4;
  localparam int ROWS = 3;
  localparam int STAGES = 6;

  typedef struct packed {
    logic [DISTANCE_W-1:0] distance;
    logic [3:0]            label;
  } entry_t;

  // pipeline valid and pixel
  logic [STAGES-1:0]                  valid;
  logic [STAGES-1:0]                  last;
  logic [STAGES-1:1][PIX_W-1:0]       pixel;
  logic [STAGES-1:0][11:0]            position;

  // candidate distances
  logic [CANDIDATES-1:0][3:0]                  candidate_label;
  logic [CANDIDATES-1:0][CHAN_W-1:0]           color_sum;
  logic [CANDIDATES-1:0][CHAN_W-1:0]           color_carry;
  logic [CANDIDATES-1:0][1:0][POS_W-1:0]       space_difference;
  logic [CANDIDATES-1:0][COLOR_DISTANCE_W-1:0] color_distance;
  logic [CANDIDATES-1:0][SPACE_DISTANCE_W-1:0] space_distance;
  logic [CANDIDATES-1:0][DISTANCE_W-1:0]       weighted_sum;
  logic [CANDIDATES-1:0][DISTANCE_W-1:1]       weighted_carry;
  logic [CANDIDATES-1:0][DISTANCE_W-1:0]       distance;

  // pixel, weights and their odd multiples, one copy for each row of three candidates to keep
  // the fan-out local
  logic [ROWS-1:0][PIX_W-1:0]           pixel_copy;
  logic [ROWS-1:0][WEIGHT_W-1:0]        weight_color;
  logic [ROWS-1:0][WEIGHT_W-1:0]        weight_space;
  logic [ROWS-1:0][2:0][MULTIPLE_W-1:0] odd_color;
  logic [ROWS-1:0][MULTIPLE_W-1:0]      triple_space;

  // selection in rows of three
  entry_t [CANDIDATES-1:0] entry;
  entry_t [ROWS-1:0]       finalist;
  entry_t                  winner;

  function automatic logic [CHAN_W-1:0] absolute_difference(input logic [CHAN_W-1:0] a,
                                                           input logic [CHAN_W-1:0] b);
    logic [CHAN_W:0] forward;
    logic [CHAN_W:0] backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = {1'b0, b} - {1'b0, a};
    return forward[CHAN_W] ? backward[CHAN_W-1:0] : forward[CHAN_W-1:0];
  endfunction

  // 3, 5 and 7 times the weight
  function automatic logic [2:0][MULTIPLE_W-1:0] odd_multiples(input logic [WEIGHT_W-1:0] weight);
    odd_multiples[0] = MULTIPLE_W'(weight) + MULTIPLE_W'({weight, 1'b0});
    odd_multiples[1] = MULTIPLE_W'(weight) + MULTIPLE_W'({weight, 2'b0});
    odd_multiples[2] = MULTIPLE_W'({weight, 3'b0}) - MULTIPLE_W'(weight);
  endfunction

  // weight times a radix-8 digit
  function automatic logic [MULTIPLE_W-1:0] octal_multiple(input logic [2:0]                 digit,
                                                           input logic [WEIGHT_W-1:0]        weight,
                                                           input logic [2:0][MULTIPLE_W-1:0] odd);
    case (digit)
      3'd0: return '0;
      3'd1: return MULTIPLE_W'(weight);
      3'd2: return MULTIPLE_W'({weight, 1'b0});
      3'd3: return odd[0];
      3'd4: return MULTIPLE_W'({weight, 2'b0});
      3'd5: return odd[1];
      3'd6: return {odd[0][MULTIPLE_W-2:0], 1'b0};
      default: return odd[2];
    endcase
  endfunction

  // weight times a radix-4 digit
  function automatic logic [MULTIPLE_W-1:0] quaternary_multiple(input logic [1:0]            digit,
                                                                input logic [WEIGHT_W-1:0]   weight,
                                                                input logic [MULTIPLE_W-1:0] triple);
    case (digit)
      2'd0: return '0;
      2'd1: return MULTIPLE_W'(weight);
      2'd2: return MULTIPLE_W'({weight, 1'b0});
      default: return triple;
    endcase
  endfunction

  function automatic int window_origin(input logic [1:0] grid_cell);
    if (grid_cell == 2'd0) begin
      return 0;
    end else if (grid_cell == 2'd3) begin
      return 1;
    end
    return int'(grid_cell) - 1;
  endfunction

  // Rows and columns 1 and 2 are in every window, so only the first row and column of
  // the window move (to 0 or 3), which keeps the center select to one row and column.
  function automatic logic [3:0] slot_label(input int slot, input logic window_row, input logic window_column);
    logic [1:0] row;
    logic [1:0] column;
    row = (slot / 3 == 0) ? {2{window_row}} : 2'(slot / 3);
    column = (slot % 3 == 0) ? {2{window_column}} : 2'(slot % 3);
    return {row, column};
  endfunction

  function automatic logic all_distinct(input logic [CANDIDATES-1:0][3:0] label);
    for (int first = 0; first < CANDIDATES; first++) begin
      for (int second = first + 1; second < CANDIDATES; second++) begin
        if (label[first] == label[second]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Tell whether a is below b, or equal to b where a wins the tie. Groups of four bits are
  // compared apart and merged as a tree, with the tie as the lowest group, to keep the compare
  // off one long chain.
  function automatic logic below(input logic [DISTANCE_W-1:0] a, input logic [DISTANCE_W-1:0] b,
                                 input logic a_wins_tie);
    logic [GROUPS:0] less;
    logic [GROUPS:0] same;
    int              count;
    less[0] = a_wins_tie;
    same[0] = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      less[group+1] = a[4*group +: 4] < b[4*group +: 4];
      same[group+1] = a[4*group +: 4] == b[4*group +: 4];
    end
    count = GROUPS + 1;
    for (int level = 0; level < $clog2(GROUPS + 1); level++) begin
      for (int node = 0; node < count / 2; node++) begin
        less[node] = less[2*node+1] || (same[2*node+1] && less[2*node]);
        same[node] = same[2*node+1] && same[2*node];
      end
      if (count % 2 == 1) begin
        less[count/2] = less[count-1];
        same[count/2] = same[count-1];
      end
      count = (count + 1) / 2;
    end
    return less[0];
  endfunction

  // The second and third entries follow each other in label order, and the first moves to
  // the top (row or column 3) when first_last is set. A tie then goes to the lowest label by
  // position alone, so the comparators need not carry the label.
  function automatic entry_t smallest(input entry_t first, input entry_t second, input entry_t third,
                                      input logic first_last);
    logic second_below_first;
    logic third_below_first;
    logic third_below_second;
    second_below_first = below(second.distance, first.distance, first_last);
    third_below_first = below(third.distance, first.distance, first_last);
    third_below_second = below(third.distance, second.distance, 1'b0);
    if (!second_below_first && !third_below_first) begin
      return first;
    end else if (second_below_first && !third_below_second) begin
      return second;
    end
    return third;
  endfunction

  // move valid and last on the free clock, data on the gated clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      last <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
      last <= {last[STAGES-2:0], in_valid && in_last};
    end
  end

  always_ff @(posedge gclk) begin
    pixel <= {pixel[STAGES-2:1], pixel_copy[0]};
    position <= {position[STAGES-2:0], in_position};
    pixel_copy <= {ROWS{in_pixel}};
    weight_color <= {ROWS{color_weight}};
    weight_space <= {ROWS{space_weight}};
    odd_color <= {ROWS{odd_multiples(color_weight)}};
    triple_space <= {ROWS{MULTIPLE_W'(space_weight) + MULTIPLE_W'({space_weight, 1'b0})}};
  end

  for (genvar slot = 0; slot < CANDIDATES; slot++) begin : g_candidate

    logic [CENTER_W-1:0]                                  center;
    logic [2:0][CHAN_W-1:0]                               color_difference;
    logic [COLOR_DIGITS+SPACE_DIGITS-1:0][DISTANCE_W-1:0] partial;
    logic [2*SPACE_DIGITS-1:0]                            space_digits;
    logic [DISTANCE_W-1:0]                                tree_sum;
    logic [DISTANCE_W-1:0]                                tree_carry;

    // Only the first row and column of the window move, so register the center of those
    // slots as the pixel arrives. The other four centers are fixed during an iteration.
    if ((slot / 3 == 0) || (slot % 3 == 0)) begin : g_moving
      always_ff @(posedge gclk) begin
        center <= centers[slot_label(slot, in_position[11], in_position[5])];
      end
    end else begin : g_fixed
      assign center = centers[slot_label(slot, 1'b0, 1'b0)];
    end

    assign candidate_label[slot] = slot_label(slot, position[0][11], position[0][5]);

    // take the absolute differences and compress the three colors to two (stage 1)
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      assign color_difference[channel] =
        absolute_difference(pixel_copy[slot / 3][channel*CHAN_W +: CHAN_W], center[channel*CHAN_W +: CHAN_W]);
    end

    always_ff @(posedge gclk) begin
      color_sum[slot] <= color_difference[0] ^ color_difference[1] ^ color_difference[2];
      color_carry[slot] <= (color_difference[0] & color_difference[1])
                         | (color_difference[0] & color_difference[2])
                         | (color_difference[1] & color_difference[2]);
      for (int axis = 0; axis < 2; axis++) begin
        space_difference[slot][axis] <= POS_W'(absolute_difference(CHAN_W'(position[0][axis*POS_W +: POS_W]),
                                                                   CHAN_W'(center[PIX_W+axis*POS_W +: POS_W])));
      end
    end

    // add up the color and the space distances (stage 2)
    always_ff @(posedge gclk) begin
      color_distance[slot] <= COLOR_DISTANCE_W'(color_sum[slot])
                            + COLOR_DISTANCE_W'({color_carry[slot], 1'b0});
      space_distance[slot] <= SPACE_DISTANCE_W'(space_difference[slot][0])
                            + SPACE_DISTANCE_W'(space_difference[slot][1]);
    end

    // Weigh color and space as one carry-save sum, a row for each radix-8 digit of the color
    // distance and each radix-4 digit of the space distance, eight rows in all (stage 3).
    assign space_digits = (2 * SPACE_DIGITS)'(space_distance[slot]);

    always_comb begin
      for (int digit = 0; digit < COLOR_DIGITS; digit++) begin
        partial[digit] = DISTANCE_W'(octal_multiple(color_distance[slot][3*digit +: 3],
                                                    weight_color[slot / 3],
                                                    odd_color[slot / 3])) << (3 * digit);
      end
      for (int digit = 0; digit < SPACE_DIGITS; digit++) begin
        partial[COLOR_DIGITS+digit] = DISTANCE_W'(quaternary_multiple(space_digits[2*digit +: 2],
                                                                      weight_space[slot / 3],
                                                                      triple_space[slot / 3])) << (2 * digit);
      end
    end

    dru_csa_tree #(
      .COUNT (COLOR_DIGITS + SPACE_DIGITS),
      .WIDTH (DISTANCE_W)
    ) u_tree (
      .operands (partial),
      .sum      (tree_sum),
      .carry    (tree_carry)
    );

    // The tree ends on a row of carries, shifted up, so its lowest bit is always clear.
    always_ff @(posedge gclk) begin
      weighted_sum[slot] <= tree_sum;
      weighted_carry[slot] <= tree_carry[DISTANCE_W-1:1];
    end

    // resolve the carries, which cannot overflow 20 bits (stage 4)
    always_ff @(posedge gclk) begin
      distance[slot] <= weighted_sum[slot] + {weighted_carry[slot], 1'b0};
    end

    assign entry[slot].distance = distance[slot];
    assign entry[slot].label = slot_label(slot, position[4][11], position[4][5]);

  end

`ifndef SYNTHESIS
  // start the checks after a reset of three cycles
  // A random start can leave the reset synchronizer low for two cycles, which is no reset.
  bit [1:0] reset_cycles = 2'd0;
  bit       reset_done = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_cycles <= (reset_cycles == 2'd2) ? 2'd2 : reset_cycles + 2'd1;
      reset_done <= reset_done || reset_cycles == 2'd2;
    end else begin
      reset_cycles <= 2'd0;
    end
  end

  // check that each candidate lies in the window written out from the rule
  for (genvar slot = 0; slot < CANDIDATES; slot++) begin : g_window_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
      !valid[0]
      || ((int'(candidate_label[slot][3:2]) - window_origin(position[0][11:10]) inside {[0:2]})
          && (int'(candidate_label[slot][1:0]) - window_origin(position[0][5:4]) inside {[0:2]})));
  end

  // check that the nine candidates differ, which with the check above makes them the window
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !valid[0] || all_distinct(candidate_label));
`endif

  // keep the nearest candidate of each row (stage 5)
  always_ff @(posedge gclk) begin
    for (int row = 0; row < ROWS; row++) begin
      finalist[row] <= smallest(entry[3*row], entry[3*row+1], entry[3*row+2], position[4][5]);
    end
  end

  // pick the winner (stage 6)
  assign winner = smallest(finalist[0], finalist[1], finalist[2], position[5][11]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= valid[STAGES-1];
      out_last <= last[STAGES-1];
    end
  end

  always_ff @(posedge gclk) begin
    out_label <= winner.label;
    out_pixel <= pixel[STAGES-1];
    out_position <= position[STAGES-1];
  end

endmodule
