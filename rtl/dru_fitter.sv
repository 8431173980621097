// Plane fitter sample passes

module dru_fitter
  import dru_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           start,
  input  logic                           pass,
  input  logic                           parity,
  input  logic                           depth_buf,
  input  logic [1:0]                     label_buf,
  input  logic [15:0]                    threshold,
  input  logic [LABELS-1:0]              plane_ready,
  output logic                           busy,
  output logic                           done,
  output logic                           depth_free,

  output logic                           depth_rd_en,
  output logic                           depth_rd_buf,
  output logic [DBUF_AW-1:0]             depth_rd_addr,
  input  logic [DBUF_DW-1:0]             depth_rd_data,
  output logic                           label_rd_en,
  output logic [1:0]                     label_rd_buf,
  output logic [LABEL_AW-1:0]            label_rd_addr,
  input  logic [LABEL_DW-1:0]            label_rd_data,
  input  logic [LABELS-1:0][PLANE_W-1:0] fit_planes,

  output logic                           moment_ce,
  output logic                           moment_we,
  output logic [MOM_AW-1:0]              moment_addr,
  output logic [MOM_DW-1:0]              moment_wdata,
  input  logic [MOM_DW-1:0]              moment_rdata,

  input  logic                           solve_req,
  input  logic [MOM_AW-1:0]              solve_addr,
  output logic                           solve_grant,
  output logic                           solve_touched,

  output logic [MOM_S_W-1:0]             tile_weight,
  output logic [MOM_Z_W-1:0]             tile_depth
);

  typedef struct packed {
    logic                        pad;
    logic signed [MOM_ZU_W-1:0]  zv;
    logic signed [MOM_ZU_W-1:0]  zu;
    logic [MOM_Z_W-1:0]          z;
    logic [MOM_SUU_W-1:0]        svv;
    logic signed [MOM_SUV_W-1:0] suv;
    logic [MOM_SUU_W-1:0]        suu;
    logic signed [MOM_SU_W-1:0]  sv;
    logic signed [MOM_SU_W-1:0]  su;
    logic [MOM_S_W-1:0]          s;
  } moments_t;

  typedef enum logic [1:0] {IDLE, RUN, FLUSH} state_t;

  localparam int WORD_SAMPLES = 4;
  localparam int WORD_LABELS = 8;
  localparam int SAMPLE_BITS = WORD_SAMPLES * SAMPLE_W;
  localparam int LABEL_BITS = WORD_LABELS * 4;
  // The residual and both bounds of its test lie within 2^26 + 2^24 of zero, so 28 bits
  // hold them.
  localparam int RESIDUAL_W = 28;
  localparam int RESIDUAL_ROWS = 12;
  localparam int RESIDUAL_GROUP = RESIDUAL_ROWS / 2;
  localparam int RESIDUAL_HALF = RESIDUAL_W / 2;

  // pass state
  state_t      state;
  logic        second;
  logic [10:0] sample;
  logic [8:0]  depth_issued;
  logic [7:0]  label_issued;
  logic        released;
  logic        pass_parity;
  logic        clearing;

  // word queues
  logic [1:0][SAMPLE_BITS-1:0] depth_slot;
  logic        depth_head;
  logic        depth_tail;
  logic [1:0]  depth_count;
  logic [1:0]  depth_pending;
  logic        depth_issue;
  logic        depth_pop;
  logic [1:0][LABEL_BITS-1:0] label_slot;
  logic        label_head;
  logic        label_tail;
  logic [1:0]  label_count;
  logic [1:0]  label_pending;
  logic        label_issue;
  logic        label_pop;
  logic [LABEL_BITS-1:0] label_even;
  logic [1:0][WORD_LABELS-1:0] label_ready;

  // sample at the queue heads
  logic [1:0][SAMPLE_W-1:0] slot_sample;
  logic [SAMPLE_W-1:0] queue_sample;
  logic [3:0]  queue_label;
  logic        available;
  logic        pop;
  logic        advance;

  // stage 1: sample
  logic        s1_valid;
  logic [DEPTH_W-1:0] s1_depth;
  logic [CONF_W-1:0]  s1_weight;
  logic [3:0]  s1_label;
  logic signed [4:0] s1_u;
  logic signed [4:0] s1_v;

  // stage 1 plane
  logic [LABELS-1:0] plane_hot;
  logic [PLANE_W-1:0] plane;

  // stage 2: sample and the pass-1 plane
  logic        s2_valid;
  logic [DEPTH_W-1:0] s2_depth;
  logic [CONF_W-1:0]  s2_weight;
  logic [3:0]  s2_label;
  logic signed [4:0] s2_u;
  logic signed [4:0] s2_v;
  logic signed [PLANE_C_W-1:0] s2_offset;
  logic signed [PLANE_G_W-1:0] s2_slope_x;
  logic signed [PLANE_G_W-1:0] s2_slope_y;

  // stage 2 products and residual
  logic [13:0] wu_sum;
  logic [13:0] wu_carry;
  logic [13:0] wv_sum;
  logic [13:0] wv_carry;
  logic [RESIDUAL_W-1:0] offset_row;
  logic [RESIDUAL_W-1:0] slope_x_row;
  logic [RESIDUAL_W-1:0] slope_y_row;
  logic [RESIDUAL_ROWS-1:0][RESIDUAL_W-1:0] residual_rows;
  logic [3:0][RESIDUAL_W-1:0] residual_part;

  // stage 3: first products and the residual in four rows
  logic        s3_valid;
  logic [DEPTH_W-1:0] s3_depth;
  logic [CONF_W-1:0]  s3_weight;
  logic [3:0]  s3_label;
  logic signed [4:0] s3_u;
  logic signed [4:0] s3_v;
  logic signed [12:0] s3_wu;
  logic signed [12:0] s3_wv;
  logic [3:0][RESIDUAL_W-1:0] s3_residual;

  // stage 3 products and residual bounds
  logic [23:0] wz_sum;
  logic [23:0] wz_carry;
  logic [4:0][RESIDUAL_W-1:0] above_rows;
  logic [4:0][RESIDUAL_W-1:0] below_rows;
  logic [RESIDUAL_W-1:0] above_sum;
  logic [RESIDUAL_W-1:0] above_carry;
  logic [RESIDUAL_W-1:0] below_sum;
  logic [RESIDUAL_W-1:0] below_carry;
  logic [15:0] suu_sum;
  logic [15:0] suu_carry;
  logic [16:0] suv_sum;
  logic [16:0] suv_carry;
  logic [15:0] svv_sum;
  logic [15:0] svv_carry;
  logic [28:0] zu_sum;
  logic [28:0] zu_carry;
  logic [28:0] zv_sum;
  logic [28:0] zv_carry;

  // stage 4: terms, the second products and residual bounds in carry-save form
  logic        s4_valid;
  logic        s4_weighted;
  logic [3:0]  s4_label;
  logic [CONF_W-1:0] s4_s;
  logic [12:0] s4_su;
  logic [12:0] s4_sv;
  logic [23:0] s4_z_sum;
  logic [23:0] s4_z_carry;
  logic [15:0] s4_suu_sum;
  logic [15:0] s4_suu_carry;
  logic [16:0] s4_suv_sum;
  logic [16:0] s4_suv_carry;
  logic [15:0] s4_svv_sum;
  logic [15:0] s4_svv_carry;
  logic [28:0] s4_zu_sum;
  logic [28:0] s4_zu_carry;
  logic [28:0] s4_zv_sum;
  logic [28:0] s4_zv_carry;
  logic [RESIDUAL_W-1:0] s4_above_sum;
  logic [RESIDUAL_W-1:0] s4_above_carry;
  logic [RESIDUAL_W-1:0] s4_below_sum;
  logic [RESIDUAL_W-1:0] s4_below_carry;
  logic [RESIDUAL_HALF:0] above_low;
  logic [RESIDUAL_HALF:0] below_low;
  logic [RESIDUAL_W-RESIDUAL_HALF-1:0] above_high;
  logic [RESIDUAL_W-RESIDUAL_HALF-1:0] above_high_carried;
  logic [RESIDUAL_W-RESIDUAL_HALF-1:0] below_high;
  logic [RESIDUAL_W-RESIDUAL_HALF-1:0] below_high_carried;
  logic        above_negative;
  logic        below_negative;

  // head: moment terms of one sample
  logic        head_valid;
  logic        head_include;
  logic [3:0]  head_label;
  logic        same;
  logic        target_touched;
  logic [CONF_W-1:0] term_s;
  logic signed [12:0] term_su;
  logic signed [12:0] term_sv;
  logic [15:0] term_suu;
  logic signed [16:0] term_suv;
  logic [15:0] term_svv;
  logic [23:0] term_z;
  logic signed [28:0] term_zu;
  logic signed [28:0] term_zv;

  // running moments of the current label
  moments_t    total;
  moments_t    stored;
  moments_t    term;
  logic [3:0]  current_label;
  logic        current_valid;
  logic [3:0]  next_label;
  logic        next_valid;
  logic        phase;
  logic [2*2*LABELS-1:0] touched;
  logic        change;
  logic        head_done;
  logic        accumulate;
  logic        read_issue;
  logic        write_issue;
  logic        flush_write;

  // issue reads, at most two words queued or in flight
  assign depth_issue = (state == RUN) & ~depth_issued[8]
                     & ((3'(depth_count) + 3'(depth_pending[0]) + 3'(depth_pending[1])) < 3'd2);
  assign label_issue = (state == RUN) & ~label_issued[7]
                     & ((3'(label_count) + 3'(label_pending[0]) + 3'(label_pending[1])) < 3'd2);

  assign depth_rd_en = depth_issue;
  assign depth_rd_buf = depth_buf;
  assign depth_rd_addr = depth_issued[7:0];
  assign label_rd_en = label_issue;
  assign label_rd_buf = label_buf;
  assign label_rd_addr = {label_issued[6:2], 1'b0, label_issued[1:0]};

  // keep the labels of even pixels
  always_comb begin
    for (int i = 0; i < WORD_LABELS; i++) begin
      label_even[4*i +: 4] = label_rd_data[8*i +: 4];
    end
  end

  // take the sample at the queue heads
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_sample[slot] = depth_slot[slot][SAMPLE_W*sample[1:0] +: SAMPLE_W];
    end
  end

  // Select the slot last, which keeps the queue head off the sample decode.
  assign queue_sample = slot_sample[depth_head];

  assign queue_label = label_slot[label_head][4*sample[2:0] +: 4];
  assign available = (state == RUN) & ~sample[10] & (depth_count != 2'd0) & (label_count != 2'd0);

  // A pass-2 sample waits until the pass-1 plane of its label is written.
  assign pop = available & advance & (~second | label_ready[label_head][sample[2:0]]);
  assign depth_pop = pop & (sample[1:0] == 2'd3);
  assign label_pop = pop & (sample[2:0] == 3'd7);

  // step through a pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      second <= 1'b0;
      sample <= '0;
      depth_issued <= '0;
      label_issued <= '0;
      released <= 1'b0;
      done <= 1'b0;
      depth_free <= 1'b0;
    end else begin
      done <= 1'b0;
      depth_free <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            second <= pass;
            sample <= '0;
            depth_issued <= '0;
            label_issued <= '0;
            released <= 1'b0;
          end
        end
        RUN: begin
          if (depth_issue) begin
            depth_issued <= depth_issued + 9'd1;
          end
          if (label_issue) begin
            label_issued <= label_issued + 8'd1;
          end
          if (pop) begin
            sample <= sample + 11'd1;
          end
          if (second && depth_issued[8] && depth_pending == 2'b00 && !released) begin
            depth_free <= 1'b1;
            released <= 1'b1;
          end
          if (sample[10] && !s1_valid && !s2_valid && !s3_valid && !s4_valid && !head_valid) begin
            state <= FLUSH;
          end
        end
        default: begin
          if (!current_valid || !solve_req) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE) | done | depth_free;

  // track the word queues
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      depth_head <= 1'b0;
      depth_tail <= 1'b0;
      depth_count <= '0;
      depth_pending <= '0;
      label_head <= 1'b0;
      label_tail <= 1'b0;
      label_count <= '0;
      label_pending <= '0;
    end else begin
      depth_pending <= {depth_pending[0], depth_issue};
      label_pending <= {label_pending[0], label_issue};
      depth_tail <= depth_tail ^ depth_pending[1];
      label_tail <= label_tail ^ label_pending[1];
      depth_head <= depth_head ^ depth_pop;
      label_head <= label_head ^ label_pop;
      depth_count <= depth_count + 2'(depth_pending[1]) - 2'(depth_pop);
      label_count <= label_count + 2'(label_pending[1]) - 2'(label_pop);
    end
  end

  // capture read data
  always_ff @(posedge clk) begin
    if (depth_pending[1]) begin
      depth_slot[depth_tail] <= depth_rd_data[SAMPLE_BITS-1:0];
    end
    if (label_pending[1]) begin
      label_slot[label_tail] <= label_even;
    end
  end

  // Look up the plane of every queued label a cycle ahead, which keeps the lookup off
  // the pop. A ready bit can only lag its plane, and then holds a sample back a cycle.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int i = 0; i < WORD_LABELS; i++) begin
        if (label_pending[1] && label_tail == slot[0]) begin
          label_ready[slot][i] <= plane_ready[label_even[4*i +: 4]];
        end else begin
          label_ready[slot][i] <= plane_ready[label_slot[slot][4*i +: 4]];
        end
      end
    end
  end

  // advance all stages together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      head_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= pop;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      head_valid <= s4_valid;
    end
  end

  // load stage 1
  always_ff @(posedge clk) begin
    if (advance) begin
      s1_depth <= queue_sample[DEPTH_W-1:0];
      s1_weight <= queue_sample[SAMPLE_W-1:DEPTH_W];
      s1_label <= queue_label;
      s1_u <= {~sample[4], sample[3:0]};
      s1_v <= {~sample[9], sample[8:5]};
    end
  end

  // Pick the pass-1 plane of the label with a decoded select. The plane of a label
  // stays put from its solve until pass 2 ends, so it can be read a stage after the pop.
  always_comb begin
    plane_hot = LABELS'(1) << s1_label;
    plane = '0;
    for (int i = 0; i < LABELS; i++) begin
      plane |= fit_planes[i] & {PLANE_W{plane_hot[i]}};
    end
  end

  // load stage 2
  always_ff @(posedge clk) begin
    if (advance) begin
      s2_depth <= s1_depth;
      s2_weight <= s1_weight;
      s2_label <= s1_label;
      s2_u <= s1_u;
      s2_v <= s1_v;
      {s2_slope_y, s2_slope_x, s2_offset} <= plane;
    end
  end

  // form the first products
  dru_mult_cs #(.A_W(5), .B_W(9), .OUT_W(14)) u_wu (
    .a     (s2_u),
    .b     ({1'b0, s2_weight}),
    .sum   (wu_sum),
    .carry (wu_carry)
  );

  dru_mult_cs #(.A_W(5), .B_W(9), .OUT_W(14)) u_wv (
    .a     (s2_v),
    .b     ({1'b0, s2_weight}),
    .sum   (wv_sum),
    .carry (wv_carry)
  );

  // Sum the residual r = 256*z - (4*c0 + gx*u + gy*v) straight from the partial products
  // of gx*u and gy*v. A negated row counts as its inverse plus one, and the nine ones
  // join the low byte of 256*z, which is zero.
  assign offset_row = RESIDUAL_W'(s2_offset) << 2;
  assign slope_x_row = RESIDUAL_W'(s2_slope_x);
  assign slope_y_row = RESIDUAL_W'(s2_slope_y);

  always_comb begin
    residual_rows[0] = RESIDUAL_W'({s2_depth, 8'd9});
    residual_rows[1] = ~offset_row;
    for (int i = 0; i < 4; i++) begin
      residual_rows[2+i] = ~((slope_x_row & {RESIDUAL_W{s2_u[i]}}) << i);
      residual_rows[7+i] = ~((slope_y_row & {RESIDUAL_W{s2_v[i]}}) << i);
    end

    // the top bits of u and v weigh -16
    residual_rows[6] = (slope_x_row & {RESIDUAL_W{s2_u[4]}}) << 4;
    residual_rows[11] = (slope_y_row & {RESIDUAL_W{s2_v[4]}}) << 4;
  end

  // Reduce the rows in two halves to four rows here, and the rest a stage later.
  dru_csa_tree #(.COUNT(RESIDUAL_GROUP), .WIDTH(RESIDUAL_W)) u_residual_low (
    .operands (residual_rows[RESIDUAL_GROUP-1:0]),
    .sum      (residual_part[0]),
    .carry    (residual_part[1])
  );

  dru_csa_tree #(.COUNT(RESIDUAL_GROUP), .WIDTH(RESIDUAL_W)) u_residual_high (
    .operands (residual_rows[RESIDUAL_ROWS-1:RESIDUAL_GROUP]),
    .sum      (residual_part[2]),
    .carry    (residual_part[3])
  );

  // load stage 3
  always_ff @(posedge clk) begin
    if (advance) begin
      s3_depth <= s2_depth;
      s3_weight <= s2_weight;
      s3_label <= s2_label;
      s3_u <= s2_u;
      s3_v <= s2_v;
      s3_wu <= 13'(wu_sum + wu_carry);
      s3_wv <= 13'(wv_sum + wv_carry);
      s3_residual <= residual_part;
    end
  end

  // Bound the residual from both sides, as r + 256*T and 256*T - r. The four ones of the
  // inverted rows below join the low byte of 256*T.
  always_comb begin
    above_rows[3:0] = s3_residual;
    above_rows[4] = RESIDUAL_W'({threshold, 8'd0});
    below_rows[3:0] = ~s3_residual;
    below_rows[4] = RESIDUAL_W'({threshold, 8'd4});
  end

  dru_csa_tree #(.COUNT(5), .WIDTH(RESIDUAL_W)) u_above (
    .operands (above_rows),
    .sum      (above_sum),
    .carry    (above_carry)
  );

  dru_csa_tree #(.COUNT(5), .WIDTH(RESIDUAL_W)) u_below (
    .operands (below_rows),
    .sum      (below_sum),
    .carry    (below_carry)
  );

  // form the second products
  dru_mult_cs #(.A_W(5), .B_W(13), .OUT_W(16)) u_suu (
    .a     (s3_u),
    .b     (s3_wu),
    .sum   (suu_sum),
    .carry (suu_carry)
  );

  dru_mult_cs #(.A_W(5), .B_W(13), .OUT_W(17)) u_suv (
    .a     (s3_v),
    .b     (s3_wu),
    .sum   (suv_sum),
    .carry (suv_carry)
  );

  dru_mult_cs #(.A_W(5), .B_W(13), .OUT_W(16)) u_svv (
    .a     (s3_v),
    .b     (s3_wv),
    .sum   (svv_sum),
    .carry (svv_carry)
  );

  dru_mult_cs #(.A_W(13), .B_W(17), .OUT_W(29)) u_zu (
    .a     (s3_wu),
    .b     ({1'b0, s3_depth}),
    .sum   (zu_sum),
    .carry (zu_carry)
  );

  dru_mult_cs #(.A_W(13), .B_W(17), .OUT_W(29)) u_zv (
    .a     (s3_wv),
    .b     ({1'b0, s3_depth}),
    .sum   (zv_sum),
    .carry (zv_carry)
  );

  dru_mult_cs #(.A_W(9), .B_W(17), .OUT_W(24)) u_wz (
    .a     ({1'b0, s3_weight}),
    .b     ({1'b0, s3_depth}),
    .sum   (wz_sum),
    .carry (wz_carry)
  );

  // load stage 4
  always_ff @(posedge clk) begin
    if (advance) begin
      s4_label <= s3_label;
      s4_weighted <= (s3_weight != '0);
      s4_s <= s3_weight;
      s4_su <= s3_wu;
      s4_sv <= s3_wv;
      s4_z_sum <= wz_sum;
      s4_z_carry <= wz_carry;
      s4_suu_sum <= suu_sum;
      s4_suu_carry <= suu_carry;
      s4_suv_sum <= suv_sum;
      s4_suv_carry <= suv_carry;
      s4_svv_sum <= svv_sum;
      s4_svv_carry <= svv_carry;
      s4_zu_sum <= zu_sum;
      s4_zu_carry <= zu_carry;
      s4_zv_sum <= zv_sum;
      s4_zv_carry <= zv_carry;
      s4_above_sum <= above_sum;
      s4_above_carry <= above_carry;
      s4_below_sum <= below_sum;
      s4_below_carry <= below_carry;
    end
  end

  // A sample counts in pass 2 only if neither bound is negative. Each sign comes from
  // two half-width sums, the upper one formed for both carries out of the lower one.
  assign above_low = {1'b0, s4_above_sum[RESIDUAL_HALF-1:0]} + {1'b0, s4_above_carry[RESIDUAL_HALF-1:0]};
  assign above_high = s4_above_sum[RESIDUAL_W-1:RESIDUAL_HALF] + s4_above_carry[RESIDUAL_W-1:RESIDUAL_HALF];
  assign above_high_carried = above_high + 1'b1;
  assign above_negative = above_low[RESIDUAL_HALF] ? above_high_carried[RESIDUAL_W-RESIDUAL_HALF-1]
                                                   : above_high[RESIDUAL_W-RESIDUAL_HALF-1];

  assign below_low = {1'b0, s4_below_sum[RESIDUAL_HALF-1:0]} + {1'b0, s4_below_carry[RESIDUAL_HALF-1:0]};
  assign below_high = s4_below_sum[RESIDUAL_W-1:RESIDUAL_HALF] + s4_below_carry[RESIDUAL_W-1:RESIDUAL_HALF];
  assign below_high_carried = below_high + 1'b1;
  assign below_negative = below_low[RESIDUAL_HALF] ? below_high_carried[RESIDUAL_W-RESIDUAL_HALF-1]
                                                   : below_high[RESIDUAL_W-RESIDUAL_HALF-1];

  // Work out where the head finds its base before the sample gets there, from the
  // label that the head leaves behind.
  always_comb begin
    next_label = current_label;
    next_valid = current_valid;
    if (head_done && head_include) begin
      next_label = head_label;
      next_valid = 1'b1;
    end
  end

  // load the head
  always_ff @(posedge clk) begin
    if (advance) begin
      head_label <= s4_label;
      head_include <= s4_weighted & (~second | (~above_negative & ~below_negative));
      same <= next_valid & (s4_label == next_label);
      target_touched <= touched[{pass_parity, second, s4_label}] | (write_issue & (current_label == s4_label));
      term_s <= s4_s;
      term_su <= s4_su;
      term_sv <= s4_sv;
      term_z <= s4_z_sum + s4_z_carry;
      term_suu <= s4_suu_sum + s4_suu_carry;
      term_suv <= s4_suv_sum + s4_suv_carry;
      term_svv <= s4_svv_sum + s4_svv_carry;
      term_zu <= s4_zu_sum + s4_zu_carry;
      term_zv <= s4_zv_sum + s4_zv_carry;
    end
  end

  // decide the head step
  assign change = head_valid & head_include & ~same;

  // The solver takes the port unless a change is between its read and its write,
  // because the write cycle still needs the read data on the macro output.
  assign solve_grant = solve_req & ~phase;
  assign solve_touched = touched[solve_addr];

  assign read_issue = change & target_touched & ~phase & ~solve_req;
  assign flush_write = (state == FLUSH) & current_valid & ~solve_req;
  assign write_issue = flush_write
                     | (change & target_touched & phase)
                     | (change & ~target_touched & current_valid & ~solve_req);

  always_comb begin
    if (!head_valid) begin
      head_done = 1'b0;
    end else if (!head_include || same) begin
      head_done = 1'b1;
    end else if (target_touched) begin
      head_done = phase;
    end else begin
      head_done = ~current_valid | ~solve_req;
    end
  end

  assign advance = ~head_valid | head_done;
  assign accumulate = head_done & head_include;

  // drive the moment port
  assign moment_ce = solve_grant | read_issue | write_issue;
  assign moment_we = write_issue;
  assign moment_wdata = total;

  always_comb begin
    if (solve_grant) begin
      moment_addr = solve_addr;
    end else if (write_issue) begin
      moment_addr = {pass_parity, second, current_label};
    end else begin
      moment_addr = {pass_parity, second, head_label};
    end
  end

  // track the head state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (read_issue) begin
        phase <= 1'b1;
      end else if (head_done) begin
        phase <= 1'b0;
      end
      if (accumulate) begin
        current_valid <= 1'b1;
      end else if (flush_write) begin
        current_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      current_label <= head_label;
    end
  end

  // Keep the parity of the pass, so that the tile handshake behind the parity input
  // reaches no register but this one.
  always_ff @(posedge clk) begin
    if (start) begin
      pass_parity <= parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
    end else begin
      clearing <= start;
    end
  end

  // Mark a label once its moments are in M. Labels not yet marked in the bank read as
  // zero, so M is never cleared. The bank is cleared a cycle after the start, from
  // registers, which is safe because no write or lookup can reach it before the first
  // sample gets to the head.
  always_ff @(posedge clk) begin
    if (clearing) begin
      touched[{pass_parity, second, 4'd0} +: LABELS] <= '0;
    end else if (write_issue) begin
      touched[{pass_parity, second, current_label}] <= 1'b1;
    end
  end

  // accumulate the moments field by field
  assign stored = moment_rdata;
  assign term = '{
    pad: 1'b0,
    zv:  MOM_ZU_W'(term_zv),
    zu:  MOM_ZU_W'(term_zu),
    z:   MOM_Z_W'(term_z),
    svv: MOM_SUU_W'(term_svv),
    suv: MOM_SUV_W'(term_suv),
    suu: MOM_SUU_W'(term_suu),
    sv:  MOM_SU_W'(term_sv),
    su:  MOM_SU_W'(term_su),
    s:   MOM_S_W'(term_s)
  };

  dru_fit_sum #(.WIDTH(MOM_S_W)) u_sum_s (
    .clk(clk), .update(accumulate), .keep(same), .load(target_touched),
    .stored(stored.s), .term(term.s), .value(total.s));
  dru_fit_sum #(.WIDTH(MOM_SU_W)) u_sum_su (
    .clk(clk), .update(accumulate), .keep(same), .load(target_touched),
    .stored(stored.su), .term(term.su), .value(total.su));
  dru_fit_sum #(.WIDTH(MOM_SU_W)) u_sum_sv (
    .clk(clk), .update(accumulate), .keep(same), .load(target_touched),
    .stored(stored.sv), .term(term.sv), .value(total.sv));
  dru_fit_sum #(.WIDTH(MOM_SUU_W)) u_sum_suu (
    .clk(clk), .update(accumulate), .keep(same), .load(target_touched),
    .stored(stored.suu), .term(term.suu), .value(total.suu));
  dru_fit_sum #(.WIDTH(MOM_SUV_W)) u_sum_suv (
    .clk(clk), .update(accumulate), .keep(same), .load(target_touched),
    .stored(stored.suv), .term(term.suv), .value(total.suv));
  dru_fit_sum #(.WIDTH(MOM_SUU_W)) u_sum_svv (
    .clk(clk), .update(accumulate), .keep(same), .load(target_touched),
    .stored(stored.svv), .term(term.svv), .value(total.svv));
  dru_fit_sum #(.WIDTH(MOM_Z_W)) u_sum_z (
    .clk(clk), .update(accumulate), .keep(same), .load(target_touched),
    .stored(stored.z), .term(term.z), .value(total.z));
  dru_fit_sum #(.WIDTH(MOM_ZU_W)) u_sum_zu (
    .clk(clk), .update(accumulate), .keep(same), .load(target_touched),
    .stored(stored.zu), .term(term.zu), .value(total.zu));
  dru_fit_sum #(.WIDTH(MOM_ZU_W)) u_sum_zv (
    .clk(clk), .update(accumulate), .keep(same), .load(target_touched),
    .stored(stored.zv), .term(term.zv), .value(total.zv));

  assign total.pad = 1'b0;

  // sum the tile totals in pass 1
  always_ff @(posedge clk) begin
    if (start && !pass) begin
      tile_weight <= '0;
      tile_depth <= '0;
    end else if (accumulate && !second) begin
      tile_weight <= tile_weight + MOM_S_W'(term_s);
      tile_depth <= tile_depth + MOM_Z_W'(term_z);
    end
  end

endmodule
