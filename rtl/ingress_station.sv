module ingress_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] ingress_data,
  input  logic         ingress_valid,
  input  logic         ingress_frame_start,
  input  logic         ingress_multiframe_start,
  output logic [127:0] slice_data,
  output logic         slice_valid,
  output logic         slice_frame_start,
  output logic         slice_multiframe_start
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_frame_start <= 1'b0;
      slice_multiframe_start <= 1'b0;
    end else begin
      slice_valid <= ingress_valid;
      slice_frame_start <= ingress_frame_start;
      slice_multiframe_start <= ingress_multiframe_start;
    end
  end

  always_ff @(posedge clk) begin
    slice_data <= ingress_data;
  end

endmodule
