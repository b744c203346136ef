// Enable duty of every clock gate over a window of a bench run.
module gate_duty (
  input logic clk,
  input logic enable
);

  real    from_ns;
  real    to_ns;
  bit     counting = 0;
  longint cycles = 0;
  longint enabled = 0;

  initial begin
    counting = $value$plusargs("duty_from_ns=%f", from_ns) && $value$plusargs("duty_to_ns=%f", to_ns);
  end

  // The enable is read ahead of the edge that it gates
  always @(posedge clk) begin
    if (counting && $realtime >= from_ns && $realtime < to_ns) begin
      cycles++;
      if (enable) enabled++;
    end
  end

  final begin
    if (counting) $display("DUTY %m %0d %0d", enabled, cycles);
  end

endmodule

bind cg_gate gate_duty u_gate_duty (
  .clk    (clk),
  .enable (enable)
);
