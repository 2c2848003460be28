package jtf_pkg;
`include "jtf_defines.svh"
  localparam int NBINS = `JTF_NBINS;
  localparam int NCURV = 16;
  localparam int NSL = 4;
  localparam int NSECTORS = 4;
  localparam int MAPBITS = 4 * NBINS;
  localparam int MAPW = (MAPBITS + 2) / 3;
  localparam int RINGBINS = NSECTORS * NBINS;
  localparam int LOWBINS = 2 * ((NBINS + 3) / 4);
  localparam int POSW = 9;

endpackage
