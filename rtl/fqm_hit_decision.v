// One-cycle hit decision over both ways, forwarded writes and the held entries.
module fqm_hit_decision #(
  parameter HELD = 34                    // stash, insert queue, carried entry and evicted entry
) (
  input  wire [47:0]       key,
  input  wire [1:0]        way_bank,     // bank bit of each way's bucket
  input  wire [15:0]       way_row,
  input  wire [235:0]      read_data,    // read registers of banks w0b0, w0b1, w1b0, w1b1
  input  wire              write_valid,  // table write made since the read
  input  wire [1:0]        write_bank,
  input  wire [7:0]        write_row,
  input  wire [57:0]       write_data,
  input  wire [HELD-1:0]   held_valid,
  input  wire [HELD*48-1:0] held_key,
  input  wire [HELD*9-1:0] held_ctx,
  output reg               hit,
  output reg  [8:0]        hit_ctx,
  output reg  [HELD-1:0]   held_match,
  output wire              parity_error
);

  // PER-BANK COMPARE
  // Each bank compares beside its read register and sends only match and context on.
  reg [3:0] bank_match;
  reg [3:0] bank_parity_bad;
  integer b;

  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      bank_parity_bad[b] = ^read_data[b*59 +: 59];
      bank_match[b] = read_data[b*59 + 57] && !bank_parity_bad[b] && (read_data[b*59 +: 48] == key);
    end
  end

  // FORWARDED WRITE
  wire write_match;
  wire [1:0] forward;

  assign write_match = write_data[57] && (write_data[47:0] == key);
  assign forward[0] = write_valid && (write_bank == {1'b0, way_bank[0]}) && (write_row == way_row[7:0]);
  assign forward[1] = write_valid && (write_bank == {1'b1, way_bank[1]}) && (write_row == way_row[15:8]);

  // WAY RESULTS
  wire [1:0] way_match;
  wire [1:0] way_parity_bad;
  wire [8:0] way0_ctx;
  wire [8:0] way1_ctx;

  assign way_match[0] = forward[0] ? write_match : bank_match[{1'b0, way_bank[0]}];
  assign way_match[1] = forward[1] ? write_match : bank_match[{1'b1, way_bank[1]}];
  assign way_parity_bad[0] = !forward[0] && bank_parity_bad[{1'b0, way_bank[0]}];
  assign way_parity_bad[1] = !forward[1] && bank_parity_bad[{1'b1, way_bank[1]}];
  assign way0_ctx = forward[0] ? write_data[56:48] : (way_bank[0] ? read_data[59+48 +: 9] : read_data[48 +: 9]);
  assign way1_ctx = forward[1] ? write_data[56:48] : (way_bank[1] ? read_data[177+48 +: 9] : read_data[118+48 +: 9]);
  assign parity_error = |way_parity_bad;

  // HELD ENTRIES AND SELECT
  // A key is held once, so only the mover's copy of an evicted entry and its
  // own row can match together, with one context. The context is therefore an
  // OR of the matches.
  integer h;

  always @(*) begin
    hit = |way_match;
    hit_ctx = ({9{way_match[0]}} & way0_ctx) | ({9{way_match[1]}} & way1_ctx);
    for (h = 0; h < HELD; h = h + 1) begin
      held_match[h] = held_valid[h] && (held_key[h*48 +: 48] == key);
      if (held_match[h]) begin
        hit = 1'b1;
        hit_ctx = hit_ctx | held_ctx[h*9 +: 9];
      end
    end
  end

endmodule
