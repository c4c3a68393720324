// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Test mode hands the pin straight through so that ATPG controls the reset.
  assign rst_out_n = test_mode ? rst_in_n : held;

endmodule
