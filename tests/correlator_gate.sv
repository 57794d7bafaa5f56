// Holds the correlator's gated clock still while the correlator has no work: from two cycles
// after its reset is released until the first PRS bin reaches it, and from two cycles after its
// report ends until the next PRS bin. The monitor watches the correlator's ports and the gate's
// output only, not the terms of the gate's enable.
//
// Each clk_fft cycle is judged at the falling edge, when the correlator's inputs and report are
// settled. Whether the gated clock rose at the next rising edge of clk_fft follows from what was
// seen in the cycle before it, so the state is carried from one falling edge to the next.
`timescale 1ns / 1ps

module correlator_gate;

  wire clk          = dab_demod_tb.dut.u_prs_corr.clk;
  wire reset_n      = dab_demod_tb.dut.u_prs_corr.reset_n;
  wire sample_valid = dab_demod_tb.dut.u_prs_corr.sample_valid;
  wire report       = dab_demod_tb.dut.u_prs_corr.report;
  wire gated_clock  = dab_demod_tb.dut.u_prs_corr.gated_clock;

  typedef enum {IN_RESET, AFTER_RESET, BUSY, AFTER_REPORT, IDLE} state_t;

  state_t state = IN_RESET;
  int     settle = 0;          // cycles counted towards IDLE
  bit     reported = 0;        // the report of the PRS in flight has started
  bit     idle_next = 0;       // the next rising edge must not pass the gate
  int     pulses = 0;          // rising edges of the gated clock so far
  int     pulses_seen = 0;
  int     busy_pulses = 0;
  int     idle_before = 0;     // idle cycles checked before the first PRS
  int     idle_after = 0;      // idle cycles checked after a report
  int     prs_count = 0;
  int     errors = 0;

  always @(posedge gated_clock)
    pulses++;

  always @(negedge clk) begin
    // The rising edge just passed.
    if (pulses != pulses_seen) begin
      if (idle_next) begin
        errors++;
        if (errors <= 5)
          $error("correlator_gate: the gated clock rose at %0t with the correlator idle", $realtime);
      end else if (state == BUSY || state == AFTER_REPORT) begin
        busy_pulses += pulses - pulses_seen;
      end
    end else if (idle_next) begin
      if (prs_count == 0)
        idle_before++;
      else
        idle_after++;
    end
    pulses_seen = pulses;

    // This cycle's inputs decide the next rising edge.
    if (reset_n !== 1'b1) begin
      state = IN_RESET;
      settle = 0;
    end else if (sample_valid === 1'b1) begin
      if (state != BUSY)
        prs_count++;
      state = BUSY;
      reported = 0;
    end else begin
      case (state)
        IN_RESET: begin
          state = AFTER_RESET;
          settle = 1;
        end
        AFTER_RESET: begin
          settle++;
          if (settle >= 2)
            state = IDLE;
        end
        BUSY: begin
          if (report === 1'b1) begin
            reported = 1;
          end else if (reported) begin
            state = AFTER_REPORT;
            settle = 1;
          end
        end
        AFTER_REPORT: begin
          if (report === 1'b1) begin
            state = BUSY;
          end else begin
            settle++;
            if (settle >= 2)
              state = IDLE;
          end
        end
        default: ;
      endcase
    end
    idle_next = (state == IDLE);
  end

  final begin
    if (errors != 0)
      $error("correlator_gate: %0d rising edges of the gated clock with the correlator idle", errors);
    else if (prs_count == 0 || busy_pulses == 0)
      $error("correlator_gate: no PRS passed the correlator (%0d PRS, %0d gated edges while busy)",
             prs_count, busy_pulses);
    else if (idle_before < 10 || idle_after < 1000)
      $error("correlator_gate: too few idle cycles checked (%0d before the PRS, %0d after its report)",
             idle_before, idle_after);
    else
      $display("CORRELATOR GATE PASS: %0d PRS, %0d gated edges while busy, %0d idle cycles before and %0d after with no edge",
               prs_count, busy_pulses, idle_before, idle_after);
  end

endmodule
