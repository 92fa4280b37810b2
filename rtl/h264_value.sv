// Exp-Golomb and fixed-length codeword value

module h264_value (
  input  logic [31:0] head,
  input  logic [5:0]  zeros,
  input  logic        fmt_ue,
  input  logic [5:0]  fixed_len,
  input  logic [5:0]  fixed_if_one,
  input  logic        second,
  input  logic [4:0]  second_zeros,
  output logic [31:0] field,
  output logic [31:0] code
);

  // Align the field to bit 0
  // An Exp-Golomb field is read with its leading zeros, which gives codeNum + 1.
  logic [5:0] fixed_take;
  logic [4:0] field_shift;

  always_comb begin
    fixed_take = head[31] ? fixed_if_one : fixed_len;
    if (!fmt_ue && fixed_take != 6'd0) begin
      field_shift = 5'(6'd32 - fixed_take);
    end else if (second) begin
      field_shift = 5'd31 - second_zeros;
    end else begin
      field_shift = 5'd31 - {zeros[3:0], 1'b0};
    end
    field = head >> field_shift;
  end

  assign code = field - 32'd1;

endmodule
