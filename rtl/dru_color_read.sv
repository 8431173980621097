// Clustering color read

module dru_color_read
  import dru_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        start,
  input  logic                        set,
  output logic                        pass_done,

  output logic                        color_rd_en,
  output logic                        color_rd_set,
  output logic [9:0]                  color_rd_addr,
  input  logic [127:0]                color_rd_data,

  output logic [LANES-1:0]            lane_valid,
  output logic                        lane_last,
  output logic [LANES-1:0][PIX_W-1:0] lane_pixel,
  output logic [LANES-1:0][11:0]      lane_position
);

  localparam int PIXELS = TILE * TILE;
  localparam int SLOTS = (PIXELS + LANES - 1) / LANES;
  localparam int LAST_LANES = PIXELS - LANES * (SLOTS - 1);
  localparam int WORD_PIXELS = 4;

  // read slots
  logic        issuing;
  logic [10:0] slot;
  logic [1:0]  phase;
  logic [9:0]  word;
  logic        words_left;
  logic        slot_last;
  logic        slot_read;

  // read pipeline
  logic [2:0]  token_valid;
  logic [2:0]  token_last;

  // read registers
  logic [WORD_PIXELS*PIX_W-1:0]    returned_data;
  logic                            word_valid;
  logic                            word_last;
  logic [WORD_PIXELS*PIX_W-1:0]    word_data;
  logic [LANES-1:0][11:0]          position;
  logic [1:0]                      word_phase;

  // issue one slot a cycle, leaving every fourth slot without a read at three lanes
  assign slot_last = (slot == 11'(SLOTS - 1));
  assign slot_read = issuing && words_left && ((LANES == WORD_PIXELS) || (phase != 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
    end else if (issuing && slot_last) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= '0;
      phase <= '0;
      word <= '0;
      words_left <= 1'b1;
    end else if (issuing) begin
      slot <= slot + 11'd1;
      phase <= phase + 2'd1;
      if (slot_read) begin
        word <= word + 10'd1;
        words_left <= (word != 10'd1023);
      end
    end
  end

  assign color_rd_en = slot_read;
  assign color_rd_set = set;
  assign color_rd_addr = word;

  // follow each slot through the two cycles of read latency and the two read registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_last <= '0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      token_valid <= {token_valid[1:0], issuing};
      token_last <= {token_last[1:0], issuing && slot_last};
      word_valid <= token_valid[2];
      word_last <= token_last[2];
    end
  end

  // Register the returned word twice, in every slot and with no enable, so that the wire from
  // the color buffer has a cycle of its own ahead of the gearbox. A slot without a read takes
  // its pixels from the previous word alone.
  always_ff @(posedge clk) begin
    returned_data <= color_rd_data[WORD_PIXELS*PIX_W-1:0];
    word_data <= returned_data;
  end

  // Count the pixels handed to the lanes in a register for each lane, so that the lanes
  // select their centers straight from a flop.
  always_ff @(posedge clk) begin
    if (start) begin
      word_phase <= '0;
    end else if (word_valid) begin
      word_phase <= word_phase + 2'd1;
    end
  end

  assign lane_last = word_valid && word_last;
  assign pass_done = lane_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (start) begin
        position[lane] <= 12'(lane);
      end else if (word_valid) begin
        position[lane] <= position[lane] + 12'(LANES);
      end
    end

    assign lane_valid[lane] = word_valid && (!word_last || (lane < LAST_LANES));
    assign lane_position[lane] = position[lane];
  end

  if (LANES == WORD_PIXELS) begin : g_direct

    // give pixel i of each word to lane i
    for (genvar lane = 0; lane < LANES; lane++) begin : g_pixel
      assign lane_pixel[lane] = word_data[PIX_W*lane +: PIX_W];
    end

  end else begin : g_gearbox

    logic [WORD_PIXELS*PIX_W-1:0]        previous_data;
    logic [2*WORD_PIXELS-1:0][PIX_W-1:0] window;

    // keep the previous word, so that a slot can take pixels from two words
    always_ff @(posedge clk) begin
      previous_data <= word_data;
    end

    // pick stream pixel 3k+i from the eight pixels of the two words
    assign window = {word_data, previous_data};

    for (genvar lane = 0; lane < LANES; lane++) begin : g_pixel
      assign lane_pixel[lane] = window[3'(WORD_PIXELS + lane) - {1'b0, word_phase}];
    end

  end

endmodule
