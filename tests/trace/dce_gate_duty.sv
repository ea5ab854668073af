// Enable duty of every clock gate of the low-power revision

module dce_gate_duty_probe (
  input logic clk,
  input logic enable
);

  longint high = 0;
  longint total = 0;

  // The value at an edge is the one the gate's latch passes on that edge
  always @(posedge clk) begin
    total++;
    if (enable === 1'b1) begin
      high++;
    end
  end

  final begin
    $display("GATE DUTY %m %0d %0d", high, total);
  end

endmodule

bind dce_clock_gate dce_gate_duty_probe u_duty_probe (
  .clk    (clk),
  .enable (enable)
);

bind dce_macro_clock_gate dce_gate_duty_probe u_duty_probe (
  .clk    (clk),
  .enable (enable)
);
