// Record arbiter

module rec_arb
  import vld_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      enable_next,
  input  logic [LANES-1:0]      lane_valid_next,
  input  lane_rec_t [LANES-1:0] lane_rec,
  output logic [LANES-1:0]      lane_ready,

  output logic                  out_valid,
  output lane_rec_t             out_rec,
  output logic [2:0]            out_lane,
  input  logic                  out_ready
);

  // Grant register and skid entries
  // A lane is granted one cycle ahead and gives up its record at the end of the
  // granted cycle whether or not the checks take it. A record that they do not
  // take waits in the skid, so that nothing from the checks reaches a lane.
  logic [2:0]  next_lane;
  logic        grant_valid;
  logic [2:0]  grant_lane;
  logic        gap;
  logic [1:0]  skid_valid;
  lane_rec_t   skid_rec [2];
  logic [2:0]  skid_lane [2];
  logic        skid_head;

  // Offer the oldest skid entry, else the granted lane's output register
  // A disabled lane's record that the checks held leaves one empty cycle, so
  // that they forget the faults that they have already reported for it.
  logic skid_any;
  logic skid_tail;

  assign skid_any = |skid_valid;
  assign skid_tail = skid_any ? !skid_head : skid_head;
  assign out_valid = !gap && (skid_any || grant_valid);

  lane_rec_t granted_rec;

  always_comb begin
    granted_rec = lane_rec[0];
    for (int n = 1; n < LANES; n++) begin
      if (grant_lane == 3'(n)) begin
        granted_rec = lane_rec[n];
      end
    end
  end

  assign out_rec = skid_any ? skid_rec[skid_head] : granted_rec;
  assign out_lane = skid_any ? skid_lane[skid_head] : grant_lane;

  // Pick the next grant from the lanes' next output registers
  // A grant is given only while the skid and the grant in flight leave an entry
  // free, so the record of every grant finds room in the skid.
  logic [LANES-1:0] candidate_lanes;
  logic [2:0]       pick;
  logic             pick_valid;
  logic             grant_allowed;

  assign candidate_lanes = lane_valid_next & enable_next;
  assign grant_allowed = !(skid_valid[0] && skid_valid[1]) && !(skid_any && grant_valid);

  always_comb begin
    pick = next_lane;
    pick_valid = 1'b0;
    for (int step = LANES - 1; step >= 0; step--) begin
      int candidate;
      candidate = int'(next_lane) + step;
      if (candidate >= LANES) begin
        candidate = candidate - LANES;
      end
      if (candidate_lanes[candidate]) begin
        pick = 3'(candidate);
        pick_valid = 1'b1;
      end
    end
  end

  // Register the grant and advance the pointer past it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_lane <= 3'd0;
      grant_valid <= 1'b0;
      grant_lane <= 3'd0;
      lane_ready <= '0;
    end else begin
      grant_valid <= grant_allowed && pick_valid;
      grant_lane <= pick;
      for (int n = 0; n < LANES; n++) begin
        lane_ready[n] <= grant_allowed && pick_valid && pick == 3'(n);
      end
      if (grant_allowed && pick_valid) begin
        next_lane <= (pick == 3'(LANES - 1)) ? 3'd0 : pick + 3'd1;
      end
    end
  end

  // Write the granted record into the free skid entry
  // The entry is written in every granted cycle, and its valid flag decides
  // whether it counts, which keeps the checks off the data enables.
  always_ff @(posedge clk) begin
    if (grant_valid) begin
      skid_rec[skid_tail] <= granted_rec;
      skid_lane[skid_tail] <= grant_lane;
    end
  end

  // Keep what the checks did not take, and drop the records of disabled lanes
  logic       taken;
  logic       head_leaves;
  logic       grant_stays;
  logic [1:0] valid_kept;
  logic [1:0] valid_next;

  assign taken = out_valid && out_ready;
  assign head_leaves = skid_any && taken;
  assign grant_stays = grant_valid && !(taken && !skid_any);

  always_comb begin
    valid_kept = skid_valid;
    if (head_leaves) begin
      valid_kept[skid_head] = 1'b0;
    end
    if (grant_stays) begin
      valid_kept[skid_tail] = 1'b1;
    end
    for (int entry = 0; entry < 2; entry++) begin
      logic [2:0] entry_lane;
      entry_lane = (grant_stays && skid_tail == 1'(entry)) ? grant_lane : skid_lane[entry];
      valid_next[entry] = valid_kept[entry] && enable_next[entry_lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= '0;
      skid_head <= 1'b0;
      gap <= 1'b0;
    end else begin
      skid_valid <= valid_next;
      if (!valid_next[skid_head] && valid_next[!skid_head]) begin
        skid_head <= !skid_head;
      end
      gap <= out_valid && !out_ready && !enable_next[out_lane];
    end
  end

endmodule
