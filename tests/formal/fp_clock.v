// Clock of the proof tops: a toggle at each step of the solver's global clock.
module fp_clock (
  output wire clk
);

  reg toggle = 1'b0;

  always @($global_clock) begin
    toggle <= !toggle;
  end

  assign clk = toggle;

endmodule
