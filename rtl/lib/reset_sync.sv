// Reset synchronizer: the raw active-low input is taken as data, so that every
// register of the domain sees a synchronous reset. ASAP7 has no scan flop with an
// asynchronous reset, so assertion is synchronous too and needs two running edges.
module reset_sync (
  input  logic clk,
  input  logic reset_n_raw,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_n_raw;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule
