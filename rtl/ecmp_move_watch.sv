module ecmp_move_watch
  import ecmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                arm,
  input  logic [BIN_W-1:0]    arm_bin,
  input  logic [MEMBER_W-1:0] arm_old,
  input  logic [MEMBER_W-1:0] arm_new,
  input  logic [1:0]          arm_tag,
  input  logic                decide,
  input  logic                commit,
  input  logic [STAMP_W-1:0]  tick,
  input  logic [STAMP_W-1:0]  gap_low,

  input  logic                lookup,
  input  logic [BIN_W-1:0]    lookup_bin,
  output logic                hold,

  input  logic                check_issue,
  input  logic                check_valid,
  input  logic [MEMBER_W-1:0] check_member,
  input  logic [STAMP_W-1:0]  check_stamp,
  input  logic                commit_issue,
  input  logic                commit_done,

  input  logic                search_done,
  input  logic [BYTES_W-1:0]  search_weight,

  output logic [BIN_W-1:0]    watch_bin,
  output logic [MEMBER_W-1:0] watch_new,
  output logic [1:0]          watch_tag,
  output logic                check_pending,
  output logic                commit_pending,
  output logic                decided_commit,
  output logic [1:0]          decided_tag,

  output logic                report,
  output logic                report_idle,
  output logic [BYTES_W-1:0]  report_weight
);

  localparam logic [4:0] PHASE_REPORT = 5'd15;
  localparam logic [4:0] PHASE_HOLD = 5'd16;

  logic                watch_on;
  logic [MEMBER_W-1:0] watch_old;
  logic [4:0]          phase;
  logic                busy;
  logic                check_done;
  logic                check_idle;
  logic [BYTES_W-1:0]  weight;

  // watched bin at n+4
  logic hit;
  logic window;

  assign hit = lookup && watch_on && (lookup_bin == watch_bin);
  assign window = (phase != 5'd0) && (phase <= PHASE_REPORT);
  assign hold = hit && (phase >= PHASE_HOLD);

  // map lane and stamp seen by the check
  logic lane_ok;
  logic stamp_idle;

  assign lane_ok = check_member == watch_old;
  assign stamp_idle = !stamp_recent(check_stamp, gap_low, tick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_on <= 1'b0;
      phase <= '0;
      busy <= 1'b0;
      check_pending <= 1'b0;
      check_done <= 1'b0;
      check_idle <= 1'b0;
      commit_pending <= 1'b0;
      decided_commit <= 1'b0;
      decided_tag <= '0;
      report <= 1'b0;
      report_idle <= 1'b0;
    end else begin
      report <= 1'b0;

      if (arm) begin
        watch_on <= 1'b1;
        phase <= 5'd1;
        busy <= 1'b0;
        check_pending <= 1'b1;
        check_done <= 1'b0;
        check_idle <= 1'b0;
      end else begin
        if (phase != 5'd0 && phase != 5'd31) begin
          phase <= phase + 5'd1;
        end

        if (hit && window) begin
          busy <= 1'b1;
        end

        if (check_issue || phase == PHASE_REPORT) begin
          check_pending <= 1'b0;
        end

        if (check_valid) begin
          check_done <= 1'b1;
          check_idle <= lane_ok && stamp_idle;
        end

        // report at E
        if (phase == PHASE_REPORT) begin
          report <= 1'b1;
          report_idle <= check_done && check_idle && !busy && !hit;
        end

        // decision at F
        if (decide && watch_on) begin
          decided_commit <= commit;
          decided_tag <= watch_tag;
          if (commit) begin
            commit_pending <= 1'b1;
          end else begin
            watch_on <= 1'b0;
          end
        end

        if (commit_issue) begin
          commit_pending <= 1'b0;
        end

        // override ends once the map holds the new member
        if (commit_done) begin
          watch_on <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      watch_bin <= arm_bin;
      watch_old <= arm_old;
      watch_new <= arm_new;
      watch_tag <= arm_tag;
    end
  end

  // shadow list weight
  always_ff @(posedge clk) begin
    if (arm) begin
      weight <= '0;
    end else if (search_done) begin
      weight <= search_weight;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_REPORT && !arm) begin
      report_weight <= weight;
    end
  end

endmodule
