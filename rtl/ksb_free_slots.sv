// Free slots in four groups of 128, taken from the preferred group first
module ksb_free_slots
  import ksb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  preferred_group,
  output logic        available,
  output slot_t       take_slot,
  input  logic        take,
  input  logic [1:0]  release_valid,
  input  slot_t [1:0] release_slot,
  output logic [9:0]  in_flight
);

  localparam int GROUP_SLOTS = SLOTS / SLOT_GROUPS;
  localparam int INDEX_W = SLOT_W - 2;

  logic [GROUP_SLOTS-1:0] free [SLOT_GROUPS];

  // First free slot of each group, as a tree of pairs so the depth is log2(128)
  logic [SLOT_GROUPS-1:0] group_any;
  logic [INDEX_W-1:0]     group_first [SLOT_GROUPS];
  logic [2*GROUP_SLOTS-1:1] node_any [SLOT_GROUPS];
  logic [INDEX_W-1:0]     node_first [SLOT_GROUPS][2*GROUP_SLOTS-1:1];

  always_comb begin
    for (int g = 0; g < SLOT_GROUPS; g++) begin
      for (int n = 2 * GROUP_SLOTS - 1; n >= GROUP_SLOTS; n--) begin
        node_any[g][n] = free[g][n - GROUP_SLOTS];
        node_first[g][n] = INDEX_W'(n - GROUP_SLOTS);
      end
      for (int n = GROUP_SLOTS - 1; n >= 1; n--) begin
        node_any[g][n] = node_any[g][2*n] || node_any[g][2*n+1];
        node_first[g][n] = node_any[g][2*n] ? node_first[g][2*n] : node_first[g][2*n+1];
      end
      group_any[g] = node_any[g][1];
      group_first[g] = node_first[g][1];
    end
  end

  // Group choice
  logic [1:0] group;
  logic [1:0] fallback [3];

  always_comb begin
    fallback[0] = preferred_group + 2'd1;
    fallback[1] = preferred_group + 2'd2;
    fallback[2] = preferred_group + 2'd3;
    group = preferred_group;
    if (!group_any[preferred_group]) begin
      if (group_any[fallback[0]]) begin
        group = fallback[0];
      end else if (group_any[fallback[1]]) begin
        group = fallback[1];
      end else begin
        group = fallback[2];
      end
    end
  end

  assign available = |group_any;
  assign take_slot = {group_first[group], group};

  // Free vectors
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int g = 0; g < SLOT_GROUPS; g++) begin
        free[g] <= '1;
      end
    end else begin
      if (take) begin
        free[group][group_first[group]] <= 1'b0;
      end
      for (int r = 0; r < 2; r++) begin
        if (release_valid[r]) begin
          free[release_slot[r][1:0]][release_slot[r][SLOT_W-1:2]] <= 1'b1;
        end
      end
    end
  end

  // Slots in flight. Both sums come from the releases, which are early, and
  // the take only selects.
  logic [1:0] released;
  logic [9:0] in_flight_kept;
  logic [9:0] in_flight_taken;

  assign released = {1'b0, release_valid[0]} + {1'b0, release_valid[1]};
  assign in_flight_kept = in_flight - 10'(released);
  assign in_flight_taken = in_flight + 10'd1 - 10'(released);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else if (take) begin
      in_flight <= in_flight_taken;
    end else begin
      in_flight <= in_flight_kept;
    end
  end

endmodule
