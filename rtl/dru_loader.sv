// Tile loader

module dru_loader
  import dru_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  cfg_t                         color_cfg,

  input  logic                         color_valid,
  output logic                         color_ready,
  input  logic [127:0]                 color_data,
  input  logic                         depth_valid,
  output logic                         depth_ready,
  input  logic [63:0]                  depth_data,

  output logic                         color_wr_en,
  output logic                         color_wr_set,
  output logic [9:0]                   color_wr_addr,
  output logic [127:0]                 color_wr_data,
  output logic                         depth_wr_en,
  output logic                         depth_wr_buf,
  output logic [7:0]                   depth_wr_addr,
  output logic [127:0]                 depth_wr_data,

  output logic                         ctile_valid,
  input  logic                         ctile_ready,
  output logic                         ctile_set,
  output tile_desc_t                   ctile_desc,
  output logic [LABELS-1:0][PIX_W-1:0] ctile_seeds,
  input  logic                         color_set_free,

  output logic                         dtile_valid,
  input  logic                         dtile_ready,
  output logic                         dtile_buf,
  input  logic                         depth_buf_free
);

  // color side
  logic [1:0]                         color_credits;
  logic [1:0]                         color_credits_next;
  logic                               color_fill_set;
  logic [9:0]                         color_word;
  logic [9:0]                         color_word_next;
  logic                               color_accept;
  logic                               color_tile_start;
  logic                               color_tile_loaded;
  logic [1:0]                         color_loaded;
  tile_desc_t [1:0]                   color_desc;
  logic [1:0][LABELS-1:0][PIX_W-1:0]  color_seeds;
  logic                               seed_write;
  logic [3:0]                         seed_index;

  // depth side
  logic [1:0]                         depth_credits;
  logic [1:0]                         depth_credits_next;
  logic                               depth_fill_buf;
  logic [8:0]                         depth_word;
  logic [8:0]                         depth_word_next;
  logic                               depth_accept;
  logic                               depth_tile_start;
  logic                               depth_tile_loaded;
  logic [1:0]                         depth_loaded;
  logic [2*SAMPLE_W-1:0]              depth_even;
  logic [4*SAMPLE_W-1:0]              depth_pair;

  // take color words on the handshake
  assign color_accept = color_valid & color_ready;
  assign color_tile_start = color_accept & (color_word == 10'd0);

  // count free color sets
  always_comb begin
    color_credits_next = color_credits;
    if (color_set_free & ~color_tile_start) begin
      color_credits_next = color_credits + 2'd1;
    end else if (~color_set_free & color_tile_start) begin
      color_credits_next = color_credits - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_credits <= 2'd2;
    end else begin
      color_credits <= color_credits_next;
    end
  end

  // step through the tile and alternate sets
  assign color_word_next = color_accept ? color_word + 10'd1 : color_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_word <= 10'd0;
      color_fill_set <= 1'b0;
    end else begin
      color_word <= color_word_next;
      if (color_accept && color_word == 10'(COLOR_WORDS - 1)) begin
        color_fill_set <= ~color_fill_set;
      end
    end
  end

  // accept inside a tile, or at word 0 while a set is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_ready <= 1'b0;
    end else begin
      color_ready <= (color_word_next != 10'd0) | (color_credits_next != 2'd0);
    end
  end

  // register the color write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_wr_en <= 1'b0;
    end else begin
      color_wr_en <= color_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (color_accept) begin
      color_wr_set <= color_fill_set;
      color_wr_addr <= color_word;
      color_wr_data <= color_data;
    end
  end

  // Take the configuration and flags of word 0. The configuration is the
  // pending set that the color port sampled with the word when it accepted it.
  always_ff @(posedge clk) begin
    if (color_tile_start) begin
      color_desc[color_fill_set].cfg <= color_cfg;
      color_desc[color_fill_set].first_frame <= color_data[120];
      color_desc[color_fill_set].first_row <= color_data[121];
    end
  end

  // Seed c = i + 4j is pixel 0 of word (16j + 8) * 16 + 4i + 2, so the word
  // index carries j in bits 9:8 and i in bits 3:2. The seed is taken from the
  // write register a cycle later to keep the decode off the input path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_write <= 1'b0;
    end else begin
      seed_write <= color_accept & (color_word[7:4] == 4'd8) & (color_word[1:0] == 2'd2);
    end
  end

  assign seed_index = {color_wr_addr[9:8], color_wr_addr[3:2]};

  always_ff @(posedge clk) begin
    if (seed_write) begin
      color_seeds[color_wr_set][seed_index] <= color_wr_data[PIX_W-1:0];
    end
  end

  // mark a set loaded when its last word is written
  assign color_tile_loaded = color_wr_en & (color_wr_addr == 10'(COLOR_WORDS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_loaded <= 2'b00;
      ctile_set <= 1'b0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (color_tile_loaded && color_wr_set == 1'(set)) begin
          color_loaded[set] <= 1'b1;
        end else if (ctile_valid && ctile_ready && ctile_set == 1'(set)) begin
          color_loaded[set] <= 1'b0;
        end
      end
      if (ctile_valid && ctile_ready) begin
        ctile_set <= ~ctile_set;
      end
    end
  end

  // offer loaded sets to clustering in order
  assign ctile_valid = color_loaded[ctile_set];
  assign ctile_desc = color_desc[ctile_set];
  assign ctile_seeds = color_seeds[ctile_set];

  // take depth words on the handshake
  assign depth_accept = depth_valid & depth_ready;
  assign depth_tile_start = depth_accept & (depth_word == 9'd0);

  // count free depth buffers
  always_comb begin
    depth_credits_next = depth_credits;
    if (depth_buf_free & ~depth_tile_start) begin
      depth_credits_next = depth_credits + 2'd1;
    end else if (~depth_buf_free & depth_tile_start) begin
      depth_credits_next = depth_credits - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_credits <= 2'd2;
    end else begin
      depth_credits <= depth_credits_next;
    end
  end

  // step through the tile and alternate buffers
  assign depth_word_next = depth_accept ? depth_word + 9'd1 : depth_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_word <= 9'd0;
      depth_fill_buf <= 1'b0;
    end else begin
      depth_word <= depth_word_next;
      if (depth_accept && depth_word == 9'(DEPTH_WORDS - 1)) begin
        depth_fill_buf <= ~depth_fill_buf;
      end
    end
  end

  // accept inside a tile, or at word 0 while a buffer is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_ready <= 1'b0;
    end else begin
      depth_ready <= (depth_word_next != 9'd0) | (depth_credits_next != 2'd0);
    end
  end

  // hold samples 0 and 1 until the odd word brings 2 and 3
  always_ff @(posedge clk) begin
    if (depth_accept & ~depth_word[0]) begin
      depth_even <= depth_data[2*SAMPLE_W-1:0];
    end
  end

  // register the packed depth write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_wr_en <= 1'b0;
    end else begin
      depth_wr_en <= depth_accept & depth_word[0];
    end
  end

  always_ff @(posedge clk) begin
    if (depth_accept & depth_word[0]) begin
      depth_wr_buf <= depth_fill_buf;
      depth_wr_addr <= depth_word[8:1];
      depth_pair <= {depth_data[2*SAMPLE_W-1:0], depth_even};
    end
  end

  assign depth_wr_data = {{(DBUF_DW - 4 * SAMPLE_W){1'b0}}, depth_pair};

  // mark a buffer loaded when its last word is written
  assign depth_tile_loaded = depth_wr_en & (depth_wr_addr == 8'(DEPTH_WORDS / 2 - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_loaded <= 2'b00;
      dtile_buf <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (depth_tile_loaded && depth_wr_buf == 1'(buffer)) begin
          depth_loaded[buffer] <= 1'b1;
        end else if (dtile_valid && dtile_ready && dtile_buf == 1'(buffer)) begin
          depth_loaded[buffer] <= 1'b0;
        end
      end
      if (dtile_valid && dtile_ready) begin
        dtile_buf <= ~dtile_buf;
      end
    end
  end

  // offer loaded buffers to the fitter in order
  assign dtile_valid = depth_loaded[dtile_buf];

endmodule
