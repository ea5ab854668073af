// Front-end bus pass-through, two register stages
module dce_frontend_pipe (
  input  logic         clk,
  input  logic [191:0] fe_in,
  output logic [191:0] fe_out
);

  logic [191:0] fe_stage;

  always_ff @(posedge clk) begin
    fe_stage <= fe_in;
    fe_out <= fe_stage;
  end

endmodule
