// Design invariants checked in every bench run

module ioc_invariants
  import ioc_pkg::*;
(
  input logic                  clk,
  input logic                  dev_op,
  input logic                  line_hit,
  input logic                  xlat_hit,
  input logic                  xlat_free_valid,
  input logic [XLAT_PTR_W-1:0] line_pointer,
  input logic [XLAT_PTR_W-1:0] xlat_free_pointer
);

  // The hand-over takes a request whose page is not in the table as one
  // through another translation. That holds only while no valid line points
  // to a free translation entry.
  always @(posedge clk) begin
    if (dev_op && line_hit && !xlat_hit && xlat_free_valid && (line_pointer == xlat_free_pointer)) begin
      $error("a valid line points to free translation entry %0d", xlat_free_pointer);
    end
  end

endmodule

bind pipe_ctrl ioc_invariants u_invariants (
  .clk               (clk),
  .dev_op            (dev_op),
  .line_hit          (line_hit),
  .xlat_hit          (xlat_hit),
  .xlat_free_valid   (xlat_free_valid),
  .line_pointer      (line_pointer),
  .xlat_free_pointer (xlat_free_pointer)
);
