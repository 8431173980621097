// Plane solver

module dru_solver
  import dru_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic                 job_pass,
  input  logic                 job_parity,
  input  logic [MOM_S_W-1:0]   tile_weight,
  input  logic [MOM_Z_W-1:0]   tile_depth,

  output logic                 read_req,
  output logic [MOM_AW-1:0]    read_addr,
  input  logic                 read_grant,
  input  logic                 read_touched,
  input  logic [MOM_DW-1:0]    read_data,

  output logic                 plane_wr_en,
  output logic                 plane_wr_set,
  output logic [3:0]           plane_wr_label,
  output logic [PLANE_W-1:0]   plane_wr_data,
  output logic                 solved,
  output logic                 solved_pass,
  output logic [3:0]           solved_label,
  output logic                 busy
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

  // Cofactors fit 54 bits and det stays below 2^70, because det of the weighted Gram matrix
  // is at most S*Suu*Svv. A numerator needs 94 bits.
  localparam int A_W = 28;
  localparam int B_W = 40;
  localparam int ACC_W = 96;
  localparam int COF_W = 54;
  localparam int DET_W = 71;
  localparam int LIMB = 27;
  localparam int OPS = 36;

  typedef enum logic [3:0] {
    A_S, A_SU, A_SV, A_SUU, A_SUV, A_C00, A_C01, A_C02, A_C11, A_C12, A_C22
  } a_source_t;

  typedef enum logic [3:0] {
    B_S, B_SU, B_SV, B_SUU, B_SUV, B_SVV, B_Z, B_ZU, B_ZV
  } b_source_t;

  typedef enum logic [3:0] {
    T_NONE, T_C00, T_C01, T_C02, T_C11, T_C12, T_C22, T_DET, T_N0, T_N1, T_N2
  } tag_t;

  typedef struct packed {
    a_source_t a;
    b_source_t b;
    logic      high;
    logic      negate;
    logic      first;
    logic      wide;
    tag_t      tag;
  } step_t;

  // Cofactors come first, then det and the three numerators. A cofactor enters as two
  // 27-bit limbs, and each result is back in its register five cycles after its last step.
  // A wide sum adds three limb pairs, a narrow one two plain products.
  function automatic step_t program_step(input logic [5:0] index);
    case (index)
      6'd0:    return '{A_SUU, B_SVV, 1'b0, 1'b0, 1'b1, 1'b0, T_NONE};
      6'd1:    return '{A_SUV, B_SUV, 1'b0, 1'b1, 1'b0, 1'b0, T_C00};
      6'd2:    return '{A_SUV, B_SV,  1'b0, 1'b0, 1'b1, 1'b0, T_NONE};
      6'd3:    return '{A_SU,  B_SVV, 1'b0, 1'b1, 1'b0, 1'b0, T_C01};
      6'd4:    return '{A_SU,  B_SUV, 1'b0, 1'b0, 1'b1, 1'b0, T_NONE};
      6'd5:    return '{A_SUU, B_SV,  1'b0, 1'b1, 1'b0, 1'b0, T_C02};
      6'd6:    return '{A_S,   B_SVV, 1'b0, 1'b0, 1'b1, 1'b0, T_NONE};
      6'd7:    return '{A_SV,  B_SV,  1'b0, 1'b1, 1'b0, 1'b0, T_C11};
      6'd8:    return '{A_SU,  B_SV,  1'b0, 1'b0, 1'b1, 1'b0, T_NONE};
      6'd9:    return '{A_S,   B_SUV, 1'b0, 1'b1, 1'b0, 1'b0, T_C12};
      6'd10:   return '{A_S,   B_SUU, 1'b0, 1'b0, 1'b1, 1'b0, T_NONE};
      6'd11:   return '{A_SU,  B_SU,  1'b0, 1'b1, 1'b0, 1'b0, T_C22};
      6'd12:   return '{A_C00, B_S,   1'b0, 1'b0, 1'b1, 1'b1, T_NONE};
      6'd13:   return '{A_C00, B_S,   1'b1, 1'b0, 1'b0, 1'b0, T_NONE};
      6'd14:   return '{A_C01, B_SU,  1'b0, 1'b0, 1'b0, 1'b0, T_NONE};
      6'd15:   return '{A_C01, B_SU,  1'b1, 1'b0, 1'b0, 1'b0, T_NONE};
      6'd16:   return '{A_C02, B_SV,  1'b0, 1'b0, 1'b0, 1'b0, T_NONE};
      6'd17:   return '{A_C02, B_SV,  1'b1, 1'b0, 1'b0, 1'b0, T_DET};
      6'd18:   return '{A_C00, B_Z,   1'b0, 1'b0, 1'b1, 1'b1, T_NONE};
      6'd19:   return '{A_C00, B_Z,   1'b1, 1'b0, 1'b0, 1'b0, T_NONE};
      6'd20:   return '{A_C01, B_ZU,  1'b0, 1'b0, 1'b0, 1'b0, T_NONE};
      6'd21:   return '{A_C01, B_ZU,  1'b1, 1'b0, 1'b0, 1'b0, T_NONE};
      6'd22:   return '{A_C02, B_ZV,  1'b0, 1'b0, 1'b0, 1'b0, T_NONE};
      6'd23:   return '{A_C02, B_ZV,  1'b1, 1'b0, 1'b0, 1'b0, T_N0};
      6'd24:   return '{A_C01, B_Z,   1'b0, 1'b0, 1'b1, 1'b1, T_NONE};
      6'd25:   return '{A_C01, B_Z,   1'b1, 1'b0, 1'b0, 1'b0, T_NONE};
      6'd26:   return '{A_C11, B_ZU,  1'b0, 1'b0, 1'b0, 1'b0, T_NONE};
      6'd27:   return '{A_C11, B_ZU,  1'b1, 1'b0, 1'b0, 1'b0, T_NONE};
      6'd28:   return '{A_C12, B_ZV,  1'b0, 1'b0, 1'b0, 1'b0, T_NONE};
      6'd29:   return '{A_C12, B_ZV,  1'b1, 1'b0, 1'b0, 1'b0, T_N1};
      6'd30:   return '{A_C02, B_Z,   1'b0, 1'b0, 1'b1, 1'b1, T_NONE};
      6'd31:   return '{A_C02, B_Z,   1'b1, 1'b0, 1'b0, 1'b0, T_NONE};
      6'd32:   return '{A_C12, B_ZU,  1'b0, 1'b0, 1'b0, 1'b0, T_NONE};
      6'd33:   return '{A_C12, B_ZU,  1'b1, 1'b0, 1'b0, 1'b0, T_NONE};
      6'd34:   return '{A_C22, B_ZV,  1'b0, 1'b0, 1'b0, 1'b0, T_NONE};
      default: return '{A_C22, B_ZV,  1'b1, 1'b0, 1'b0, 1'b0, T_N2};
    endcase
  endfunction

  // job and fetch state
  logic            job_active;
  logic            job_pass_q;
  logic            job_parity_q;
  logic [3:0]      job_label;
  logic            fetch_wait;
  logic            touched;

  // solve in the multiplier
  logic            ops_active;
  logic [5:0]      op;
  logic [3:0]      solve_label;
  logic            solve_pass;
  logic            solve_parity;
  logic            weight_zero;
  moments_t        moments;
  moments_t        fetched;

  // products
  step_t                     step;
  logic signed [A_W-1:0]     operand_a;
  logic signed [B_W-1:0]     operand_b;
  logic signed [COF_W-1:0]   limb_source;
  logic                      result_valid;
  logic [3:0]                result_tag;
  logic [ACC_W/2-1:0]        acc_low;
  logic [ACC_W/2-1:0]        acc_high;
  logic                      acc_carry;
  logic                      multiplier_busy;
  logic [COF_W-1:0]          cofactor;
  logic [DET_W-1:0]          det_value;
  logic signed [COF_W-1:0]   cof00;
  logic signed [COF_W-1:0]   cof01;
  logic signed [COF_W-1:0]   cof02;
  logic signed [COF_W-1:0]   cof11;
  logic signed [COF_W-1:0]   cof12;
  logic signed [COF_W-1:0]   cof22;
  logic [DET_W-1:0]          det;
  logic                      det_zero;

  // division
  logic                      numerator0_ready;
  logic                      numerator1_ready;
  logic                      numerator2_ready;
  logic                      normal;
  logic                      flat_tile;
  logic                      flat_label;
  logic                      keep;
  logic                      start0;
  logic                      start1;
  logic                      start2;
  logic                      numerator_valid;
  tag_t                      numerator_tag;
  logic                      sign;
  logic                      low_zero;
  logic [ACC_W/2-1:0]        high_up;
  logic [ACC_W/2-1:0]        high_down;
  logic [ACC_W/2-1:0]        high_moved;
  logic                      negative;
  logic [ACC_W-1:0]          magnitude;
  logic [ACC_W-1:0]          numerator0;
  logic                      negative0;
  logic [DET_W-1:0]          divisor0;
  logic                      busy0;
  logic                      busy1;
  logic                      busy2;
  logic signed [PLANE_C_W-1:0] offset;
  logic signed [PLANE_G_W-1:0] slope_x;
  logic signed [PLANE_G_W-1:0] slope_y;

  // solve in the dividers
  logic            context_valid;
  logic [3:0]      context_label;
  logic            context_pass;
  logic            context_parity;
  logic            context_write;
  logic            context_normal;
  logic            context_last;
  logic            finish;

  // fetch moments
  assign job_ready = ~job_active;
  assign read_addr = {job_parity_q, job_pass_q, job_label};

  // Fetch the next solve while the last two steps of the current one issue, so the
  // moment register changes only after the last step has read it.
  assign read_req = job_active & ~fetch_wait & (~ops_active | (op >= 6'(OPS - 2)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_label <= '0;
      fetch_wait <= 1'b0;
    end else begin
      fetch_wait <= read_grant;
      if (job_valid && !job_active) begin
        job_active <= 1'b1;
        job_label <= '0;
      end else if (read_grant) begin
        job_label <= job_label + 4'd1;
        job_active <= (job_label != 4'd15);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && !job_active) begin
      job_pass_q <= job_pass;
      job_parity_q <= job_parity;
    end
    if (read_grant) begin
      touched <= read_touched;
      solve_label <= job_label;
      solve_pass <= job_pass_q;
      solve_parity <= job_parity_q;
    end
  end

  // load moments, untouched labels read as zero
  assign fetched = read_data;

  always_ff @(posedge clk) begin
    if (fetch_wait) begin
      moments <= touched ? fetched : '0;
      weight_zero <= ~touched | (fetched.s == '0);
    end
  end

  // count the steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ops_active <= 1'b0;
      op <= '0;
    end else if (fetch_wait) begin
      ops_active <= 1'b1;
      op <= '0;
    end else if (ops_active) begin
      ops_active <= (op != 6'(OPS - 1));
      op <= op + 6'd1;
    end
  end

  // Decode each step a cycle ahead, from the count that it is about to take.
  always_ff @(posedge clk) begin
    if (fetch_wait) begin
      step <= program_step(6'd0);
    end else if (ops_active) begin
      step <= program_step(op + 6'd1);
    end
  end

  // select operands
  always_comb begin
    case (step.a)
      A_C00:   limb_source = cof00;
      A_C01:   limb_source = cof01;
      A_C02:   limb_source = cof02;
      A_C11:   limb_source = cof11;
      A_C12:   limb_source = cof12;
      default: limb_source = cof22;
    endcase
  end

  always_comb begin
    case (step.a)
      A_S:     operand_a = A_W'({1'b0, moments.s});
      A_SU:    operand_a = A_W'(moments.su);
      A_SV:    operand_a = A_W'(moments.sv);
      A_SUU:   operand_a = A_W'({1'b0, moments.suu});
      A_SUV:   operand_a = A_W'(moments.suv);
      default: operand_a = step.high ? A_W'($signed(limb_source[COF_W-1:LIMB])) : A_W'({1'b0, limb_source[LIMB-1:0]});
    endcase
  end

  always_comb begin
    case (step.b)
      B_S:     operand_b = B_W'({1'b0, moments.s});
      B_SU:    operand_b = B_W'(moments.su);
      B_SV:    operand_b = B_W'(moments.sv);
      B_SUU:   operand_b = B_W'({1'b0, moments.suu});
      B_SUV:   operand_b = B_W'(moments.suv);
      B_SVV:   operand_b = B_W'({1'b0, moments.svv});
      B_Z:     operand_b = B_W'({1'b0, moments.z});
      B_ZU:    operand_b = B_W'(moments.zu);
      default: operand_b = B_W'(moments.zv);
    endcase
  end

  dru_solver_mul #(
    .A_W   (A_W),
    .B_W   (B_W),
    .HALF  (ACC_W / 2),
    .LIMB  (LIMB),
    .TAG_W (4)
  ) u_mul (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (ops_active),
    .a            (operand_a),
    .b            (operand_b),
    .shift        (step.high),
    .negate       (step.negate),
    .first        (step.first),
    .wide         (step.wide),
    .tag          (step.tag),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .acc_low      (acc_low),
    .acc_high     (acc_high),
    .acc_carry    (acc_carry),
    .busy         (multiplier_busy)
  );

  // Keep cofactors and det. Both fit below the high half, so only a short add
  // takes in the pending carry.
  assign cofactor = {acc_high[COF_W-ACC_W/2-1:0] + (COF_W-ACC_W/2)'(acc_carry), acc_low};
  assign det_value = {acc_high[DET_W-ACC_W/2-1:0] + (DET_W-ACC_W/2)'(acc_carry), acc_low};

  always_ff @(posedge clk) begin
    if (result_valid) begin
      case (tag_t'(result_tag))
        T_C00: cof00 <= cofactor;
        T_C01: cof01 <= cofactor;
        T_C02: cof02 <= cofactor;
        T_C11: cof11 <= cofactor;
        T_C12: cof12 <= cofactor;
        T_C22: cof22 <= cofactor;
        T_DET: begin
          det <= det_value;
          det_zero <= low_zero & (acc_carry ? (&acc_high[DET_W-ACC_W/2-1:0]) : (acc_high[DET_W-ACC_W/2-1:0] == '0));
        end
        default: ;
      endcase
    end
  end

  // Take the magnitude of a numerator. The sign is the top bit of the high half after
  // its pending carry. That carry, and the borrow of a negated low half, move the high
  // half by one at most, so both neighbours are formed beside the sign.
  assign sign = acc_high[ACC_W/2-1] ^ (acc_carry & (&acc_high[ACC_W/2-2:0]));
  assign low_zero = (acc_low == '0);
  assign high_up = acc_high + (ACC_W/2)'(1);
  assign high_down = acc_high - (ACC_W/2)'(1);

  // The high half goes up by the pending carry, and down by one when a negated low half
  // is zero, because only a low half that is not zero borrows from it.
  always_comb begin
    if (acc_carry && !(sign && low_zero)) begin
      high_moved = high_up;
    end else if (!acc_carry && sign && low_zero) begin
      high_moved = high_down;
    end else begin
      high_moved = acc_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      numerator_valid <= 1'b0;
    end else begin
      numerator_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    numerator_tag <= tag_t'(result_tag);
    negative <= sign;
    magnitude <= {high_moved ^ {(ACC_W/2){sign}}, sign ? -acc_low : acc_low};
  end

  // choose the plane rule
  assign numerator0_ready = numerator_valid & (numerator_tag == T_N0);
  assign numerator1_ready = numerator_valid & (numerator_tag == T_N1);
  assign numerator2_ready = numerator_valid & (numerator_tag == T_N2);

  assign normal = ~det_zero;
  assign keep = det_zero & solve_pass;
  assign flat_label = det_zero & ~solve_pass & ~weight_zero;
  assign flat_tile = det_zero & ~solve_pass & weight_zero & (tile_weight != '0);

  // A flat plane divides the label's or the tile's depth sum by its weight, and its
  // slopes come from cleared dividers.
  assign start0 = numerator0_ready & (normal | flat_label | flat_tile);
  assign start1 = numerator1_ready & context_normal;
  assign start2 = numerator2_ready & context_normal;

  always_comb begin
    if (normal) begin
      numerator0 = magnitude;
      negative0 = negative;
      divisor0 = det;
    end else if (flat_label) begin
      numerator0 = ACC_W'(moments.z);
      negative0 = 1'b0;
      divisor0 = DET_W'(moments.s);
    end else begin
      numerator0 = ACC_W'(tile_depth);
      negative0 = 1'b0;
      divisor0 = DET_W'(tile_weight);
    end
  end

  dru_solver_div #(
    .FRACTION (6),
    .WIDTH    (PLANE_C_W),
    .NUM_W    (ACC_W),
    .DIV_W    (DET_W)
  ) u_div_offset (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start0),
    .clear     (numerator0_ready & ~start0),
    .magnitude (numerator0),
    .negative  (negative0),
    .divisor   (divisor0),
    .busy      (busy0),
    .quotient  (offset)
  );

  dru_solver_div #(
    .FRACTION (8),
    .WIDTH    (PLANE_G_W),
    .NUM_W    (ACC_W),
    .DIV_W    (DET_W)
  ) u_div_slope_x (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start1),
    .clear     (numerator1_ready & ~start1),
    .magnitude (magnitude),
    .negative  (negative),
    .divisor   (det),
    .busy      (busy1),
    .quotient  (slope_x)
  );

  dru_solver_div #(
    .FRACTION (8),
    .WIDTH    (PLANE_G_W),
    .NUM_W    (ACC_W),
    .DIV_W    (DET_W)
  ) u_div_slope_y (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start2),
    .clear     (numerator2_ready & ~start2),
    .magnitude (magnitude),
    .negative  (negative),
    .divisor   (det),
    .busy      (busy2),
    .quotient  (slope_y)
  );

  // Track the solve in the dividers. The step program spaces two solves by at least
  // 36 cycles and the longest division takes 27, so a divider is always free again
  // before the next solve reaches it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= 1'b0;
    end else if (numerator0_ready) begin
      context_valid <= 1'b1;
    end else if (finish) begin
      context_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (numerator0_ready) begin
      context_label <= solve_label;
      context_pass <= solve_pass;
      context_parity <= solve_parity;
      context_write <= ~keep;
      context_normal <= normal;
      context_last <= 1'b0;
    end else if (numerator2_ready) begin
      context_last <= 1'b1;
    end
  end

  assign finish = context_valid & context_last & ~busy0 & ~busy1 & ~busy2;

  // write the plane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_wr_en <= 1'b0;
      solved <= 1'b0;
    end else begin
      plane_wr_en <= finish & context_write;
      solved <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      plane_wr_set <= context_parity;
      plane_wr_label <= context_label;
      plane_wr_data <= {slope_y, slope_x, offset};
      solved_pass <= context_pass;
      solved_label <= context_label;
    end
  end

  assign busy = job_active | fetch_wait | ops_active | multiplier_busy | context_valid | plane_wr_en | solved;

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

  // check the solve spacing and the det width
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) (!numerator0_ready || !context_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) (!(result_valid && tag_t'(result_tag) == T_DET) || (acc_high[ACC_W/2-1:DET_W-ACC_W/2] + (ACC_W-DET_W)'(acc_carry & (&acc_high[DET_W-ACC_W/2-1:0]))) == '0));
`endif

endmodule
