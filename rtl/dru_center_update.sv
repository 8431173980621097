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

  localparam int PAIRS = (LANES + 1) / 2;

  // totals over the 4,096 pixels of a tile
  localparam int COLOR_TOTAL_W = 22;
  localparam int POSITION_TOTAL_W = 18;
  localparam int COUNT_TOTAL_W = 13;

  localparam int DIVIDER_STAGES = 5;
  localparam int LATENCY = DIVIDER_STAGES + 3;

  // lane sums, padded to an even number of lanes
  logic [2*PAIRS-1:0][2:0][ACC_COLOR_W-1:0] lane_color;
  logic [2*PAIRS-1:0][1:0][ACC_POS_W-1:0]   lane_position;
  logic [2*PAIRS-1:0][ACC_COUNT_W-1:0]      lane_count;

  // adder tree
  logic [PAIRS-1:0][2:0][COLOR_TOTAL_W-1:0]    pair_color;
  logic [PAIRS-1:0][1:0][POSITION_TOTAL_W-1:0] pair_position;
  logic [PAIRS-1:0][COUNT_TOTAL_W-1:0]         pair_count;
  logic [2:0][COLOR_TOTAL_W-1:0]               total_color;
  logic [1:0][POSITION_TOTAL_W-1:0]            total_position;
  logic [COUNT_TOTAL_W-1:0]                    total_count;
  logic [2:0][COLOR_TOTAL_W-1:0]               sum_color;
  logic [1:0][POSITION_TOTAL_W-1:0]            sum_position;
  logic [COUNT_TOTAL_W-1:0]                    sum_count;

  // quotients
  logic [2:0][CHAN_W-1:0]  mean_color;
  logic [1:0][POS_W-1:0]   mean_position;

  // label of each pipeline stage
  logic [LATENCY:1]        tag_valid;
  logic [LATENCY:1][3:0]   tag_label;
  logic [LATENCY:4]        tag_nonzero;

  // latency measurement
  logic [7:0]              elapsed;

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
  for (genvar lane = 0; lane < 2 * PAIRS; lane++) begin : g_lane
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

  // add lanes in pairs straight from the register files, then add the pairs
  always_ff @(posedge gclk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int channel = 0; channel < 3; channel++) begin
        pair_color[pair][channel] <= COLOR_TOTAL_W'(lane_color[2*pair][channel])
                                   + COLOR_TOTAL_W'(lane_color[2*pair+1][channel]);
      end
      for (int axis = 0; axis < 2; axis++) begin
        pair_position[pair][axis] <= POSITION_TOTAL_W'(lane_position[2*pair][axis])
                                   + POSITION_TOTAL_W'(lane_position[2*pair+1][axis]);
      end
      pair_count[pair] <= COUNT_TOTAL_W'(lane_count[2*pair]) + COUNT_TOTAL_W'(lane_count[2*pair+1]);
    end
  end

  always_comb begin
    sum_color = '0;
    sum_position = '0;
    sum_count = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int channel = 0; channel < 3; channel++) begin
        sum_color[channel] = sum_color[channel] + pair_color[pair][channel];
      end
      for (int axis = 0; axis < 2; axis++) begin
        sum_position[axis] = sum_position[axis] + pair_position[pair][axis];
      end
      sum_count = sum_count + pair_count[pair];
    end
  end

  always_ff @(posedge gclk) begin
    total_color <= sum_color;
    total_position <= sum_position;
    total_count <= sum_count;
  end

  // divide each sum by the count
  for (genvar channel = 0; channel < 3; channel++) begin : g_color_divider
    dru_divider #(
      .NUMERATOR_W (COLOR_TOTAL_W),
      .DIVISOR_W   (COUNT_TOTAL_W),
      .QUOTIENT_W  (CHAN_W),
      .STAGES      (DIVIDER_STAGES)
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
      .QUOTIENT_W  (POS_W),
      .STAGES      (DIVIDER_STAGES)
    ) u_divider (
      .clk       (gclk),
      .numerator (total_position[axis]),
      .divisor   (total_count),
      .quotient  (mean_position[axis])
    );
  end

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
    tag_nonzero <= {tag_nonzero[LATENCY-1:4], total_count != '0};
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
