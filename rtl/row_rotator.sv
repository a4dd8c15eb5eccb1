// Row records between the eight row-state banks and 32 lanes, in both directions.
module row_rotator
  import cobourg_pkg::*;
(
  input  logic [BANKS-1:0][127:0] bank_read,       // raw macro outputs
  input  logic [2:0]              read_rotation,   // first group of the pass, mod 8
  output logic [BANKS-1:0][127:0] group_read,      // group n holds lanes 4n to 4n + 3 of the half
  input  logic [BANKS-1:0][127:0] group_write,
  input  logic [2:0]              write_rotation,
  output logic [BANKS-1:0][127:0] bank_write
);

  // Group n takes group (n + amount) mod 8
  function automatic logic [BANKS-1:0][127:0] rotate(input logic [BANKS-1:0][127:0] value,
                                                     input logic [2:0] amount);
    logic [BANKS-1:0][127:0] result;
    logic [BANKS-1:0][127:0] moved;
    result = value;
    for (int level = 0; level < 3; level++) begin
      for (int n = 0; n < BANKS; n++) moved[n] = result[(n + (1 << level)) % BANKS];
      result = amount[level] ? moved : result;
    end
    return result;
  endfunction

  assign group_read = rotate(bank_read, read_rotation);
  assign bank_write = rotate(group_write, 3'd0 - write_rotation);

endmodule
