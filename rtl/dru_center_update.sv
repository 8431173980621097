// Clustering center update

module dru_center_update
  import dru_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                gclk,
  input  logic                                                rst_n,

  input  logic                                                load_seeds,
  input  logic [LABELS-1:0][PIX_W-1:0]                        seeds,

  input  logic                                                start,
  output logic                                                busy,
  output logic                                                done,

  output logic                                                read_en,
  output logic [3:0]                                          read_label,
  input  logic [LANES-1:0][3*ACC_COLOR_W-1:0]                 read_color,
  input  logic [LANES-1:0][2*ACC_POS_W+ACC_COUNT_W-1:0]       read_position,

  output logic [LABELS-1:0][PIX_W+2*POS_W-1:0]                centers,

  output logic                                                cu_report,
  output logic [7:0]                                          cu_cycles
);

  localparam int TREE_LANES = 4;

  // totals over the 4,096 pixels of a tile
  localparam int COLOR_TOTAL_W = 22;
  localparam int POSITION_TOTAL_W = 18;
  localparam int COUNT_TOTAL_W = 13;

  // read, carry-save sum of the lanes, total, then a quotient bit a cycle
  localparam int TOTAL_STAGE = 3;
  localparam int LATENCY = TOTAL_STAGE + CHAN_W;
  localparam int POSITION_DELAY = CHAN_W - POS_W;

  // lane sums, padded to four lanes
  logic [TREE_LANES-1:0][2:0][ACC_COLOR_W-1:0] lane_color;
  logic [TREE_LANES-1:0][1:0][ACC_POS_W-1:0]   lane_position;
  logic [TREE_LANES-1:0][ACC_COUNT_W-1:0]      lane_count;

  // adder tree
  logic [TREE_LANES-1:0][COUNT_TOTAL_W-1:0] count_operands;
  logic [COUNT_TOTAL_W-1:0]                 count_tree_sum;
  logic [COUNT_TOTAL_W-1:0]                 count_tree_carry;
  logic [2:0][COLOR_TOTAL_W-1:0]            color_sum;
  logic [2:0][COLOR_TOTAL_W-1:1]            color_carry;
  logic [1:0][POSITION_TOTAL_W-1:0]         position_sum;
  logic [1:0][POSITION_TOTAL_W-1:1]         position_carry;
  logic [COUNT_TOTAL_W-1:0]                 count_sum;
  logic [COUNT_TOTAL_W-1:1]                 count_carry;
  logic [2:0][COLOR_TOTAL_W-1:0]            total_color;
  logic [1:0][POSITION_TOTAL_W-1:0]         total_position;
  logic [COUNT_TOTAL_W-1:0]                 total_count;

  // quotients
  logic [2:0][CHAN_W-1:0]                   mean_color;
  logic [1:0][POS_W-1:0]                    position_quotient;
  logic [POSITION_DELAY:1][1:0][POS_W-1:0]  position_delay;
  logic [1:0][POS_W-1:0]                    mean_position;

  // label of each pipeline stage
  logic [LATENCY:1]                         tag_valid;
  logic [LATENCY:1][3:0]                    tag_label;
  logic [LATENCY:TOTAL_STAGE+1]             tag_nonzero;

  // latency measurement
  logic [7:0]                               elapsed;

  // read the 16 labels of the finished bank, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      read_en <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (start) begin
        read_en <= 1'b1;
      end else if (read_label == 4'd15) begin
        read_en <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_label <= '0;
    end else if (read_en) begin
      read_label <= read_label + 4'd1;
    end
  end

  // split the lane words into fields
  for (genvar lane = 0; lane < TREE_LANES; lane++) begin : g_lane
    if (lane < LANES) begin : g_present
      for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        assign lane_color[lane][channel] = read_color[lane][channel*ACC_COLOR_W +: ACC_COLOR_W];
      end
      assign lane_position[lane][0] = read_position[lane][ACC_POS_W-1:0];
      assign lane_position[lane][1] = read_position[lane][2*ACC_POS_W-1:ACC_POS_W];
      assign lane_count[lane] = read_position[lane][2*ACC_POS_W +: ACC_COUNT_W];
    end else begin : g_absent
      assign lane_color[lane] = '0;
      assign lane_position[lane] = '0;
      assign lane_count[lane] = '0;
    end
  end

  // Add the lanes in carry-save form straight from the register files, and leave the carries
  // to the next cycle. A tree ends on a row of carries shifted up, so their lowest bit is clear.
  for (genvar channel = 0; channel < 3; channel++) begin : g_color_tree
    logic [TREE_LANES-1:0][COLOR_TOTAL_W-1:0] operands;
    logic [COLOR_TOTAL_W-1:0]                 tree_sum;
    logic [COLOR_TOTAL_W-1:0]                 tree_carry;

    for (genvar lane = 0; lane < TREE_LANES; lane++) begin : g_operand
      assign operands[lane] = COLOR_TOTAL_W'(lane_color[lane][channel]);
    end

    dru_csa_tree #(
      .COUNT (TREE_LANES),
      .WIDTH (COLOR_TOTAL_W)
    ) u_tree (
      .operands (operands),
      .sum      (tree_sum),
      .carry    (tree_carry)
    );

    always_ff @(posedge gclk) begin
      color_sum[channel] <= tree_sum;
      color_carry[channel] <= tree_carry[COLOR_TOTAL_W-1:1];
    end
  end

  for (genvar axis = 0; axis < 2; axis++) begin : g_position_tree
    logic [TREE_LANES-1:0][POSITION_TOTAL_W-1:0] operands;
    logic [POSITION_TOTAL_W-1:0]                 tree_sum;
    logic [POSITION_TOTAL_W-1:0]                 tree_carry;

    for (genvar lane = 0; lane < TREE_LANES; lane++) begin : g_operand
      assign operands[lane] = POSITION_TOTAL_W'(lane_position[lane][axis]);
    end

    dru_csa_tree #(
      .COUNT (TREE_LANES),
      .WIDTH (POSITION_TOTAL_W)
    ) u_tree (
      .operands (operands),
      .sum      (tree_sum),
      .carry    (tree_carry)
    );

    always_ff @(posedge gclk) begin
      position_sum[axis] <= tree_sum;
      position_carry[axis] <= tree_carry[POSITION_TOTAL_W-1:1];
    end
  end

  for (genvar lane = 0; lane < TREE_LANES; lane++) begin : g_count_operand
    assign count_operands[lane] = COUNT_TOTAL_W'(lane_count[lane]);
  end

  dru_csa_tree #(
    .COUNT (TREE_LANES),
    .WIDTH (COUNT_TOTAL_W)
  ) u_count_tree (
    .operands (count_operands),
    .sum      (count_tree_sum),
    .carry    (count_tree_carry)
  );

  always_ff @(posedge gclk) begin
    count_sum <= count_tree_sum;
    count_carry <= count_tree_carry[COUNT_TOTAL_W-1:1];
  end

  // resolve the carries
  always_ff @(posedge gclk) begin
    for (int channel = 0; channel < 3; channel++) begin
      total_color[channel] <= color_sum[channel] + {color_carry[channel], 1'b0};
    end
    for (int axis = 0; axis < 2; axis++) begin
      total_position[axis] <= position_sum[axis] + {position_carry[axis], 1'b0};
    end
    total_count <= count_sum + {count_carry, 1'b0};
  end

  // divide each sum by the count
  for (genvar channel = 0; channel < 3; channel++) begin : g_color_divider
    dru_divider #(
      .NUMERATOR_W (COLOR_TOTAL_W),
      .DIVISOR_W   (COUNT_TOTAL_W),
      .QUOTIENT_W  (CHAN_W)
    ) u_divider (
      .clk       (gclk),
      .numerator (total_color[channel]),
      .divisor   (total_count),
      .quotient  (mean_color[channel])
    );
  end

  for (genvar axis = 0; axis < 2; axis++) begin : g_position_divider
    dru_divider #(
      .NUMERATOR_W (POSITION_TOTAL_W),
      .DIVISOR_W   (COUNT_TOTAL_W),
      .QUOTIENT_W  (POS_W)
    ) u_divider (
      .clk       (gclk),
      .numerator (total_position[axis]),
      .divisor   (total_count),
      .quotient  (position_quotient[axis])
    );
  end

  // delay the position means to meet the color means, which take four more bits
  always_ff @(posedge gclk) begin
    position_delay <= {position_delay[POSITION_DELAY-1:1], position_quotient};
  end

  assign mean_position = position_delay[POSITION_DELAY];

  // carry the label alongside the sums and quotients
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[LATENCY-1:1], read_en};
    end
  end

  always_ff @(posedge clk) begin
    tag_label <= {tag_label[LATENCY-1:1], read_label};
    tag_nonzero <= {tag_nonzero[LATENCY-1:TOTAL_STAGE+1], total_count != '0};
  end

  assign done = tag_valid[LATENCY] && (tag_label[LATENCY] == 4'd15);

  // load the seeds at tile start, then each new center, keeping the old one for a label with no pixels
  always_ff @(posedge clk) begin
    if (load_seeds) begin
      for (int label = 0; label < LABELS; label++) begin
        centers[label] <= {6'(16 * (label / 4) + 8), 6'(16 * (label % 4) + 8), seeds[label]};
      end
    end else if (tag_valid[LATENCY] && tag_nonzero[LATENCY]) begin
      centers[tag_label[LATENCY]] <= {mean_position[1], mean_position[0],
                                      mean_color[2], mean_color[1], mean_color[0]};
    end
  end

  // count cycles from the last accumulator write until the centers are loaded
  always_ff @(posedge clk) begin
    if (start) begin
      elapsed <= 8'd1;
    end else if (busy && (elapsed != 8'hff)) begin
      elapsed <= elapsed + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_report <= 1'b0;
    end else begin
      cu_report <= done;
    end
  end

  assign cu_cycles = elapsed;

endmodule
