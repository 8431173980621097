// Ring node and registers

module dru_ring_node
  import dru_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output cfg_t        shadow_cfg,
  output logic        request,
  output logic        apply,
  input  logic        acknowledge,
  input  logic [7:0]  cu_max_hold,
  input  logic [7:0]  tiles_hold,
  input  logic [22:0] bist_status,
  input  logic        bist_done,
  input  logic        bist_fail
);

  localparam logic [7:0] BLOCK_ID = 8'h44;
  localparam logic [2:0] LAYOUT_REVISION = 3'd2;
  localparam logic [7:0] REVISION = {1'b0, LAYOUT_REVISION, 1'b0, 3'(LANES)};

  logic [1:0] position;
  logic       at_node;
  logic [7:0] command;
  logic       acknowledge_sync;
  logic       busy;
  logic       write_strobe;
  logic [7:0] read_value;
  logic [7:0] out_byte;
  logic [7:0] cu_max;
  logic [7:0] tiles_out;

  dru_sync u_ack_sync (
    .clk(ring_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  assign busy = request || acknowledge_sync;
  assign write_strobe = ring_in_valid && position == 2'd2 && at_node && command[7];

  // read the addressed register
  always_comb begin
    case (command[6:0])
      7'h00: read_value = BLOCK_ID;
      7'h01: read_value = {7'd0, busy};
      7'h02: read_value = shadow_cfg.color_weight;
      7'h03: read_value = shadow_cfg.space_weight;
      7'h04: read_value = shadow_cfg.threshold[7:0];
      7'h05: read_value = shadow_cfg.threshold[15:8];
      7'h06: read_value = {5'd0, shadow_cfg.width};
      7'h07: read_value = shadow_cfg.blend;
      7'h08: read_value = cu_max;
      7'h09: read_value = tiles_out;
      7'h0a: read_value = REVISION;
      7'h10: read_value = {1'b0, bist_status[6:0]};
      7'h11: read_value = bist_status[14:7];
      7'h12: read_value = bist_status[22:15];
      7'h13: read_value = {6'd0, bist_fail, bist_done};
      default: read_value = 8'd0;
    endcase
  end

  // decrement the hop, answer a read addressed here
  always_comb begin
    case (position)
      2'd0: out_byte = ring_in_data - 8'd1;
      2'd2: out_byte = (at_node && !command[7]) ? read_value : ring_in_data;
      default: out_byte = ring_in_data;
    endcase
  end

  // forward every byte one cycle later
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
      position <= 2'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= out_byte;
        position <= (position == 2'd2) ? 2'd0 : position + 2'd1;
      end
    end
  end

  // keep the frame header
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && position == 2'd0) begin
      at_node <= ring_in_data == 8'd0;
    end
    if (ring_in_valid && position == 2'd1) begin
      command <= ring_in_data;
    end
  end

  // shadow registers, frozen while busy
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shadow_cfg <= CFG_DEFAULT;
    end else if (write_strobe && !busy) begin
      case (command[6:0])
        7'h02: shadow_cfg.color_weight <= ring_in_data;
        7'h03: shadow_cfg.space_weight <= ring_in_data;
        7'h04: shadow_cfg.threshold[7:0] <= ring_in_data;
        7'h05: shadow_cfg.threshold[15:8] <= ring_in_data;
        7'h06: shadow_cfg.width <= ring_in_data[2:0];
        7'h07: shadow_cfg.blend <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Apply and snapshot share one four-phase handshake. The status copy is
  // taken on the synchronized acknowledge, when the hold registers are stable.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      cu_max <= 8'd0;
      tiles_out <= 8'd0;
    end else if (write_strobe && !busy && command[6:0] == 7'h01 && ring_in_data[1:0] != 2'b00) begin
      request <= 1'b1;
      apply <= ring_in_data[0];
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
      cu_max <= cu_max_hold;
      tiles_out <= tiles_hold;
    end
  end

endmodule
