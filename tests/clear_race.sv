// Places each drop of the bench's clear trials against the clear strobe and checks the register after it.
`timescale 1ns / 1ps

module clear_race;

  localparam int REACH = 3;   // offsets judged, in clk_dsp cycles either side of the strobe's first cycle

  wire        clk          = dab_demod_tb.clk_dsp;
  wire        reset_n      = dab_demod_tb.dut.u_out_stage.reset_n;
  wire        symbol_start = dab_demod_tb.dut.u_out_stage.symbol_start;
  wire        bank_free    = dab_demod_tb.dut.u_out_stage.bank_free;
  wire        clears [2]   = '{dab_demod_tb.dut.u_out_stage.overrun_clear, dab_demod_tb.dut.u_out_stage.drops_clear};
  wire        sb_overrun   = dab_demod_tb.dut.u_out_stage.sb_overrun;
  wire [15:0] drop_count   = dab_demod_tb.dut.u_out_stage.drop_count;

  string   names [2] = '{"SB_OVERRUN", "DROPS"};
  longint  cycle = 0;
  longint  drop_cycle = -1000;
  longint  strobe_cycle [2] = '{-1000, -1000};
  bit      clear_last [2] = '{0, 0};
  int      trials [2][-REACH:REACH];
  int      outside = 0;
  int      errors = 0;

  // Each cycle is judged at the falling edge of clk_dsp, when its inputs are settled. A drop and a
  // strobe seen there take effect at the next rising edge.
  always @(negedge clk) begin
    cycle++;
    if (reset_n !== 1'b1) begin
      clear_last = '{0, 0};
    end else begin
      for (int register_index = 0; register_index < 2; register_index++) begin
        if (cycle == strobe_cycle[register_index] + REACH + 1)
          judge(register_index);
        if (clears[register_index] === 1'b1 && !clear_last[register_index])
          strobe_cycle[register_index] = cycle;
        clear_last[register_index] = clears[register_index] === 1'b1;
      end
      if (symbol_start === 1'b1 && bank_free === 1'b0)
        drop_cycle = cycle;
    end
  end

  // Runs REACH + 1 cycles after the strobe began, when a drop up to REACH cycles after it has landed
  task automatic judge(input int register_index);
    longint offset = drop_cycle - strobe_cycle[register_index];
    int     value;
    int     expected;
    if (offset < -REACH || offset > REACH) begin
      outside++;
      return;
    end
    trials[register_index][offset]++;
    value = register_index == 0 ? int'(sb_overrun) : int'(drop_count);
    expected = offset >= 0 ? 1 : 0;
    $display("clear_race: %s drop at offset %0d, %0d after the clear", names[register_index], offset, value);
    if (value != expected) begin
      errors++;
      $display("[%0t] ERROR clear_race: %s drop at offset %0d reads %0d after the clear, expected %0d",
               $time, names[register_index], offset, value, expected);
      $error("clear_race: %s drop at offset %0d reads %0d, expected %0d", names[register_index], offset, value, expected);
    end
  endtask

  final begin
    int missing = 0;
    for (int register_index = 0; register_index < 2; register_index++) begin
      string counts;
      counts = "";
      for (int offset = -REACH; offset <= REACH; offset++) begin
        counts = {counts, $sformatf(" %0d", trials[register_index][offset])};
        if (trials[register_index][offset] == 0)
          missing++;
      end
      $display("clear_race: %s trials at offsets %0d to %0d:%s", names[register_index], -REACH, REACH, counts);
    end
    if (missing != 0)
      $error("clear_race: %0d offsets from %0d to %0d were not met", missing, -REACH, REACH);
    else if (errors != 0)
      $error("clear_race: %0d registers read wrong after a clear", errors);
    else
      $display("CLEAR RACE PASS: every offset from %0d to %0d met for both registers, %0d strobes without a drop near them",
               -REACH, REACH, outside);
  end

endmodule
