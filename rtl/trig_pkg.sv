// Build parameter and data widths shared by the core.
package trig_pkg;

  localparam int BOXCAR_DEPTH = 6;      // samples per sum, 6 to 10
  localparam int SAMPLE_WIDTH = 10;
  localparam int SUM_WIDTH = 14;        // holds 10 samples of -512 to 511

endpackage
