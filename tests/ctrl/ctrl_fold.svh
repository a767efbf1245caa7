function automatic logic [31:0] fold320(input logic [319:0] value);
  logic [31:0] result;
  result = '0;
  for (int i = 0; i < 10; i++) result ^= value[32*i +: 32];
  return result;
endfunction
