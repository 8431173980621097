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
  localparam int SPACE_PRODUCT_W = 15;
  localparam int ROWS = 3;

  // Put the label below the distance, so that every key is unique and the smallest key is
  // the nearest candidate with the lowest label, whatever the order of the comparisons.
  typedef struct packed {
    logic [DISTANCE_W-1:0] distance;
    logic [3:0]            label;
  } entry_t;

  // pipeline valid and pixel
  logic [3:0]                  valid;
  logic [3:0]                  last;
  logic [3:0][PIX_W-1:0]       pixel;
  logic [3:0][11:0]            position;

  // candidate distances
  logic [CANDIDATES-1:0][3:0]                  candidate_label;
  logic [CANDIDATES-1:0][COLOR_DISTANCE_W-1:0] color_distance;
  logic [CANDIDATES-1:0][SPACE_DISTANCE_W-1:0] space_distance;
  logic [CANDIDATES-1:0][DISTANCE_W-1:0]       color_product;
  logic [CANDIDATES-1:0][SPACE_PRODUCT_W-1:0]  space_product;

  // weights, one copy for each row of three multipliers to keep the fan-out local
  logic [ROWS-1:0][7:0] weight_color;
  logic [ROWS-1:0][7:0] weight_space;

  // selection in rows of three
  entry_t [CANDIDATES-1:0] entry;
  entry_t [ROWS-1:0]  finalist;
  entry_t                  winner;

  function automatic logic [CHAN_W-1:0] absolute_difference(input logic [CHAN_W-1:0] a,
                                                           input logic [CHAN_W-1:0] b);
    logic [CHAN_W:0] forward;
    logic [CHAN_W:0] backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = {1'b0, b} - {1'b0, a};
    return forward[CHAN_W] ? backward[CHAN_W-1:0] : forward[CHAN_W-1:0];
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

  // compare all three pairs at once
  function automatic entry_t smallest(input entry_t first, input entry_t second, input entry_t third);
    logic second_below_first;
    logic third_below_first;
    logic third_below_second;
    second_below_first = second < first;
    third_below_first = third < first;
    third_below_second = third < second;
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
      valid <= {valid[2:0], in_valid};
      last <= {last[2:0], in_valid && in_last};
    end
  end

  always_ff @(posedge gclk) begin
    pixel <= {pixel[2:0], in_pixel};
    position <= {position[2:0], in_position};
    weight_color <= {ROWS{color_weight}};
    weight_space <= {ROWS{space_weight}};
  end

  // measure the distance to each candidate of the 3x3 window (stage 1)
  for (genvar slot = 0; slot < CANDIDATES; slot++) begin : g_candidate

    logic [CENTER_W-1:0] center;
    logic                window_row;
    logic                window_column;
    logic [CHAN_W-1:0]   difference_y;
    logic [CHAN_W-1:0]   difference_cb;
    logic [CHAN_W-1:0]   difference_cr;
    logic [CHAN_W-1:0]   difference_column;
    logic [CHAN_W-1:0]   difference_row;

    // Register the window origin, the cell minus one clamped to 0..1, which is bit 5 of the
    // coordinate. Each candidate takes its own copy so that the select fans out to one center.
    always_ff @(posedge gclk) begin
      window_row <= in_position[11];
      window_column <= in_position[5];
    end

    assign candidate_label[slot] = slot_label(slot, window_row, window_column);
    assign center = centers[candidate_label[slot]];

    assign difference_y = absolute_difference(pixel[0][9:0], center[9:0]);
    assign difference_cb = absolute_difference(pixel[0][19:10], center[19:10]);
    assign difference_cr = absolute_difference(pixel[0][29:20], center[29:20]);
    assign difference_column = absolute_difference(CHAN_W'(position[0][5:0]), CHAN_W'(center[35:30]));
    assign difference_row = absolute_difference(CHAN_W'(position[0][11:6]), CHAN_W'(center[41:36]));

    always_ff @(posedge gclk) begin
      color_distance[slot] <= COLOR_DISTANCE_W'(difference_y)
                            + COLOR_DISTANCE_W'(difference_cb)
                            + COLOR_DISTANCE_W'(difference_cr);
      space_distance[slot] <= SPACE_DISTANCE_W'(difference_column)
                            + SPACE_DISTANCE_W'(difference_row);
    end

    // check that the candidate lies in the window written out from the rule
    assert property (@(posedge clk) disable iff (!rst_n)
      !valid[0]
      || ((int'(candidate_label[slot][3:2]) - window_origin(position[0][11:10]) inside {[0:2]})
          && (int'(candidate_label[slot][1:0]) - window_origin(position[0][5:4]) inside {[0:2]})));

    // weigh color and space (stage 2)
    always_ff @(posedge gclk) begin
      color_product[slot] <= DISTANCE_W'(weight_color[slot / 3] * color_distance[slot]);
      space_product[slot] <= SPACE_PRODUCT_W'(weight_space[slot / 3] * space_distance[slot]);
    end

    assign entry[slot].distance = color_product[slot] + DISTANCE_W'(space_product[slot]);
    assign entry[slot].label = slot_label(slot, position[2][11], position[2][5]);

  end

  // check that the nine candidates differ, which with the check above makes them the window
  assert property (@(posedge clk) disable iff (!rst_n) !valid[0] || all_distinct(candidate_label));

  // add the products and keep the nearest candidate of each row (stage 3)
  always_ff @(posedge gclk) begin
    for (int row = 0; row < ROWS; row++) begin
      finalist[row] <= smallest(entry[3*row], entry[3*row+1], entry[3*row+2]);
    end
  end

  // pick the winner (stage 4)
  assign winner = smallest(finalist[0], finalist[1], finalist[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= valid[3];
      out_last <= last[3];
    end
  end

  always_ff @(posedge gclk) begin
    out_label <= winner.label;
    out_pixel <= pixel[3];
    out_position <= position[3];
  end

endmodule
