// Resident tiles: tag match, allocation of an idle tile and pending quad counts
module ksb_tile_table
  import ksb_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              clock_gate_test,
  input  logic [17:0]       lookup_tag,
  output logic              lookup_ok,
  output tile_t             lookup_tile,
  input  logic [17:0]       offer_tag,
  output logic              offer_resident,
  output logic [2:0]        idle_at_least,
  input  logic              allocate,
  input  logic [1:0]        retire_valid,
  input  tile_t [1:0]       retire_tile,
  output logic [4:0]        busy_tiles
);

  localparam int COUNT_W = SLOT_W + 1;

  logic [TILES-1:0]   tag_valid;
  logic [17:0]        tags [TILES];
  logic [COUNT_W-1:0] pending [TILES];
  logic [TILES-1:0]   idle;
  logic [TILES-1:0]   hit;

  // Lookup
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      idle[t] = (pending[t] == '0);
      hit[t] = tag_valid[t] && (tags[t] == lookup_tag);
    end
  end

  tile_t hit_tile;
  tile_t idle_tile;

  always_comb begin
    hit_tile = '0;
    for (int t = 0; t < TILES; t++) begin
      if (hit[t]) begin
        hit_tile = hit_tile | tile_t'(t);
      end
    end
  end

  always_comb begin
    idle_tile = '0;
    for (int t = TILES - 1; t >= 0; t--) begin
      if (idle[t]) begin
        idle_tile = tile_t'(t);
      end
    end
  end

  assign lookup_ok = (|hit) || (|idle);
  assign lookup_tile = (|hit) ? hit_tile : idle_tile;

  // The same choice one-hot, for the entry updates
  logic [TILES-1:0] idle_first;
  logic [TILES-1:0] chosen;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      idle_first[t] = idle[t] && !(|(idle & TILES'((1 << t) - 1)));
    end
  end

  assign chosen = (|hit) ? hit : idle_first;

  // Tag of the quad on the port, for the ready decision
  logic [TILES-1:0] offer_hit;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      offer_hit[t] = tag_valid[t] && (tags[t] == offer_tag);
    end
  end

  assign offer_resident = |offer_hit;

  // Idle tiles, summed in groups of four to keep the adders shallow
  logic [2:0] idle_part [TILES/4];
  logic [4:0] idle_count;

  always_comb begin
    idle_count = '0;
    for (int g = 0; g < TILES / 4; g++) begin
      idle_part[g] = 3'(idle[4*g]) + 3'(idle[4*g+1]) + 3'(idle[4*g+2]) + 3'(idle[4*g+3]);
      idle_count = idle_count + 5'(idle_part[g]);
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      idle_at_least[k] = (idle_count > 5'(k));
    end
  end

  // Entries
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic               count_clk;
    logic               tag_clk;
    logic               take;
    logic               retag;
    logic [1:0]         release_count;
    logic               count_moves;
    logic               valid_q;
    logic [17:0]        tag_q;
    logic [COUNT_W-1:0] pending_q;
    logic [COUNT_W-1:0] pending_next;

    assign take = allocate && chosen[t];
    assign retag = take && !(|hit);
    assign release_count = {1'b0, retire_valid[0] && (retire_tile[0] == tile_t'(t))}
                           + {1'b0, retire_valid[1] && (retire_tile[1] == tile_t'(t))};

    // The gate stays shut when a take and one release cancel, so the count
    // never loads its own value. The three moved values come from the
    // register alone and the late take only selects among them.
    assign count_moves = take ? (release_count != 2'd1) : (release_count != 2'd0);

    always_comb begin
      unique case ({take, release_count})
        3'b100: pending_next = pending_q + 1'b1;
        3'b010: pending_next = pending_q - COUNT_W'(2);
        default: pending_next = pending_q - 1'b1;
      endcase
    end

    ksb_clock_gate count_gate (
      .clk(clk),
      .enable(count_moves | reset),
      .test_enable(clock_gate_test),
      .gclk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset) begin
        pending_q <= '0;
      end else begin
        pending_q <= pending_next;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
      end else if (retag) begin
        valid_q <= 1'b1;
      end
    end

    ksb_clock_gate tag_gate (
      .clk(clk),
      .enable(retag),
      .test_enable(clock_gate_test),
      .gclk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= lookup_tag;
    end

    assign tag_valid[t] = valid_q;
    assign tags[t] = tag_q;
    assign pending[t] = pending_q;
  end

  // Tiles with pending quads
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_tiles <= '0;
    end else begin
      busy_tiles <= 5'(TILES) - idle_count;
    end
  end

endmodule
