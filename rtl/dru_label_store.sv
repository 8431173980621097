// Clustering label store

module dru_label_store
  import dru_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [LANES-1:0]         lane_valid,
  input  logic [LANES-1:0][3:0]    lane_label,
  input  logic [LANES-1:0][11:0]   lane_position,

  output logic                     label_wr_en,
  output logic [7:0]               label_wr_addr,
  output logic [63:0]              label_wr_data,
  output logic                     last_write,

  output edge_labels_t             edges
);

  localparam int SEGMENTS = 4;

  // the last 16 labels, oldest first, followed by this cycle's labels
  logic [LABELS-1:0][3:0]       recent;
  logic [LABELS+LANES-1:0][3:0] stream;
  logic                         complete;
  logic [7:0]                   complete_address;
  logic [LABELS-1:0][3:0]       complete_word;

  assign stream = {lane_label, recent};

  // shift in the labels of each cycle
  always_ff @(posedge clk) begin
    if (lane_valid[0]) begin
      recent <= stream[LABELS+LANES-1:LANES];
    end
  end

  // close word y * 4 + x / 16 at the lane that holds pixel x % 16 = 15
  always_comb begin
    complete = 1'b0;
    complete_address = '0;
    complete_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] && (lane_position[lane][3:0] == 4'd15)) begin
        complete = 1'b1;
        complete_address = lane_position[lane][11:4];
        complete_word = stream[lane+1 +: LABELS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      label_wr_en <= 1'b0;
      last_write <= 1'b0;
    end else begin
      label_wr_en <= complete;
      last_write <= complete && (complete_address == 8'hff);
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      label_wr_addr <= complete_address;
      label_wr_data <= complete_word;
    end
  end

  // capture the labels at the middle of each bottom and right edge segment
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        if (lane_valid[lane] && (lane_position[lane] == {6'd63, 6'(16 * segment + 8)})) begin
          edges.bottom[segment] <= lane_label[lane];
        end
        if (lane_valid[lane] && (lane_position[lane] == {6'(16 * segment + 8), 6'd63})) begin
          edges.right[segment] <= lane_label[lane];
        end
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

  // check each edge label against the label written for its pixel
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_edge_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
      !(label_wr_en && (label_wr_addr == 8'(63 * 4 + segment)))
      || (edges.bottom[segment] == label_wr_data[4*8 +: 4]));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
      !(label_wr_en && (label_wr_addr == 8'((16 * segment + 8) * 4 + 3)))
      || (edges.right[segment] == label_wr_data[4*15 +: 4]));
  end
`endif

endmodule
