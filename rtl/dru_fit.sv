// Plane fitter and solver

module dru_fit
  import dru_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           gate_test,
  input  logic                           bist_mode,
  input  bist_req_t                      bist_fit,
  output logic                           fail_fit,

  input  logic                           in_valid,
  output logic                           in_ready,
  input  tile_desc_t                     in_desc,
  input  logic [1:0]                     in_label_buf,
  input  edge_labels_t                   in_edges,

  input  logic                           dtile_valid,
  output logic                           dtile_ready,
  input  logic                           dtile_buf,
  output logic                           depth_buf_free,

  output logic                           depth_rd_en,
  output logic                           depth_rd_buf,
  output logic [DBUF_AW-1:0]             depth_rd_addr,
  input  logic [DBUF_DW-1:0]             depth_rd_data,

  output logic                           label_rd_en,
  output logic [1:0]                     label_rd_buf,
  output logic [LABEL_AW-1:0]            label_rd_addr,
  input  logic [LABEL_DW-1:0]            label_rd_data,

  input  logic                           plane_set_free,
  output logic                           plane_wr_en,
  output logic                           plane_wr_set,
  output logic [3:0]                     plane_wr_label,
  output logic [PLANE_W-1:0]             plane_wr_data,
  output logic                           fit_set,
  input  logic [LABELS-1:0][PLANE_W-1:0] fit_planes,

  output logic                           out_valid,
  input  logic                           out_ready,
  output logic                           out_set,
  output tile_desc_t                     out_desc,
  output logic [1:0]                     out_label_buf,
  output edge_labels_t                   out_edges
);

  typedef enum logic [1:0] {FIT_IDLE, FIT_PASS1, FIT_PASS2, FIT_WAIT} fit_state_t;

  // tile admission
  logic [1:0]   credits;
  logic         next_parity;
  logic         tile_start;

  // tile in its passes
  fit_state_t   fit_state;
  logic         fit_parity;
  logic         fit_depth_buf;
  logic [1:0]   fit_label_buf;
  tile_desc_t   fit_desc;
  edge_labels_t fit_edges;
  logic         pass2_start;
  logic         pass1_job;
  logic [LABELS-1:0] plane_ready;
  logic         release_tile;

  // tile in its final solves
  logic         final_busy;
  logic         final_job;
  logic         final_done;

  // fitter and solver links
  logic         fitter_clk;
  logic         fitter_start;
  logic         fitter_pass;
  logic         fitter_busy;
  logic         fitter_done;
  logic         solver_clk;
  logic         solver_busy;
  logic         job_valid;
  logic         job_ready;
  logic         job_pass;
  logic         job_parity;
  logic         solve_req;
  logic [MOM_AW-1:0] solve_addr;
  logic         solve_grant;
  logic         solve_touched;
  logic         solved;
  logic         solved_pass;
  logic [3:0]   solved_label;
  logic [MOM_S_W-1:0] tile_weight;
  logic [MOM_Z_W-1:0] tile_depth;

  // moment memory port
  logic              moment_ce;
  logic              moment_we;
  logic [MOM_AW-1:0] moment_addr;
  logic [MOM_DW-1:0] moment_wdata;
  logic [MOM_DW-1:0] moment_rdata;

  // release pacing
  localparam logic [12:0] PACE_CYCLES = 13'd5200;
  logic [12:0] tile_age;
  logic [12:0] final_age;
  logic        paced;

  // start a tile once its depth and a free plane set are there
  assign tile_start = in_valid & dtile_valid & (credits != 2'd0) & (fit_state == FIT_IDLE);
  assign in_ready = tile_start;
  assign dtile_ready = tile_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
      next_parity <= 1'b0;
    end else begin
      credits <= credits - 2'(tile_start) + 2'(plane_set_free);
      next_parity <= next_parity ^ tile_start;
    end
  end

  // sequence the two passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_state <= FIT_IDLE;
      pass2_start <= 1'b0;
      pass1_job <= 1'b0;
    end else begin
      pass2_start <= 1'b0;
      case (fit_state)
        FIT_IDLE: begin
          if (tile_start) begin
            fit_state <= FIT_PASS1;
          end
        end
        FIT_PASS1: begin
          if (fitter_done) begin
            fit_state <= FIT_PASS2;
            pass2_start <= 1'b1;
            pass1_job <= 1'b1;
          end
        end
        FIT_PASS2: begin
          if (fitter_done) begin
            fit_state <= FIT_WAIT;
          end
        end
        default: begin
          if (release_tile) begin
            fit_state <= FIT_IDLE;
          end
        end
      endcase
      if (job_valid && job_ready && !final_job) begin
        pass1_job <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      fit_parity <= next_parity;
      fit_depth_buf <= dtile_buf;
      fit_label_buf <= in_label_buf;
      fit_desc <= in_desc;
      fit_edges <= in_edges;
    end
  end

  // mark the pass-1 planes written so far
  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      plane_ready <= '0;
    end else if (solved && !solved_pass) begin
      plane_ready[solved_label] <= 1'b1;
    end
  end

  // hand the tile to its final solves once every pass-1 plane is written
  assign release_tile = (fit_state == FIT_WAIT) & (&plane_ready) & ~final_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_busy <= 1'b0;
      final_job <= 1'b0;
      final_done <= 1'b0;
    end else begin
      if (release_tile) begin
        final_busy <= 1'b1;
        final_job <= 1'b1;
        final_done <= 1'b0;
      end else if (out_valid && out_ready) begin
        final_busy <= 1'b0;
      end
      if (job_valid && job_ready && final_job) begin
        final_job <= 1'b0;
      end
      if (solved && solved_pass && solved_label == 4'd15) begin
        final_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_tile) begin
      out_set <= fit_parity;
      out_desc <= fit_desc;
      out_label_buf <= fit_label_buf;
      out_edges <= fit_edges;
    end
  end

  // Hold each tile until a fixed time after its fit started, so that tiles leave at the
  // input rate whatever their label map. The fit itself takes at most about 5,150 cycles.
  always_ff @(posedge clk) begin
    if (tile_start) begin
      tile_age <= '0;
    end else if (tile_age != '1) begin
      tile_age <= tile_age + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (release_tile) begin
      final_age <= tile_age;
    end else if (final_age != '1) begin
      final_age <= final_age + 13'd1;
    end
  end

  assign paced = final_age >= PACE_CYCLES;
  assign out_valid = final_busy & final_done & paced;
  assign fit_set = fit_parity;

  // offer solver jobs, the older tile first
  assign job_valid = final_job | pass1_job;
  assign job_pass = final_job;
  assign job_parity = final_job ? out_set : fit_parity;

  // run the sample passes
  assign fitter_start = tile_start | pass2_start;
  assign fitter_pass = pass2_start;

  // The gates also stay open in reset, so that the synchronous resets behind them act.

  dru_clock_gate u_fitter_gate (
    .clk         (clk),
    .enable      (fitter_busy | fitter_start | ~rst_n),
    .test_enable (gate_test),
    .gclk        (fitter_clk)
  );

  dru_fitter u_fitter (
    .clk           (fitter_clk),
    .rst_n         (rst_n),
    .start         (fitter_start),
    .pass          (fitter_pass),
    .parity        (tile_start ? next_parity : fit_parity),
    .depth_buf     (fit_depth_buf),
    .label_buf     (fit_label_buf),
    .threshold     (fit_desc.cfg.threshold),
    .plane_ready   (plane_ready),
    .busy          (fitter_busy),
    .done          (fitter_done),
    .depth_free    (depth_buf_free),
    .depth_rd_en   (depth_rd_en),
    .depth_rd_buf  (depth_rd_buf),
    .depth_rd_addr (depth_rd_addr),
    .depth_rd_data (depth_rd_data),
    .label_rd_en   (label_rd_en),
    .label_rd_buf  (label_rd_buf),
    .label_rd_addr (label_rd_addr),
    .label_rd_data (label_rd_data),
    .fit_planes    (fit_planes),
    .moment_ce     (moment_ce),
    .moment_we     (moment_we),
    .moment_addr   (moment_addr),
    .moment_wdata  (moment_wdata),
    .moment_rdata  (moment_rdata),
    .solve_req     (solve_req),
    .solve_addr    (solve_addr),
    .solve_grant   (solve_grant),
    .solve_touched (solve_touched),
    .tile_weight   (tile_weight),
    .tile_depth    (tile_depth)
  );

  // solve the planes
  dru_clock_gate u_solver_gate (
    .clk         (clk),
    .enable      (solver_busy | job_valid | ~rst_n),
    .test_enable (gate_test),
    .gclk        (solver_clk)
  );

  dru_solver u_solver (
    .clk            (solver_clk),
    .rst_n          (rst_n),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_pass       (job_pass),
    .job_parity     (job_parity),
    .tile_weight    (tile_weight),
    .tile_depth     (tile_depth),
    .read_req       (solve_req),
    .read_addr      (solve_addr),
    .read_grant     (solve_grant),
    .read_touched   (solve_touched),
    .read_data      (moment_rdata),
    .plane_wr_en    (plane_wr_en),
    .plane_wr_set   (plane_wr_set),
    .plane_wr_label (plane_wr_label),
    .plane_wr_data  (plane_wr_data),
    .solved         (solved),
    .solved_pass    (solved_pass),
    .solved_label   (solved_label),
    .busy           (solver_busy)
  );

  // keep the moments in M
  dru_ram_sp #(
    .WORDS (64),
    .BITS  (MOM_DW),
    .AW    (MOM_AW)
  ) u_m (
    .clk       (clk),
    .gate_test (gate_test),
    .ce        (moment_ce),
    .we        (moment_we),
    .addr      (moment_addr),
    .wdata     (moment_wdata),
    .rdata     (moment_rdata),
    .bist_mode (bist_mode),
    .bist      (bist_fit),
    .fail      (fail_fit)
  );

endmodule
