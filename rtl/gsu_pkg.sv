package gsu_pkg;

  // load response status
  localparam logic [1:0] LOAD_HIT   = 2'd0;
  localparam logic [1:0] LOAD_MISS  = 2'd1;
  localparam logic [1:0] LOAD_RETRY = 2'd2;
  localparam logic [1:0] LOAD_FAULT = 2'd3;

  localparam logic [3:0] ADDRESS_FAULT_CODE = 4'd15;

  // inclusive prefix or, log depth
  function automatic logic [63:0] prefix_or(input logic [63:0] value);
    logic [63:0] result;
    result = value;
    result = result | (result << 1);
    result = result | (result << 2);
    result = result | (result << 4);
    result = result | (result << 8);
    result = result | (result << 16);
    result = result | (result << 32);
    return result;
  endfunction

  function automatic logic [63:0] lowest_bit(input logic [63:0] value);
    return value & ~(prefix_or(value) << 1);
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++)
      if (onehot[i])
        index = index | 6'(i);
    return index;
  endfunction

  function automatic logic [63:0] decode(input logic [5:0] index);
    return 64'd1 << index;
  endfunction

  // elements below the fault element, every element without a fault
  function automatic logic [63:0] below_fault(input logic fault_valid, input logic [5:0] fault_elem);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++)
      mask[i] = !fault_valid || (6'(i) < fault_elem);
    return mask;
  endfunction

  // element mapping
  function automatic logic [4:0] data_word(input logic wide, input logic [5:0] elem);
    return wide ? elem[4:0] : elem[5:1];
  endfunction

  function automatic logic [1:0] address_bank(input logic wide, input logic [2:0] elem);
    return wide ? elem[1:0] : {elem[2], elem[0]};
  endfunction

  function automatic logic [3:0] address_row(input logic wide, input logic [5:1] elem);
    return wide ? elem[5:2] : {elem[5:3], elem[1]};
  endfunction

  // elements that sit in one address bank
  function automatic logic [63:0] bank_elements(input logic wide, input logic [1:0] bank);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++)
      mask[i] = (address_bank(wide, 3'(i)) == bank) && (!wide || i < 32);
    return mask;
  endfunction

  // elements of load pipe 1 when both load pipes are enabled
  function automatic logic [63:0] pipe1_elements(input logic wide);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++)
      mask[i] = wide ? i[1] : i[2];
    return mask;
  endfunction

endpackage
