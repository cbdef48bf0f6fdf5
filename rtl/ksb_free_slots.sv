// Free slots in four groups of 128, each split into two halves of 64. A quad
// takes its slot from the half of the banks that holds its position (slot
// bit 8), from the preferred group first.
module ksb_free_slots
  import ksb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        take_half,
  input  logic [1:0]  preferred_group,
  output logic        available,
  output slot_t       take_slot,
  input  logic        take,
  input  logic [1:0]  release_valid,
  input  slot_t [1:0] release_slot,
  output logic [9:0]  in_flight
);

  localparam int HALF_SLOTS = SLOTS / SLOT_GROUPS / 2;
  localparam int INDEX_W = SLOT_W - 3;

  logic [HALF_SLOTS-1:0] free [2][SLOT_GROUPS];
  logic [8:0] half_in_flight [2];

  // First free slot of each group and half, as a tree of pairs so the depth
  // is log2(64)
  logic [SLOT_GROUPS-1:0] group_any [2];
  logic [INDEX_W-1:0]     group_first [2][SLOT_GROUPS];
  logic [2*HALF_SLOTS-1:1] node_any [2][SLOT_GROUPS];
  logic [INDEX_W-1:0]     node_first [2][SLOT_GROUPS][2*HALF_SLOTS-1:1];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int g = 0; g < SLOT_GROUPS; g++) begin
        for (int n = 2 * HALF_SLOTS - 1; n >= HALF_SLOTS; n--) begin
          node_any[h][g][n] = free[h][g][n - HALF_SLOTS];
          node_first[h][g][n] = INDEX_W'(n - HALF_SLOTS);
        end
        for (int n = HALF_SLOTS - 1; n >= 1; n--) begin
          node_any[h][g][n] = node_any[h][g][2*n] || node_any[h][g][2*n+1];
          node_first[h][g][n] = node_any[h][g][2*n] ? node_first[h][g][2*n] : node_first[h][g][2*n+1];
        end
        group_any[h][g] = node_any[h][g][1];
        group_first[h][g] = node_first[h][g][1];
      end
    end
  end

  // Group choice inside the quad's half
  logic [SLOT_GROUPS-1:0] any;
  logic [INDEX_W-1:0]     first [SLOT_GROUPS];
  logic [1:0]             group;
  logic [1:0]             fallback [3];

  always_comb begin
    any = group_any[take_half];
    first = group_first[take_half];
    fallback[0] = preferred_group + 2'd1;
    fallback[1] = preferred_group + 2'd2;
    fallback[2] = preferred_group + 2'd3;
    group = preferred_group;
    if (!any[preferred_group]) begin
      if (any[fallback[0]]) begin
        group = fallback[0];
      end else if (any[fallback[1]]) begin
        group = fallback[1];
      end else begin
        group = fallback[2];
      end
    end
  end

  // A half has a free slot while fewer than 256 of its slots are in flight
  assign available = ~half_in_flight[take_half][8];
  assign take_slot = {take_half, first[group], group};

  // Free vectors
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int h = 0; h < 2; h++) begin
        for (int g = 0; g < SLOT_GROUPS; g++) begin
          free[h][g] <= '1;
        end
      end
    end else begin
      if (take) begin
        free[take_half][group][first[group]] <= 1'b0;
      end
      for (int r = 0; r < 2; r++) begin
        if (release_valid[r]) begin
          free[release_slot[r][8]][release_slot[r][1:0]][release_slot[r][7:2]] <= 1'b1;
        end
      end
    end
  end

  // Slots in flight, per half and in all. The sums come from the releases,
  // which are early, and the take only selects.
  logic [1:0] released [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      released[h] = 2'(release_valid[0] && (release_slot[0][8] == h))
                    + 2'(release_valid[1] && (release_slot[1][8] == h));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_in_flight[0] <= '0;
      half_in_flight[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (take && (take_half == h)) begin
          half_in_flight[h] <= half_in_flight[h] + 9'd1 - 9'(released[h]);
        end else begin
          half_in_flight[h] <= half_in_flight[h] - 9'(released[h]);
        end
      end
    end
  end

  assign in_flight = 10'(half_in_flight[0]) + 10'(half_in_flight[1]);

endmodule
