// Left rotation of a 48-bit flow key by the way's seed rotation.
module fqm_key_rotate (
  input  wire [47:0] key,
  input  wire [5:0]  rotate,     // already reduced modulo 48
  output reg  [47:0] rotated
);

  integer s;

  always @(*) begin
    rotated = key;
    for (s = 0; s < 6; s = s + 1) begin
      if (rotate[s]) begin
        rotated = (rotated << (1 << s)) | (rotated >> (48 - (1 << s)));
      end
    end
  end

endmodule
