// Engine shared constants
package gre_pkg;

  // Lane operations
  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_INNER = 2'd1;
  localparam logic [1:0] OP_NORMALIZE = 2'd2;

  // Cycles from an issue to the lane accumulator or partial norm that it completes
  localparam int INNER_DELAY = 5;
  localparam int NORM_DELAY = 5;

  // Widths of the lane results
  localparam int INNER_BITS = 39;
  localparam int PART_BITS = 34;

endpackage
