// Eight-entry rotating store for one field of the carrier slot state.
module lane_ring #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET = '0,
  parameter int               WRITE = 5     // entry loaded from write_data
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [WIDTH-1:0]       write_data,
  output logic [7:0][WIDTH-1:0]  entry
);

  // Entry n holds the slot that is in stage n, n + 8 or n + 16 of the lane.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= {8{RESET}};
    end else begin
      for (int n = 0; n < 8; n++) begin
        entry[n] <= (n == WRITE) ? write_data : entry[(n + 7) % 8];
      end
    end
  end

endmodule
