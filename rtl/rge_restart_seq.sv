// Restart sequencer
module rge_restart_seq #(
  parameter bit FRAME_HOLD = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic req_c,
  input  logic lost_c,
  input  logic running_c,
  input  logic quiesced_c,
  input  logic alive_c,
  input  logic drained_c,
  output logic quiesce_c,
  output logic core_ready_c,
  output logic freeze_c,
  output logic go,
  output logic hold,
  output logic held_c,
  output logic frame_hold,
  output logic busy_c
);

  typedef enum logic [2:0] {
    RUN,
    QUIESCE,
    FREEZE,
    LOSS_DRAIN,
    HELD,
    RELEASE
  } state_t;

  state_t state;
  state_t state_next;
  logic [17:0] owed;
  logic release_ok;
  logic drain_ok;
  logic freeze_settled;

  // The hold must last at least as long as the request, which may have run
  // while the domain was still quiescing, so count the request cycles before
  // the hold and pay them back after the request has dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
    end else if (state != HELD) begin
      if (req_c && owed != '1) begin
        owed <= owed + 18'd1;
      end
    end else if (!req_c && owed != '0) begin
      owed <= owed - 18'd1;
    end
  end

  // release once the request is paid, the clock runs and the reports are clear
  assign release_ok = !req_c && owed == '0 && running_c && !lost_c && !quiesced_c && !alive_c;

  // Trust the drain only once the freeze has been seen for a full cycle,
  // because the committed count is captured at the edge after it rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze_settled <= 1'b1;
    end else begin
      freeze_settled <= freeze_c;
    end
  end

  assign drain_ok = drained_c && freeze_settled;

  // next state
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (lost_c) begin
          state_next = LOSS_DRAIN;
        end else if (req_c) begin
          state_next = QUIESCE;
        end
      end
      QUIESCE: begin
        if (lost_c) begin
          state_next = LOSS_DRAIN;
        end else if (quiesced_c) begin
          state_next = FREEZE;
        end
      end
      FREEZE: begin
        if (lost_c) begin
          state_next = LOSS_DRAIN;
        end else if (drain_ok) begin
          state_next = HELD;
        end
      end
      LOSS_DRAIN: begin
        if (drain_ok) begin
          state_next = HELD;
        end
      end
      HELD: begin
        if (release_ok) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (lost_c || req_c) begin
          state_next = HELD;
        end else if (alive_c) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = HELD;
      end
    endcase
  end

  // A core reset leaves the domain held and frozen. Its hold waits, because
  // the domain's clock may run with transfers on its ports. The domain sees
  // go fall through a synchronizer, closes its ports and then resets itself.
  // The hold follows only once the clock is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HELD;
      quiesce_c <= 1'b0;
      core_ready_c <= 1'b0;
      freeze_c <= 1'b1;
      go <= 1'b0;
      hold <= 1'b0;
      held_c <= 1'b1;
      busy_c <= 1'b0;
    end else begin
      state <= state_next;
      quiesce_c <= state_next == QUIESCE || state_next == FREEZE;
      core_ready_c <= state_next == RUN || state_next == QUIESCE || state_next == FREEZE;
      freeze_c <= state_next != RUN && state_next != QUIESCE;
      go <= state_next != LOSS_DRAIN && state_next != HELD;
      hold <= (state_next == LOSS_DRAIN || state_next == HELD) && (hold || state != HELD || lost_c);
      held_c <= state_next == HELD;
      if (req_c) begin
        busy_c <= 1'b1;
      end else if (state_next == RUN) begin
        busy_c <= 1'b0;
      end
    end
  end

  // link-loss hold, released with the domain hold
  if (FRAME_HOLD) begin : g_frame
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_hold <= 1'b0;
      end else if (lost_c) begin
        frame_hold <= 1'b1;
      end else if (state == HELD && state_next == RELEASE) begin
        frame_hold <= 1'b0;
      end
    end
  end else begin : g_no_frame
    assign frame_hold = 1'b0;
  end

endmodule
