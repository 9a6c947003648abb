// One registered copy of a reset

// Copies of one reset level share their input, and synthesis merges such
// registers inside a module, so each copy is an instance of its own.
(* keep_hierarchy *)
module egid_reset_copy (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
