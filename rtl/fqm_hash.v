// Seeded CRC bucket hash of a 48-bit flow key.
module fqm_hash #(
  parameter [31:0] POLY = 32'h04C11DB7
) (
  input  wire [47:0] key,
  input  wire [5:0]  rotate,     // already reduced modulo 48
  input  wire [31:0] seed,
  output wire [8:0]  bucket
);

  // ROTATE LEFT
  reg [47:0] rotated;
  integer i;

  always @(*) begin
    rotated = key;
    for (i = 0; i < 6; i = i + 1) begin
      if (rotate[i]) begin
        rotated = (rotated << (1 << i)) | (rotated >> (48 - (1 << i)));
      end
    end
  end

  // CRC, MSB FIRST
  reg [31:0] crc;
  reg        feedback;
  integer    j;

  always @(*) begin
    crc = seed;
    for (j = 47; j >= 0; j = j - 1) begin
      feedback = crc[31] ^ rotated[j];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ POLY;
      end
    end
  end

  assign bucket = crc[8:0];

endmodule
