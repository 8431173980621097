// Clustering accumulator

module dru_accum
  import dru_pkg::*;
(
  input  logic                                clk,
  input  logic                                gclk,
  input  logic                                rst_n,
  input  logic                                gate_test,

  input  logic                                bist_mode,
  input  bist_req_t                           bist,
  output logic                                fail_color,
  output logic                                fail_position,

  input  logic                                bank,
  input  logic                                clear,

  input  logic                                update_valid,
  input  logic                                update_last,
  input  logic [3:0]                          update_label,
  input  logic [PIX_W-1:0]                    update_pixel,
  input  logic [11:0]                         update_position,
  output logic                                write_last,

  input  logic                                read_en,
  input  logic [3:0]                          read_label,
  output logic [3*ACC_COLOR_W-1:0]            read_color,
  output logic [2*ACC_POS_W+ACC_COUNT_W-1:0]  read_position
);

  localparam int COLOR_SUM_W = 3 * ACC_COLOR_W;
  localparam int POSITION_SUM_W = 2 * ACC_POS_W + ACC_COUNT_W;

  // labels written in each bank this iteration
  logic [1:0][LABELS-1:0] touched;

  // add stage
  logic                      add_valid;
  logic                      add_final;
  logic [3:0]                add_label;
  logic [PIX_W-1:0]          add_pixel;
  logic [11:0]               add_position;
  logic                      take_stored;
  logic                      take_recent;
  logic                      take_older;
  logic                      hit_recent;
  logic                      hit_older;

  // write stage
  logic                      write_valid;
  logic                      write_final;
  logic [3:0]                write_label;

  // sums
  logic [ACC_DW-1:0]         color_word;
  logic [ACC_DW-1:0]         position_word;
  logic [COLOR_SUM_W-1:0]    color_base;
  logic [POSITION_SUM_W-1:0] position_base;
  logic [COLOR_SUM_W-1:0]    color_sum;
  logic [POSITION_SUM_W-1:0] position_sum;
  logic [COLOR_SUM_W-1:0]    written_color;
  logic [POSITION_SUM_W-1:0] written_position;
  logic [COLOR_SUM_W-1:0]    previous_color;
  logic [POSITION_SUM_W-1:0] previous_position;

  // center update read
  logic                      read_touched;
  logic [5:0]                read_address;

  // A sum is written from a register a cycle after it is added, to keep the adder off the
  // register file pins. The two sums in flight are forwarded, because a read of a label that
  // is still being added or written returns the old word.
  assign hit_recent = add_valid && (add_label == update_label);
  assign hit_older = write_valid && (write_label == update_label);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_final <= 1'b0;
      write_valid <= 1'b0;
      write_final <= 1'b0;
    end else begin
      add_valid <= update_valid;
      add_final <= update_valid && update_last;
      write_valid <= add_valid;
      write_final <= add_final;
    end
  end

  always_ff @(posedge gclk) begin
    add_label <= update_label;
    add_pixel <= update_pixel;
    add_position <= update_position;
    take_recent <= hit_recent;
    take_older <= hit_older && !hit_recent;
    take_stored <= touched[bank][update_label] && !hit_recent && !hit_older;
    write_label <= add_label;
  end

  assign write_last = write_final;

  // mark written labels, so that a label not yet written this iteration reads as zero
  always_ff @(posedge clk) begin
    if (clear) begin
      touched[bank] <= '0;
    end else if (write_valid) begin
      touched[bank][write_label] <= 1'b1;
    end
  end

  // read the stored sums, a sum in flight or zero
  assign color_base = (color_word[COLOR_SUM_W-1:0] & {COLOR_SUM_W{take_stored}})
                    | (written_color & {COLOR_SUM_W{take_recent}})
                    | (previous_color & {COLOR_SUM_W{take_older}});
  assign position_base = (position_word[POSITION_SUM_W-1:0] & {POSITION_SUM_W{take_stored}})
                       | (written_position & {POSITION_SUM_W{take_recent}})
                       | (previous_position & {POSITION_SUM_W{take_older}});

  // add the pixel
  for (genvar channel = 0; channel < 3; channel++) begin : g_color
    assign color_sum[channel*ACC_COLOR_W +: ACC_COLOR_W] =
      color_base[channel*ACC_COLOR_W +: ACC_COLOR_W] + ACC_COLOR_W'(add_pixel[channel*CHAN_W +: CHAN_W]);
  end

  assign position_sum[ACC_POS_W-1:0] = position_base[ACC_POS_W-1:0] + ACC_POS_W'(add_position[5:0]);
  assign position_sum[2*ACC_POS_W-1:ACC_POS_W] = position_base[2*ACC_POS_W-1:ACC_POS_W]
                                               + ACC_POS_W'(add_position[11:6]);
  assign position_sum[POSITION_SUM_W-1:2*ACC_POS_W] = position_base[POSITION_SUM_W-1:2*ACC_POS_W]
                                                    + ACC_COUNT_W'(1);

  always_ff @(posedge gclk) begin
    written_color <= color_sum;
    written_position <= position_sum;
    previous_color <= written_color;
    previous_position <= written_position;
  end

  // share the read port with the center update, which runs while no pixel is in flight
  assign read_address = {1'b0, bank, read_en ? read_label : update_label};

  always_ff @(posedge clk) begin
    if (read_en) begin
      read_touched <= touched[bank][read_label];
    end
  end

  assign read_color = color_word[COLOR_SUM_W-1:0] & {COLOR_SUM_W{read_touched}};
  assign read_position = position_word[POSITION_SUM_W-1:0] & {POSITION_SUM_W{read_touched}};

  // color sums
  dru_regfile_2p u_ac (
    .clk       (clk),
    .gate_test (gate_test),
    .wen       (write_valid),
    .waddr     ({1'b0, bank, write_label}),
    .wdata     (ACC_DW'(written_color)),
    .ren       (update_valid || read_en),
    .raddr     (read_address),
    .rdata     (color_word),
    .bist_mode (bist_mode),
    .bist      (bist),
    .fail      (fail_color)
  );

  // position sums and count
  dru_regfile_2p u_ap (
    .clk       (clk),
    .gate_test (gate_test),
    .wen       (write_valid),
    .waddr     ({1'b0, bank, write_label}),
    .wdata     (ACC_DW'(written_position)),
    .ren       (update_valid || read_en),
    .raddr     (read_address),
    .rdata     (position_word),
    .bist_mode (bist_mode),
    .bist      (bist),
    .fail      (fail_position)
  );

endmodule
