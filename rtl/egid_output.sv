// Candidate output register on the north edge
module egid_output import egid_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WORD_BITS-1:0] chain_data,
  input  logic                 chain_valid,
  output logic [WORD_BITS-1:0] cand_data,
  output logic                 cand_valid
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_data <= '0;
      cand_valid <= 1'b0;
    end else begin
      cand_data <= chain_valid ? chain_data : '0;
      cand_valid <= chain_valid;
    end
  end

endmodule
