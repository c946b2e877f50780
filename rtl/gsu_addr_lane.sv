module gsu_addr_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         shift_load,
  input  logic [511:0] beat_data,
  input  logic [1:0]   group,
  input  logic         beat_wide,
  input  logic [1:0]   beat_scale,
  input  logic         write_load,
  input  logic         shift_wide,
  input  logic [47:0]  shift_base,
  output logic [63:0]  entry
);

  localparam logic [1:0] LaneBits = 2'(LANE);

  logic [5:0]  word_slot;
  logic [3:0]  half_slot;
  logic [63:0] index;
  logic [66:0] scaled;
  logic        far_out;

  logic [47:0] shift_offset;
  logic        shift_negative;
  logic        shift_far;

  logic [48:0] sum;
  logic [47:0] address;
  logic        carry;
  logic        past_top;
  logic        crosses_page;
  logic        fault;
  logic        split;
  logic [49:0] entry_bits;

  // index select and sign extension
  assign word_slot = {3'b000, group[0], LaneBits};
  assign half_slot = {group[1], LaneBits[1], group[0], LaneBits[0]};

  always_comb begin
    if (beat_wide) begin
      index = beat_data[64 * word_slot +: 64];
    end else begin
      index = {{32{beat_data[32 * half_slot + 31]}}, beat_data[32 * half_slot +: 32]};
    end
  end

  // scale, and whether the offset reaches beyond 48 bits
  assign scaled = {{3{index[63]}}, index} << beat_scale;
  assign far_out = (scaled[66:48] != {19{1'b0}}) && (scaled[66:48] != {19{1'b1}});

  always_ff @(posedge clk) begin
    if (shift_load) begin
      shift_offset <= scaled[47:0];
      shift_negative <= scaled[66];
      shift_far <= far_out;
    end
  end

  // 48-bit add; the exact sum is out of range when the carry disagrees with the offset sign
  assign sum = {1'b0, shift_base} + {1'b0, shift_offset};
  assign address = sum[47:0];
  assign carry = sum[48];

  always_comb begin
    if (shift_wide) begin
      past_top = (&address[47:3]) && (|address[2:0]);
      crosses_page = (&address[11:3]) && (|address[2:0]);
    end else begin
      past_top = (&address[47:2]) && (|address[1:0]);
      crosses_page = (&address[11:2]) && (|address[1:0]);
    end
  end

  assign fault = shift_far || (carry != shift_negative) || past_top;
  assign split = crosses_page && !fault;

  // bank write data; the spare bits are zero
  always_ff @(posedge clk) begin
    if (write_load) begin
      entry_bits <= {fault, split, address};
    end
  end

  assign entry = {14'd0, entry_bits};

endmodule
