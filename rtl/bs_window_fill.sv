// Window refill behind the valid bits

module bs_window_fill (
  input  logic [63:0] window,
  input  logic [6:0]  count,
  input  logic [63:0] fill_vector,
  output logic [63:0] window_filled
);

  // Decode the count into byte and bit selects
  // A count of 64 or more selects no byte, which leaves the window as it is.
  logic [7:0]  byte_select;
  logic [7:0]  bit_select;
  logic [63:0] fill_bytes;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      byte_select[k] = count[6:3] == 4'(k);
      bit_select[k] = count[2:0] == 3'(k);
    end
  end

  // shift right by whole bytes
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      fill_bytes[i] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        if (i + 8 * k < 64) begin
          fill_bytes[i] = fill_bytes[i] | (byte_select[k] & fill_vector[i + 8 * k]);
        end
      end
    end
  end

  // shift right by the remaining bits and merge
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      window_filled[i] = window[i];
      for (int k = 0; k < 8; k++) begin
        if (i + k < 64) begin
          window_filled[i] = window_filled[i] | (bit_select[k] & fill_bytes[i + k]);
        end
      end
    end
  end

endmodule
