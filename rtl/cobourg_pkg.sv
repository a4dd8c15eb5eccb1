// Shared sizes and the transport-block parameter record.
package cobourg_pkg;

  localparam int LANES = 64;
  localparam int BANKS = 8;
  localparam int APP_WIDTH = 8;
  localparam int LLR_WIDTH = 6;
  localparam int TAGS = 16;

  typedef struct packed {
    logic        bg;        // 0 BG1, 1 BG2
    logic [7:0]  zc;
    logic [2:0]  k;         // passes a layer
    logic [6:0]  p;         // lanes in use
    logic [3:0]  g;         // groups a class
    logic [1:0]  w;         // words a column
    logic [6:0]  nc;        // columns
    logic [11:0] kp;
    logic        crc24;
    logic [5:0]  rows;
    logic [4:0]  max_iter;  // 0 asks for a soft dump
    logic [1:0]  qshift;
    logic [1:0]  beta;
    logic [7:0]  base;      // first combining word of the region
    logic [7:0]  size;      // combining words a bank
    logic [3:0]  tag;
  } block_t;

endpackage
