// track-phi bins per sector: 24 to 40, set for a whole build with -DJTF_NBINS=N
`ifndef JTF_NBINS
`define JTF_NBINS 24
`endif
