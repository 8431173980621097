// Plane sets and plane line buffer

module dru_plane_store
  import dru_pkg::*;
(
  input  logic                           clk,
  input  logic                           gate_test,
  input  logic                           rst_n,
  input  logic                           bist_mode,
  input  bist_req_t                      bist_south,
  output logic                           fail_south,

  input  logic                           plane_wr_en,
  input  logic                           plane_wr_set,
  input  logic [3:0]                     plane_wr_label,
  input  logic [PLANE_W-1:0]             plane_wr_data,
  input  logic                           fit_set,
  output logic [LABELS-1:0][PLANE_W-1:0] fit_planes,

  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic                           in_set,
  input  tile_desc_t                     in_desc,
  input  logic [1:0]                     in_label_buf,
  input  edge_labels_t                   in_edges,

  output logic                           blend_valid,
  input  logic                           blend_ready,
  output tile_desc_t                     blend_desc,
  output logic [1:0]                     blend_label_buf,
  output logic                           blend_has_left,
  output logic                           blend_has_top,
  output logic [LABELS-1:0][PLANE_W-1:0] blend_own,
  output logic [3:0][PLANE_W-1:0]        blend_left,
  output logic [3:0][PLANE_W-1:0]        blend_top,
  input  logic                           blend_done,
  output logic                           plane_set_free
);

  localparam int SETS = 2;
  localparam int EDGES = 4;
  localparam int LAST_STEP = 12;

  // hold the own planes of both sets
  logic [SETS-1:0][LABELS-1:0][PLANE_W-1:0] own;

  for (genvar set = 0; set < SETS; set++) begin : g_set
    for (genvar label = 0; label < LABELS; label++) begin : g_plane
      logic               plane_clk;
      logic [PLANE_W-1:0] plane;

      dru_clock_gate u_gate (
        .clk         (clk),
        .enable      (plane_wr_en && plane_wr_set == 1'(set) && plane_wr_label == 4'(label)),
        .test_enable (gate_test),
        .gclk        (plane_clk)
      );

      always_ff @(posedge plane_clk) begin
        plane <= plane_wr_data;
      end

      assign own[set][label] = plane;
    end
  end

  // present the fitter's set
  always_comb begin
    for (int label = 0; label < LABELS; label++) begin
      fit_planes[label] = ({PLANE_W{!fit_set}} & own[0][label])
                        | ({PLANE_W{fit_set}} & own[1][label]);
    end
  end

  // queue tiles, one slot per set
  tile_desc_t   [SETS-1:0] slot_desc;
  logic         [SETS-1:0][1:0] slot_label_buf;
  edge_labels_t [SETS-1:0] slot_edges;
  logic         [SETS-1:0] held;
  logic                    head;
  logic         [LABELS-1:0] own_head;
  logic                    in_fire;

  assign in_ready = !held[in_set];
  assign in_fire = in_valid && in_ready;

  for (genvar set = 0; set < SETS; set++) begin : g_slot
    logic         slot_clk;
    tile_desc_t   desc;
    logic [1:0]   label_buf;
    edge_labels_t edges;

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_fire && in_set == 1'(set)),
      .test_enable (gate_test),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      desc <= in_desc;
      label_buf <= in_label_buf;
      edges <= in_edges;
    end

    assign slot_desc[set] = desc;
    assign slot_label_buf[set] = label_buf;
    assign slot_edges[set] = edges;
  end

  // present the head tile
  assign blend_desc = head ? slot_desc[1] : slot_desc[0];
  assign blend_label_buf = head ? slot_label_buf[1] : slot_label_buf[0];

  always_comb begin
    for (int label = 0; label < LABELS; label++) begin
      blend_own[label] = ({PLANE_W{!own_head[label]}} & own[0][label])
                       | ({PLANE_W{own_head[label]}} & own[1][label]);
    end
  end

  // track the head tile
  logic       finalizing;
  logic       finalized;
  logic       blending;
  logic [3:0] step;
  logic       held_after_done;
  logic       other_held;

  assign blend_valid = held[head] && finalized && !blending;
  assign held_after_done = held[head] && !blend_done;
  assign other_held = held[!head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      head <= 1'b0;
      own_head <= '0;
      finalizing <= 1'b0;
      finalized <= 1'b0;
      blending <= 1'b0;
      step <= '0;
      plane_set_free <= 1'b0;
    end else begin
      plane_set_free <= blend_done;

      // mark held sets
      for (int set = 0; set < SETS; set++) begin
        if (in_fire && in_set == 1'(set)) begin
          held[set] <= 1'b1;
        end else if (blend_done && head == 1'(set)) begin
          held[set] <= 1'b0;
        end
      end

      // advance or set the head
      // Each label's plane select has its own copy of head, because one
      // flop would drive over a thousand multiplexers into the blender.
      if (blend_done) begin
        head <= !head;
        own_head <= {LABELS{!head}};
      end else if (in_fire && !held_after_done && !other_held) begin
        head <= in_set;
        own_head <= {LABELS{in_set}};
      end

      // finalize the head tile
      if (held[head] && !finalized && !finalizing) begin
        finalizing <= 1'b1;
        step <= '0;
      end else if (finalizing) begin
        step <= step + 4'd1;
        if (step == 4'(LAST_STEP)) begin
          finalizing <= 1'b0;
          finalized <= 1'b1;
        end
      end

      if (blend_valid && blend_ready) begin
        blending <= 1'b1;
      end

      if (blend_done) begin
        blending <= 1'b0;
        finalized <= 1'b0;
      end
    end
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

  // check writes against held sets
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !(plane_wr_en && held[plane_wr_set]));
`endif

  // place the tile from its flags
  edge_labels_t head_edges;
  logic [5:0]   column;
  logic         below_first_row;
  logic         step_position;

  assign head_edges = head ? slot_edges[1] : slot_edges[0];
  assign step_position = finalizing && step == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      below_first_row <= 1'b0;
      blend_has_left <= 1'b0;
      blend_has_top <= 1'b0;
    end else if (step_position) begin
      if (blend_desc.first_frame) begin
        column <= '0;
        below_first_row <= 1'b0;
        blend_has_left <= 1'b0;
        blend_has_top <= 1'b0;
      end else if (blend_desc.first_row) begin
        column <= '0;
        below_first_row <= 1'b1;
        blend_has_left <= 1'b0;
        blend_has_top <= 1'b1;
      end else begin
        column <= column + 6'd1;
        blend_has_left <= 1'b1;
        blend_has_top <= below_first_row;
      end
    end
  end

  // select edge planes
  // Steps 5-8 write the bottom-edge planes to P, steps 9-12 load the
  // right-edge register. Both read the head set through blend_own. The
  // label of each step is decoded in the step before, while the steps run
  // one a cycle.
  logic [3:0]         next_label;
  logic [LABELS-1:0]  edge_hot;
  logic [PLANE_W-1:0] edge_plane;
  logic [1:0]         edge_index;

  assign edge_index = 2'(step - 4'd1);

  always_comb begin
    if (step < 4'd8) begin
      next_label = head_edges.bottom[step[1:0]];
    end else begin
      next_label = head_edges.right[step[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    edge_hot <= LABELS'(1) << next_label;
  end

  always_comb begin
    edge_plane = '0;
    for (int label = 0; label < LABELS; label++) begin
      edge_plane = edge_plane | ({PLANE_W{edge_hot[label]}} & blend_own[label]);
    end
  end

  // read P before writing it
  // Steps 1-4 read the four words of this column, which land in top[0..3]
  // one cycle later. Steps 5-8 then overwrite the same words.
  logic                p_read;
  logic                p_write;
  logic [PLINE_AW-1:0] p_addr;
  logic [PLINE_DW-1:0] p_data;

  assign p_read = finalizing && blend_has_top && step >= 4'd1 && step <= 4'd4;
  assign p_write = finalizing && step >= 4'd5 && step <= 4'd8;
  assign p_addr = {column, edge_index};

  dru_ram_sp #(.WORDS(256), .BITS(PLINE_DW), .AW(PLINE_AW)) u_p (
    .clk       (clk),
    .gate_test (gate_test),
    .ce        (p_read | p_write),
    .we        (p_write),
    .addr      (p_addr),
    .wdata     (edge_plane),
    .rdata     (p_data),
    .bist_mode (bist_mode),
    .bist      (bist_south),
    .fail      (fail_south)
  );

  // load the head tile's edge planes
  // Only the head tile needs its left and top planes, so one copy serves both sets.
  logic [EDGES-1:0][PLANE_W-1:0] right_edge;
  logic                          left_clk;

  dru_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (finalizing && step == 4'd1),
    .test_enable (gate_test),
    .gclk        (left_clk)
  );

  always_ff @(posedge left_clk) begin
    blend_left <= right_edge;
  end

  for (genvar segment = 0; segment < EDGES; segment++) begin : g_edge
    logic               top_clk;
    logic               right_clk;
    logic [PLANE_W-1:0] top;
    logic [PLANE_W-1:0] right;

    dru_clock_gate u_top_gate (
      .clk         (clk),
      .enable      (finalizing && blend_has_top && step == 4'(segment + 2)),
      .test_enable (gate_test),
      .gclk        (top_clk)
    );

    always_ff @(posedge top_clk) begin
      top <= p_data;
    end

    assign blend_top[segment] = top;

    dru_clock_gate u_right_gate (
      .clk         (clk),
      .enable      (finalizing && step == 4'(segment + 9)),
      .test_enable (gate_test),
      .gclk        (right_clk)
    );

    always_ff @(posedge right_clk) begin
      right <= edge_plane;
    end

    assign right_edge[segment] = right;
  end

endmodule
