// Binnacle-CHE shared definitions
package che_pkg;

  // grid shape
  localparam int ROWS = 32;
  localparam int COLS = 64;
  localparam int MAX_ATOMS = 12;

  // read latency from a request register to the captured read data, counted in cycles:
  // request at t, macro pins registered at t+1, read register loaded at the end of t+2
  localparam int INB_RD_LAT = 3;
  localparam int KT_RD_LAT = 3;

  // kernel table layout
  localparam int KT_ANGLE_BASE = 0;
  localparam int KT_DELAY_BASE = 64;
  localparam int KT_WORDS = 192;

  // stop reasons
  localparam logic [1:0] STOP_COUNT = 2'd0;
  localparam logic [1:0] STOP_THRESHOLD = 2'd1;
  localparam logic [1:0] STOP_DUPLICATE = 2'd2;
  localparam logic [1:0] STOP_PIVOT = 2'd3;

  // core status seen by the ring
  typedef struct packed {
    logic core_busy;
    logic [1:0] stop_reason;
    logic [3:0] atoms_last;
    logic [7:0] frames_dropped;
    logic [15:0] grids_done;
    logic [15:0] bank_conflicts;
    logic [31:0] grid_cycles;
    logic [31:0] issue_cycles;
    logic [31:0] lane_points;
  } status_t;

endpackage
