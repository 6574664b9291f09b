module nfc_bist_compare #(
  parameter int WIDTH = 256
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] read_data,
  input  logic             expected,
  output logic             mismatch
);

  assign mismatch = enable && (read_data != {WIDTH{expected}});

endmodule
