// Scan chain counts of the small layouts

package tiny_pkg;

  localparam int TILE_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 1;

endpackage
