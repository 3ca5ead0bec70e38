// Shared sizes and the symbol tag of the Minerva-DEM datapath.
package minerva_pkg;

  // DATAPATH SIZES
  localparam int SAMPLE_BITS = 10;
  localparam int GAIN_BITS = 4;
  localparam int X_BITS = 12;            // normalized and derotated sample
  localparam int Z_BITS = 12;            // slicer input
  localparam int TAP_BITS = 18;
  localparam int PRESET_BITS = 16;
  localparam int PHASE_BITS = 20;
  localparam int PHASE_ERROR_BITS = 24;
  localparam int FFE_TAPS = 16;
  localparam int DFE_TAPS = 4;
  localparam int LLR_BITS = 5;
  localparam int LLR_WORD_BITS = 30;

  // MODULATION TAGS
  localparam logic [1:0] MOD_16QAM = 2'd1;
  localparam logic [1:0] MOD_64QAM = 2'd2;

  // SYMBOL TAG
  typedef struct packed {
    logic valid;
    logic training;                      // reference is the training sequence
    logic pass_start;                    // first symbol of a training pass
  } symbol_tag_t;

endpackage
