// Widths of what a copy exchanges with its peers and the shared logic.
package keelson_copy_pkg;

  localparam int CORE_STATE_W   = keelson_core_pkg::STATE_W;
  localparam int MEMCTL_STATE_W = keelson_memctl_pkg::STATE_W;
  localparam int PERIPH_STATE_W = keelson_periph_pkg::STATE_W;
  localparam int COPY_STATE_W   = CORE_STATE_W + MEMCTL_STATE_W + PERIPH_STATE_W;

  // Slices of the state vector, core lowest
  localparam int CORE_LO   = 0;
  localparam int MEMCTL_LO = CORE_LO + CORE_STATE_W;
  localparam int PERIPH_LO = MEMCTL_LO + MEMCTL_STATE_W;

  // Ring read fields from a copy, in frame order with the detector counters left out
  localparam int COPY_STATUS_W = 148;

endpackage
