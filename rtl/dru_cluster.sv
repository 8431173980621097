// Clustering unit

module dru_cluster
  import dru_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         gate_test,

  input  logic                         bist_mode,
  input  bist_req_t                    bist_acc,
  output logic [7:0]                   fail_acc,

  input  logic                         ctile_valid,
  output logic                         ctile_ready,
  input  logic                         ctile_set,
  input  tile_desc_t                   ctile_desc,
  input  logic [LABELS-1:0][PIX_W-1:0] ctile_seeds,
  output logic                         color_set_free,

  output logic                         color_rd_en,
  output logic                         color_rd_set,
  output logic [9:0]                   color_rd_addr,
  input  logic [127:0]                 color_rd_data,

  output logic                         label_wr_en,
  output logic [1:0]                   label_wr_buf,
  output logic [7:0]                   label_wr_addr,
  output logic [63:0]                  label_wr_data,
  input  logic                         label_buf_free,

  output logic                         done_valid,
  input  logic                         done_ready,
  output tile_desc_t                   done_desc,
  output logic [1:0]                   done_label_buf,
  output edge_labels_t                 done_edges,

  output logic                         cu_report,
  output logic [7:0]                   cu_cycles
);

  localparam int CENTER_W = PIX_W + 2 * POS_W;
  localparam int LABEL_BUFFERS = 3;
  localparam int COLOR_SUM_W = 3 * ACC_COLOR_W;
  localparam int POSITION_SUM_W = 2 * ACC_POS_W + ACC_COUNT_W;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    UPDATE,
    HANDOFF
  } state_t;

  // tile control
  state_t      state;
  logic        accept;
  logic [1:0]  iteration;
  logic        final_iteration;
  logic        start_pass;
  logic        clear_bank;
  logic [1:0]  buffers_held;
  logic [1:0]  next_buffer;
  logic [1:0]  tile_buffer;
  logic        color_set;
  tile_desc_t  desc;

  // color read to lanes
  logic                        pass_done;
  logic [LANES-1:0]            read_valid;
  logic                        read_last;
  logic [LANES-1:0][PIX_W-1:0] read_pixel;
  logic [LANES-1:0][11:0]      read_position;

  // lanes
  logic [LANES-1:0]            lane_clock;
  logic [LABELS-1:0][CENTER_W-1:0] centers;
  logic [LANES-1:0]            lane_valid;
  logic [LANES-1:0]            lane_last;
  logic [LANES-1:0][3:0]       lane_label;
  logic [LANES-1:0][PIX_W-1:0] lane_pixel;
  logic [LANES-1:0][11:0]      lane_position;
  logic [LANES-1:0]            update_valid;
  logic [LANES-1:0]            store_valid;

  // accumulators
  logic [3:0]                              write_last;
  logic [3:0]                              fail_color;
  logic [3:0]                              fail_position;
  logic [LANES-1:0][COLOR_SUM_W-1:0]       sum_color;
  logic [LANES-1:0][POSITION_SUM_W-1:0]    sum_position;

  // center update
  logic        update_clock;
  logic        update_busy;
  logic        update_done;
  logic        sum_read_en;
  logic [3:0]  sum_read_label;

  // label store
  logic        store_last;

  // accept a tile while a label buffer is free and no hand-off is pending
  assign ctile_ready = (state == IDLE) && (buffers_held != 2'(LABEL_BUFFERS));
  assign accept = ctile_valid && ctile_ready;
  assign final_iteration = (iteration == 2'(ITERATIONS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      iteration <= '0;
      start_pass <= 1'b0;
      clear_bank <= 1'b0;
      color_set_free <= 1'b0;
    end else begin
      start_pass <= 1'b0;
      clear_bank <= 1'b0;
      color_set_free <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= RUN;
            iteration <= '0;
            start_pass <= 1'b1;
            clear_bank <= 1'b1;
          end
        end
        RUN: begin
          if (final_iteration && pass_done) begin
            color_set_free <= 1'b1;
          end
          if (!final_iteration && write_last[0]) begin
            state <= UPDATE;
          end
          if (final_iteration && store_last) begin
            state <= HANDOFF;
          end
        end
        UPDATE: begin
          if (update_done) begin
            state <= RUN;
            iteration <= iteration + 2'd1;
            start_pass <= 1'b1;
            clear_bank <= 1'b1;
          end
        end
        HANDOFF: begin
          if (done_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // count label buffers held from tile start until the blender frees them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffers_held <= '0;
      next_buffer <= '0;
    end else begin
      if (accept && !label_buf_free) begin
        buffers_held <= buffers_held + 2'd1;
      end else if (!accept && label_buf_free) begin
        buffers_held <= buffers_held - 2'd1;
      end
      if (accept) begin
        next_buffer <= (next_buffer == 2'(LABEL_BUFFERS - 1)) ? 2'd0 : next_buffer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tile_buffer <= next_buffer;
      color_set <= ctile_set;
      desc <= ctile_desc;
    end
  end

  // hand the finished tile to the fitter
  assign done_valid = (state == HANDOFF);
  assign done_desc = desc;
  assign done_label_buf = tile_buffer;
  assign label_wr_buf = tile_buffer;

  // read the color set once an iteration
  dru_color_read u_read (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start_pass),
    .set           (color_set),
    .pass_done     (pass_done),
    .color_rd_en   (color_rd_en),
    .color_rd_set  (color_rd_set),
    .color_rd_addr (color_rd_addr),
    .color_rd_data (color_rd_data),
    .lane_valid    (read_valid),
    .lane_last     (read_last),
    .lane_pixel    (read_pixel),
    .lane_position (read_position)
  );

  // assign labels, one pixel a cycle in each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (state == RUN),
      .test_enable (gate_test),
      .gclk        (lane_clock[lane])
    );

    dru_lane u_lane (
      .clk          (clk),
      .gclk         (lane_clock[lane]),
      .rst_n        (rst_n),
      .color_weight (desc.cfg.color_weight),
      .space_weight (desc.cfg.space_weight),
      .centers      (centers),
      .in_valid     (read_valid[lane]),
      .in_last      (read_last),
      .in_pixel     (read_pixel[lane]),
      .in_position  (read_position[lane]),
      .out_valid    (lane_valid[lane]),
      .out_last     (lane_last[lane]),
      .out_label    (lane_label[lane]),
      .out_pixel    (lane_pixel[lane]),
      .out_position (lane_position[lane])
    );

    // accumulate in the first iterations, store labels in the last
    assign update_valid[lane] = lane_valid[lane] && !final_iteration;
    assign store_valid[lane] = lane_valid[lane] && final_iteration;

  end

  // accumulators, named for the BIST map
  dru_accum u_acc0 (
    .clk             (clk),
    .gclk            (lane_clock[0]),
    .rst_n           (rst_n),
    .gate_test       (gate_test),
    .bist_mode       (bist_mode),
    .bist            (bist_acc),
    .fail_color      (fail_color[0]),
    .fail_position   (fail_position[0]),
    .bank            (iteration[0]),
    .clear           (clear_bank),
    .update_valid    (update_valid[0]),
    .update_last     (lane_last[0]),
    .update_label    (lane_label[0]),
    .update_pixel    (lane_pixel[0]),
    .update_position (lane_position[0]),
    .write_last      (write_last[0]),
    .read_en         (sum_read_en),
    .read_label      (sum_read_label),
    .read_color      (sum_color[0]),
    .read_position   (sum_position[0])
  );

  dru_accum u_acc1 (
    .clk             (clk),
    .gclk            (lane_clock[1]),
    .rst_n           (rst_n),
    .gate_test       (gate_test),
    .bist_mode       (bist_mode),
    .bist            (bist_acc),
    .fail_color      (fail_color[1]),
    .fail_position   (fail_position[1]),
    .bank            (iteration[0]),
    .clear           (clear_bank),
    .update_valid    (update_valid[1]),
    .update_last     (lane_last[1]),
    .update_label    (lane_label[1]),
    .update_pixel    (lane_pixel[1]),
    .update_position (lane_position[1]),
    .write_last      (write_last[1]),
    .read_en         (sum_read_en),
    .read_label      (sum_read_label),
    .read_color      (sum_color[1]),
    .read_position   (sum_position[1])
  );

  dru_accum u_acc2 (
    .clk             (clk),
    .gclk            (lane_clock[2]),
    .rst_n           (rst_n),
    .gate_test       (gate_test),
    .bist_mode       (bist_mode),
    .bist            (bist_acc),
    .fail_color      (fail_color[2]),
    .fail_position   (fail_position[2]),
    .bank            (iteration[0]),
    .clear           (clear_bank),
    .update_valid    (update_valid[2]),
    .update_last     (lane_last[2]),
    .update_label    (lane_label[2]),
    .update_pixel    (lane_pixel[2]),
    .update_position (lane_position[2]),
    .write_last      (write_last[2]),
    .read_en         (sum_read_en),
    .read_label      (sum_read_label),
    .read_color      (sum_color[2]),
    .read_position   (sum_position[2])
  );

  if (LANES == 4) begin : g_lane3

    dru_accum u_acc3 (
      .clk             (clk),
      .gclk            (lane_clock[3]),
      .rst_n           (rst_n),
      .gate_test       (gate_test),
      .bist_mode       (bist_mode),
      .bist            (bist_acc),
      .fail_color      (fail_color[3]),
      .fail_position   (fail_position[3]),
      .bank            (iteration[0]),
      .clear           (clear_bank),
      .update_valid    (update_valid[3]),
      .update_last     (lane_last[3]),
      .update_label    (lane_label[3]),
      .update_pixel    (lane_pixel[3]),
      .update_position (lane_position[3]),
      .write_last      (write_last[3]),
      .read_en         (sum_read_en),
      .read_label      (sum_read_label),
      .read_color      (sum_color[3]),
      .read_position   (sum_position[3])
    );

  end else begin : g_no_lane3

    assign write_last[3] = 1'b0;
    assign fail_color[3] = 1'b0;
    assign fail_position[3] = 1'b0;

  end

  assign fail_acc = {fail_position, fail_color};

  // merge the lanes and divide after iterations 0 to 2
  dru_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_busy),
    .test_enable (gate_test),
    .gclk        (update_clock)
  );

  // Lane 0 holds the last pixel of every pass, so its last accumulator write starts the update.
  dru_center_update u_update (
    .clk           (clk),
    .gclk          (update_clock),
    .rst_n         (rst_n),
    .load_seeds    (accept),
    .seeds         (ctile_seeds),
    .start         (write_last[0]),
    .busy          (update_busy),
    .done          (update_done),
    .read_en       (sum_read_en),
    .read_label    (sum_read_label),
    .read_color    (sum_color),
    .read_position (sum_position),
    .centers       (centers),
    .cu_report     (cu_report),
    .cu_cycles     (cu_cycles)
  );

  // pack the final labels and capture the edge labels
  dru_label_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_valid    (store_valid),
    .lane_label    (lane_label),
    .lane_position (lane_position),
    .label_wr_en   (label_wr_en),
    .label_wr_addr (label_wr_addr),
    .label_wr_data (label_wr_data),
    .last_write    (store_last),
    .edges         (done_edges)
  );

endmodule
