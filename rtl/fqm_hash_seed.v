// Bucket bits that a CRC seed alone contributes, for the seeded bucket hash.
module fqm_hash_seed #(
  parameter [31:0] POLY = 32'h04C11DB7
) (
  input  wire [31:0] seed,
  output wire [8:0]  seed_term
);

  // The CRC is linear, so the seed's share is a CRC of 48 zero bits
  // started from the seed, added to the key's share run from zero.
  reg [31:0] crc;
  integer i;

  always @(*) begin
    crc = seed;
    for (i = 0; i < 48; i = i + 1) begin
      if (crc[31]) begin
        crc = {crc[30:0], 1'b0} ^ POLY;
      end else begin
        crc = {crc[30:0], 1'b0};
      end
    end
  end

  assign seed_term = crc[8:0];

endmodule
