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

  // write stage
  logic                      write_valid;
  logic                      write_final;
  logic [3:0]                write_label;
  logic [PIX_W-1:0]          write_pixel;
  logic [11:0]               write_position;
  logic                      take_bypass;
  logic                      take_stored;
  logic                      hit;

  // sums
  logic [ACC_DW-1:0]         color_word;
  logic [ACC_DW-1:0]         position_word;
  logic [COLOR_SUM_W-1:0]    color_base;
  logic [POSITION_SUM_W-1:0] position_base;
  logic [COLOR_SUM_W-1:0]    color_sum;
  logic [POSITION_SUM_W-1:0] position_sum;
  logic [COLOR_SUM_W-1:0]    written_color;
  logic [POSITION_SUM_W-1:0] written_position;

  // center update read
  logic                      read_touched;
  logic [5:0]                read_address;

  // Select the bypass when the label is written in this cycle, because the register
  // file returns the old word on a read of the address being written.
  assign hit = write_valid && (write_label == update_label);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_final <= 1'b0;
    end else begin
      write_valid <= update_valid;
      write_final <= update_valid && update_last;
    end
  end

  always_ff @(posedge gclk) begin
    write_label <= update_label;
    write_pixel <= update_pixel;
    write_position <= update_position;
    take_bypass <= hit;
    take_stored <= touched[bank][update_label] && !hit;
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

  // read the stored sums, the bypass or zero
  assign color_base = (color_word[COLOR_SUM_W-1:0] & {COLOR_SUM_W{take_stored}})
                    | (written_color & {COLOR_SUM_W{take_bypass}});
  assign position_base = (position_word[POSITION_SUM_W-1:0] & {POSITION_SUM_W{take_stored}})
                       | (written_position & {POSITION_SUM_W{take_bypass}});

  // add the pixel
  for (genvar channel = 0; channel < 3; channel++) begin : g_color
    assign color_sum[channel*ACC_COLOR_W +: ACC_COLOR_W] =
      color_base[channel*ACC_COLOR_W +: ACC_COLOR_W] + ACC_COLOR_W'(write_pixel[channel*CHAN_W +: CHAN_W]);
  end

  assign position_sum[ACC_POS_W-1:0] = position_base[ACC_POS_W-1:0] + ACC_POS_W'(write_position[5:0]);
  assign position_sum[2*ACC_POS_W-1:ACC_POS_W] = position_base[2*ACC_POS_W-1:ACC_POS_W]
                                               + ACC_POS_W'(write_position[11:6]);
  assign position_sum[POSITION_SUM_W-1:2*ACC_POS_W] = position_base[POSITION_SUM_W-1:2*ACC_POS_W]
                                                    + ACC_COUNT_W'(1);

  always_ff @(posedge gclk) begin
    written_color <= color_sum;
    written_position <= position_sum;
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
    .wdata     (ACC_DW'(color_sum)),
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
    .wdata     (ACC_DW'(position_sum)),
    .ren       (update_valid || read_en),
    .raddr     (read_address),
    .rdata     (position_word),
    .bist_mode (bist_mode),
    .bist      (bist),
    .fail      (fail_position)
  );

endmodule
