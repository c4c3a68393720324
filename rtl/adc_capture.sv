// ADC sample and frame strobe input registers.
module adc_capture (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [13:0]        adc_data,
  input  logic               adc_valid,
  input  logic               frame_strobe,
  output logic               sample_live,
  output logic signed [13:0] sample,
  output logic               strobe,
  output logic               gap
);

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_live <= 1'b0;
      strobe <= 1'b0;
      gap <= 1'b0;
    end else begin
      sample_live <= 1'b1;
      strobe <= frame_strobe;
      gap <= !adc_valid;
    end
  end

  // SAMPLE
  always_ff @(posedge clk) begin
    sample <= adc_data & {14{adc_valid}};
  end

endmodule
