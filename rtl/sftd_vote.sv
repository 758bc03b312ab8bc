// Alias vote over the 16 period slots of one cell.
// We load the row of all eight history banks at once, with the new measurement in its slot, and run it on a
// gated clock. Each cycle one candidate slot, newest first, is compared with all 16 slots in 16 comparators,
// and the slots within the tolerance modulo 16F are counted. The first candidate with the most votes wins,
// so ties go to the most recent slot.
module sftd_vote (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         load,
  input  logic [511:0] row_data,
  input  logic [3:0]   slot,
  input  logic [31:0]  meas_word,

  input  logic [19:0]  frame16,
  input  logic [7:0]   tolerance,

  output logic [63:0]  slot_pair,
  output logic         done,
  output logic [4:0]   win_votes,
  output logic [19:0]  win_offset,
  output logic [8:0]   win_quality
);

  localparam int SLOTS = 16;

  // control on the free-running clock
  logic       running;
  logic [3:0] count;
  logic       select_valid;
  logic       select_last;
  logic       distance_valid;
  logic       distance_last;
  logic       close_valid;
  logic       close_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      count <= 4'd0;
      select_valid <= 1'b0;
      select_last <= 1'b0;
      distance_valid <= 1'b0;
      distance_last <= 1'b0;
      close_valid <= 1'b0;
      close_last <= 1'b0;
      done <= 1'b0;
    end else begin
      if (load) begin
        running <= 1'b1;
        count <= 4'd0;
      end else if (running) begin
        count <= count + 4'd1;
        if (count == 4'd15) begin
          running <= 1'b0;
        end
      end
      select_valid <= running;
      select_last <= running && (count == 4'd15);
      distance_valid <= select_valid;
      distance_last <= select_last;
      close_valid <= distance_valid;
      close_last <= distance_last;
      done <= close_valid && close_last;
    end
  end

  // vote clock
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = load || running || select_valid || distance_valid || close_valid;

  sftd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // beyond this distance the circular distance is within tolerance again
  logic [19:0] far_limit;

  always_ff @(posedge clk) begin
    far_limit <= frame16 - {12'd0, tolerance};
  end

  // slots of the row
  logic [SLOTS-1:0] slot_valid;
  logic [19:0]      slot_offset [SLOTS];
  logic [8:0]       slot_quality [SLOTS];
  logic [3:0]       newest;

  always_ff @(posedge gated_clk) begin
    if (load) begin
      newest <= slot;
      for (int j = 0; j < SLOTS; j++) begin
        if (j == int'(slot)) begin
          slot_valid[j] <= meas_word[31];
          slot_offset[j] <= meas_word[30:11];
          slot_quality[j] <= meas_word[8:0];
        end else begin
          slot_valid[j] <= row_data[32 * j + 31];
          slot_offset[j] <= row_data[32 * j + 11 +: 20];
          slot_quality[j] <= row_data[32 * j +: 9];
        end
      end
    end
  end

  // write-back word of the newest slot's bank
  logic [2:0] pair_bank;

  assign pair_bank = newest[3:1];
  assign slot_pair = {slot_valid[2 * pair_bank + 1], slot_offset[2 * pair_bank + 1], 2'b00,
                      slot_quality[2 * pair_bank + 1],
                      slot_valid[2 * pair_bank], slot_offset[2 * pair_bank], 2'b00,
                      slot_quality[2 * pair_bank]};

  // select
  logic [3:0]  candidate;
  logic [3:0]  select_slot;
  logic        select_present;
  logic [19:0] select_offset;

  assign candidate = newest - count;

  always_ff @(posedge gated_clk) begin
    select_slot <= candidate;
    select_present <= slot_valid[candidate];
    select_offset <= slot_offset[candidate];
  end

  // distance, both orders so no negation follows the subtraction
  logic [19:0] distance [SLOTS];
  logic [3:0]  distance_slot;
  logic        distance_present;

  logic [20:0] forward [SLOTS];
  logic [20:0] backward [SLOTS];

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      forward[j] = {1'b0, select_offset} - {1'b0, slot_offset[j]};
      backward[j] = {1'b0, slot_offset[j]} - {1'b0, select_offset};
    end
  end

  always_ff @(posedge gated_clk) begin
    distance_slot <= select_slot;
    distance_present <= select_present;
    for (int j = 0; j < SLOTS; j++) begin
      if (forward[j][20]) begin
        distance[j] <= backward[j][19:0];
      end else begin
        distance[j] <= forward[j][19:0];
      end
    end
  end

  // threshold
  logic [SLOTS-1:0] close;
  logic [3:0]       close_slot;
  logic             close_present;

  always_ff @(posedge gated_clk) begin
    close_slot <= distance_slot;
    close_present <= distance_present;
    for (int j = 0; j < SLOTS; j++) begin
      close[j] <= slot_valid[j] && (distance[j] <= {12'd0, tolerance} || distance[j] >= far_limit);
    end
  end

  // count and keep the best
  logic [4:0] votes;
  logic [3:0] best_slot;

  always_comb begin
    votes = 5'd0;
    for (int j = 0; j < SLOTS; j++) begin
      votes = votes + {4'd0, close[j]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      win_votes <= 5'd0;
      best_slot <= slot;
    end else if (close_valid && close_present && votes > win_votes) begin
      win_votes <= votes;
      best_slot <= close_slot;
    end
  end

  assign win_offset = slot_offset[best_slot];
  assign win_quality = slot_quality[best_slot];

endmodule
