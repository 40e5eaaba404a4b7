// ============================================================================
// rxfe_defines.vh
// Shared build constants for the receiver front end
// ============================================================================

`define RXFE_FIR_TAPS 3
