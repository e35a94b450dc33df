// Seeded CRC bucket hash of a 48-bit flow key.
module fqm_hash #(
  parameter [31:0] POLY = 32'h04C11DB7
) (
  input  wire [47:0] rotated,    // key rotated by the seed
  input  wire [8:0]  seed_term,  // bucket bits of the seed alone
  output wire [8:0]  bucket
);

  // CRC COLUMNS
  // Bit j of a CRC run from zero is the parity of the key bits in mask j, so
  // each bucket bit becomes one balanced XOR tree instead of 48 serial steps.
  function [47:0] crc_mask;
    input [3:0] bit_index;
    reg [31:0] crc;
    integer i;
    integer j;
    begin
      for (i = 0; i < 48; i = i + 1) begin
        crc = 32'd0;
        for (j = 47; j >= 0; j = j - 1) begin
          if (crc[31] ^ (j == i)) begin
            crc = {crc[30:0], 1'b0} ^ POLY;
          end else begin
            crc = {crc[30:0], 1'b0};
          end
        end
        crc_mask[i] = crc[{1'b0, bit_index}];
      end
    end
  endfunction

  // BUCKET
  genvar b;

  generate
    for (b = 0; b < 9; b = b + 1) begin : g_bit
      localparam [47:0] MASK = crc_mask(b);
      assign bucket[b] = (^(rotated & MASK)) ^ seed_term[b];
    end
  endgenerate

endmodule
