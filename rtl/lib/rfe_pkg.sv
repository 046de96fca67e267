// Raster front end constants

package rfe_pkg;

  // Array size
  localparam int CLUSTERS = 8;
  localparam int TILES = 8;
  localparam int BANKS = 8;

  // Link widths
  localparam int REC_W = 144;
  localparam int REQ_W = 24;
  localparam int TILE_REQ_W = 22;
  localparam int BEAT_W = 64;
  localparam int BLK_W = 96;
  localparam int MAP_W = 192;

  // Scan chains
  localparam int TILE_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 14;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Configuration defaults
  localparam logic [3:0] DEFAULT_BEATS = 4'd6;

  // Default map, entry (x, y) owned by tile (x + 2y) mod 8
  function automatic logic [MAP_W-1:0] default_map();
    logic [MAP_W-1:0] map;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        map[3 * (8 * y + x) +: 3] = 3'((x + 2 * y) % 8);
      end
    end
    return map;
  endfunction

endpackage
