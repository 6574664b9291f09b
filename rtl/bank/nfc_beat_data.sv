module nfc_beat_data (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 load,
  input  logic                 pair,
  input  logic [1:0][255:0]    pair_data,
  output logic [255:0]         beat_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else if (load) begin
      beat_data <= pair_data[pair];
    end
  end

endmodule
