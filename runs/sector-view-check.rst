The sector's Liberty view against flat timing
=============================================

jtf_top times its four sectors on the sector's Liberty views, which
flow/jtf_sector/abstract.tcl writes with write_timing_model, one corner a
session. Release 1.0's view read the sector's rst_n 0.36 to 0.38 ns more
optimistic than flat timing of the same wires (Metal fill on the final
timing of both levels, section The reset chain's repair). The view must now
agree with flat timing within 50 ps on every port group at every corner.
`make check-sector-view` measures that on the final views and fails above
it. This record gives the cause of the optimism, the fix in abstract.tcl
and the check's figures on the final sector build.

Method
------

At each corner the sector is timed twice under constraints/jtf_sector.sdc
in func. The flat side links jtf_sector from 6_final.v and reads the flow's
extraction for that corner (6_final_slow.spef, 6_final.spef for typ, which
extract.tcl writes unscaled, and 6_final_fast.spef). The view side
instantiates the view once in a wrapper with the netlist's ports. The flat
side is not put under the wrapper: OpenSTA keeps a net's parasitics with its
driver, and under a wrapper the wrapper's port drives each input net, so the
sector SPEF's wire from the pin to the port buffer goes unread. On the n24
data below, the core_clk pin then loaded its port with 0.02 pF instead of
0.10 pF.

Both sides take the SDC as the view is written: scan controls free, no
driving cells (SDC_NO_DRIVERS), port delays counted from the clock's edge at
the pin rather than from a register that the view session does not have,
and 20 fF on every output. No top has been laid out at NBINS 24, so the
slews at its sector pins are not known. The data inputs therefore take
0.05, 0.1, 0.3, 0.7 and 1.5 ns and core_clk 0.05, 0.1 and 0.25 ns, each pair
of the two. For every port group and corner the check prints the worst setup
and hold slack of each side and, at outputs, the latest and earliest
arrival, all at the pair where the group's worst figures differ most, and
the largest difference of any single bit.

Cause
-----

Two flat sessions of the final build, one with the SDC's derates and one
without, against the view of the unchanged abstract.tcl, slow corner,
rst_n (ns):

.. list-table::
   :header-rows: 1

   * - data / clock slew (ns)
     - flat setup
     - flat setup without derates
     - view setup, release 1.0 script
     - flat hold
     - flat hold without derates
     - view hold, release 1.0 script
   * - 0 / 0
     - +5.413
     - +5.538
     - +5.538
     - -0.079
     - +0.037
     - +0.037
   * - 0.05 / 0.05
     - +5.410
     - +5.538
     - +5.538
     - -0.083
     - +0.036
     - +0.037
   * - 0.2 / 0.15
     - +5.383
     - +5.517
     - +5.538
     - -0.067
     - +0.057
     - +0.037
   * - 1.5 / 0.05
     - +5.068
     - +5.212
     - +5.538
     - +0.231
     - +0.366
     - +0.037

The view equals flat timing without derates at ideal slews, to 0.1 ps, and
the same held on every input of the n24 data. write_timing_model moves the
derating factors aside while it builds the model, together with the port
delays and loads, so its setup and hold values leave out the 5% on the
sector's own data and clock paths. The top applies its derates to the
view's delay arcs but not to its check arcs, so nothing puts them back. Its
check values are also scalars taken at the session's input slew, which is 0
because the view is written with SDC_NO_DRIVERS and no input transition;
the port buffers that cts.tcl inserts with buffer_ports are the first stage
that a real slew slows. Clock-to-output arcs carry one value, the latest
arrival, for hold as well as setup, and the clock pin was also taken at an
ideal slew.

On the final build the derates make 0.125 ns of rst_n's setup optimism and
0.116 ns of its hold optimism, and the slew adds up to 0.35 ns more at
1.5 ns. On the n24 placed sector below, whose rst_n was still buffered by
the placer, the derates made 0.301 ns (+2.273 ns in the view against
+1.972 ns flat, ideal slews), since the derates scale the reset path's
length: about 0.05 of the data delay plus the capture clock's latency.
Release 1.0's 0.36 to 0.38 ns on its weak buf_2 branch fit the same two
parts, but its databases were not timed again for this record.

Fix
---

abstract.tcl keeps write_timing_model for the ports, arcs and load tables,
and then, in the same single-corner session, rewrites the view's arcs from
its own measurements:

- the setup and hold value of every input bit, rising and falling, from its
  slack with the SDC's derates, input delay 0 and no uncertainty (setup
  value = period - slack, hold value = -slack), at data slews 0.05, 0.2,
  0.5, 1.0 and 1.5 ns and clock slews 0.05, 0.15 and 0.3 ns, written as
  tables on constrained and related pin transition;
- every clock-to-output arc as a table on the clock pin's slew as well as
  the load, moved by the latest arrival at each clock slew, and a second
  arc of the earliest arrival, without derates because the top applies
  them to delay arcs, marked min_delay_flag. OpenSTA merges two arcs of one
  type between the same pins unless their sdf_cond differs, so the second
  arc carries sdf_cond "min_delay", which OpenSTA does not evaluate.

The SDC is now read before the clocks are propagated, so that its port
delays have no reference pin and can be set to 0 for the measurement. A
view from placement estimates also gets the outputs' load set to 0 before
the estimate, which otherwise builds the SDC's 20 fF into its networks and
had every output 40 to 75 ps late in the view. A session took 20 to 40 s
on the final database at three threads, extraction included.

Results on the final build
--------------------------

The sector build jtf_sector of the main flow at 95b31ef (its scripts, the
rst_n tree of place.tcl included; 6_final.odb of 15:56), with the views
that its own abstract stage wrote from release 1.0's abstract.tcl, and
with views written from the same 6_final.odb by abstract.tcl of a100816:

.. code-block:: sh

   make check-sector-view PHYS_VIEW_BUILD=build/final PHYS_VIEW_VIEWS=build/final/views_main PHYS_B=build/final/check_main PHYS_THREADS=3
   make check-sector-view PHYS_VIEW_BUILD=build/final PHYS_B=build/final/check_fixed PHYS_THREADS=3

::

   view MISS: slow rst_n (input): setup view +5.538 flat +5.068 difference +470 ps at 1.5/0.05 ns, ...
   CHECK SECTOR VIEW FAIL: 87 misses, limit 50 ps, untimed on both sides: test_mode (slow), test_mode (typ), test_mode (fast)

   view ok: slow rst_n (input): setup view +5.288 flat +5.281 difference +6 ps at 0.7/0.25 ns, largest bit +6 ps (rst_n at 0.7/0.25 ns); hold view +0.013 flat +0.019 difference -6 ps at 0.7/0.25 ns, largest bit -6 ps (rst_n at 0.7/0.25 ns)
   CHECK SECTOR VIEW PASS: limit 50 ps, untimed on both sides: test_mode (slow), test_mode (typ), test_mode (fast)

With the old views every group missed at every corner, by up to 0.79 ns
(scan_en setup, slow) and 0.62 ns (load_ready hold, slow). With the new
views no group or bit differs by more than 9 ps. `make check-sector-view-cases` on the same build: the slow view with
rst_n's setup values 0.1 ns lower fails at rst_n alone (+106 ps), and the
missing view fails at its input. Without a build of its own in build/,
`make check-sector-view` prints a MISS line for each of the seven files
and CHECK SECTOR VIEW FAIL: inputs missing. The table gives each
group's worst slack in ns, view and flat, at the slews where they differ
most, the difference in ps (view minus flat, so a positive setup figure is
optimistic), and the differences with the old views. At outputs the
arrivals move with the slack and are left out here. test_mode reaches no
path on either side and is listed as untimed.

.. csv-table::
   :header: group, corner, setup view, setup flat, setup difference, hold view, hold flat, hold difference, "old views: setup, hold difference"

   bist_addr,slow,+5.006,+4.999,+7,-0.484,-0.477,-7,"+457, -229"
   bist_addr,typ,+5.230,+5.224,+6,-0.390,-0.384,-5,"+325, -174"
   bist_addr,fast,+5.238,+5.234,+5,-0.344,-0.339,-5,"+234, -111"
   bist_check,slow,+4.806,+4.799,+7,-0.232,-0.225,-6,"+469, -215"
   bist_check,typ,+5.140,+5.134,+6,-0.133,-0.128,-5,"+333, -170"
   bist_check,fast,+5.151,+5.146,+5,-0.225,-0.220,-5,"+239, -115"
   bist_data,slow,+4.834,+4.825,+9,-0.206,-0.199,-7,"+620, -286"
   bist_data,typ,+4.921,+4.914,+8,-0.091,-0.086,-5,"+475, -206"
   bist_data,fast,+5.087,+5.082,+5,-0.183,-0.179,-4,"+334, -150"
   bist_en,slow,+1.458,+1.451,+7,-0.472,-0.466,-6,"+623, -213"
   bist_en,typ,+2.973,+2.967,+6,-0.460,-0.455,-5,"+426, -169"
   bist_en,fast,+3.721,+3.717,+5,-0.353,-0.349,-4,"+307, -124"
   bist_expect,slow,+4.824,+4.818,+7,-0.150,-0.143,-7,"+459, -216"
   bist_expect,typ,+5.127,+5.121,+6,-0.207,-0.202,-5,"+327, -169"
   bist_expect,fast,+5.178,+5.173,+5,-0.227,-0.222,-5,"+235, -113"
   bist_fail,slow,+0.824,+0.822,+2,+2.184,+2.186,-2,"+120, -109"
   bist_fail,typ,+2.036,+2.034,+2,+1.310,+1.313,-2,"+94, -85"
   bist_fail,fast,+2.724,+2.722,+2,+0.838,+0.840,-2,"+70, -64"
   bist_men,slow,+4.831,+4.822,+9,-0.121,-0.114,-7,"+620, -280"
   bist_men,typ,+4.920,+4.912,+8,-0.092,-0.087,-5,"+476, -204"
   bist_men,fast,+5.086,+5.080,+5,-0.181,-0.177,-4,"+336, -148"
   bist_ren,slow,+5.182,+5.175,+7,-0.523,-0.516,-7,"+451, -225"
   bist_ren,typ,+5.387,+5.381,+6,-0.296,-0.291,-5,"+321, -170"
   bist_ren,fast,+5.295,+5.290,+5,-0.322,-0.317,-5,"+228, -108"
   bist_wen,slow,+5.089,+5.082,+7,-0.496,-0.489,-7,"+465, -230"
   bist_wen,typ,+5.284,+5.278,+6,-0.276,-0.271,-5,"+327, -173"
   bist_wen,fast,+5.263,+5.258,+5,-0.310,-0.305,-5,"+232, -111"
   halo_next_in,slow,+3.702,+3.694,+8,-0.264,-0.258,-6,"+461, -225"
   halo_next_in,typ,+4.214,+4.208,+6,-0.366,-0.361,-6,"+305, -166"
   halo_next_in,fast,+4.463,+4.457,+6,-0.220,-0.215,-5,"+193, -120"
   halo_next_out,slow,+0.739,+0.737,+2,+1.646,+1.648,-1,"+120, -109"
   halo_next_out,typ,+1.625,+1.623,+2,+1.018,+1.020,-2,"+94, -85"
   halo_next_out,fast,+2.127,+2.125,+2,+0.663,+0.665,-2,"+70, -64"
   halo_prev_in,slow,+3.651,+3.644,+8,-0.295,-0.288,-6,"+462, -215"
   halo_prev_in,typ,+4.252,+4.246,+6,-0.338,-0.332,-6,"+308, -160"
   halo_prev_in,fast,+4.510,+4.505,+6,-0.218,-0.213,-5,"+194, -117"
   halo_prev_out,slow,+0.671,+0.669,+2,+1.681,+1.682,-1,"+120, -108"
   halo_prev_out,typ,+1.577,+1.575,+2,+1.049,+1.051,-2,"+94, -85"
   halo_prev_out,fast,+2.091,+2.089,+2,+0.685,+0.686,-2,"+70, -64"
   load_addr,slow,+4.488,+4.480,+7,-0.436,-0.429,-7,"+464, -224"
   load_addr,typ,+4.777,+4.771,+6,-0.415,-0.409,-5,"+321, -177"
   load_addr,fast,+5.061,+5.055,+5,-0.314,-0.310,-5,"+206, -110"
   load_data,slow,+4.631,+4.622,+9,-0.627,-0.620,-7,"+626, -228"
   load_data,typ,+4.800,+4.792,+8,-0.356,-0.350,-5,"+479, -167"
   load_data,fast,+5.015,+5.010,+5,-0.358,-0.353,-5,"+334, -98"
   load_half,slow,+5.117,+5.109,+8,-0.320,-0.314,-6,"+438, -242"
   load_half,typ,+5.285,+5.279,+6,-0.365,-0.360,-5,"+305, -184"
   load_half,fast,+5.242,+5.237,+5,-0.283,-0.279,-4,"+208, -118"
   load_kind,slow,+4.972,+4.965,+7,-0.260,-0.254,-6,"+442, -236"
   load_kind,typ,+5.053,+5.047,+6,-0.330,-0.324,-5,"+312, -186"
   load_kind,fast,+5.220,+5.215,+5,-0.262,-0.258,-4,"+220, -122"
   load_ready,slow,+0.199,+0.197,+2,+2.273,+2.274,-1,"+120, +622"
   load_ready,typ,+1.845,+1.842,+2,+1.369,+1.371,-2,"+94, +341"
   load_ready,fast,+2.781,+2.780,+2,+0.880,+0.882,-2,"+70, +204"
   load_sl,slow,+4.785,+4.777,+7,-0.328,-0.322,-6,"+448, -236"
   load_sl,typ,+5.080,+5.075,+6,-0.314,-0.308,-5,"+311, -185"
   load_sl,fast,+5.156,+5.151,+5,-0.249,-0.245,-4,"+200, -125"
   load_valid,slow,+3.384,+3.377,+7,-0.454,-0.447,-7,"+520, -204"
   load_valid,typ,+4.227,+4.221,+6,-0.376,-0.371,-5,"+338, -150"
   load_valid,fast,+4.605,+4.600,+5,-0.303,-0.298,-5,"+247, -96"
   map_beat,slow,+1.366,+1.364,+2,+1.665,+1.667,-2,"+120, -109"
   map_beat,typ,+2.309,+2.306,+2,+1.040,+1.042,-2,"+94, -85"
   map_beat,fast,+2.837,+2.835,+2,+0.685,+0.687,-2,"+70, -64"
   map_frame,slow,+1.403,+1.401,+2,+2.194,+2.195,-2,"+120, -109"
   map_frame,typ,+2.325,+2.322,+2,+1.369,+1.371,-2,"+94, -85"
   map_frame,fast,+2.839,+2.837,+2,+0.911,+0.913,-2,"+70, -64"
   rst_n,slow,+5.288,+5.281,+6,+0.013,+0.019,-6,"+470, +208"
   rst_n,typ,+5.555,+5.549,+6,-0.103,-0.097,-6,"+329, +146"
   rst_n,fast,+5.657,+5.652,+5,-0.030,-0.026,-5,"+238, -107"
   scan_en,slow,+1.760,+1.753,+7,+0.043,+0.050,-7,"+791, +204"
   scan_en,typ,+3.718,+3.712,+5,+0.118,+0.125,-6,"+561, -150"
   scan_en,fast,+5.123,+5.118,+5,-0.004,+0.001,-5,"+406, +100"
   scan_in,slow,+6.276,+6.270,+6,-0.621,-0.614,-7,"+487, -230"
   scan_in,typ,+6.803,+6.797,+6,-0.474,-0.469,-5,"+345, -177"
   scan_in,fast,+6.981,+6.977,+5,-0.386,-0.381,-5,"+249, -115"
   scan_out,slow,+0.717,+0.715,+2,+2.155,+2.157,-2,"+120, -109"
   scan_out,typ,+1.887,+1.885,+2,+1.360,+1.362,-2,"+94, -85"
   scan_out,fast,+2.559,+2.557,+2,+0.906,+0.907,-2,"+70, -64"
   seg_frame,slow,+4.983,+4.976,+6,-0.260,-0.254,-6,"+451, -228"
   seg_frame,typ,+5.197,+5.191,+6,-0.311,-0.307,-5,"+321, -166"
   seg_frame,fast,+5.221,+5.216,+5,-0.248,-0.244,-4,"+234, -118"
   seg_phi,slow,+4.553,+4.546,+7,-0.614,-0.607,-7,"+482, -228"
   seg_phi,typ,+4.988,+4.982,+6,-0.515,-0.510,-5,"+392, -168"
   seg_phi,fast,+5.003,+4.997,+5,-0.373,-0.368,-5,"+304, -104"
   seg_valid,slow,+5.133,+5.126,+7,-0.625,-0.618,-7,"+455, -226"
   seg_valid,typ,+5.368,+5.362,+6,-0.522,-0.517,-5,"+320, -168"
   seg_valid,fast,+5.279,+5.274,+5,-0.378,-0.373,-5,"+226, -105"

n24 placed sector
-----------------

The check and the fix were developed on the placed sector at NBINS 24 of
an older floorplan (build jtf_sector_n24, 3_place.odb), put through cts.tcl
in this branch's build folder, with a netlist and SPEF written from the
placement estimates. The release 1.0 script's views failed 70 times (rst_n
setup +309 ps at 0.05 / 0.05 ns and +670 ps at 1.5 / 0.05 ns, load_ready
hold +784 ps); the fixed views passed with every difference within 9 ps.
The failing case of `make check-sector-view-cases` ran on these data: the
slow view with rst_n's setup values 0.1 ns lower fails at rst_n alone
(+107 ps), and the missing view fails at its input.

Not checked
-----------

- The top has not been placed or routed on the new views, so its timing
  with them is not known. Its hold at the sector outputs will read earlier
  arrivals than before, and rst_n and every input will need more slack.
  The top's synthesis (`make top-synth` in a build folder of its own, 12,122
  cells) and `signoff run signoff/jtf_top.toml --early` on that netlist with
  `-D sector_views` at the new views both ran and passed (sdc, constrained
  and exceptions); OpenROAD and OpenSTA read the views without a warning.
- The slews come from a range, not from the top: at NBINS 24 no top exists.
  Beyond 1.5 ns of data slew or 0.3 ns of clock slew the tables extrapolate.
- The clock tree path arcs (the latency the top's tree balances against)
  stay scalars at an ideal clock slew, as write_timing_model writes them;
  the check does not compare them.
- Only func mode was compared, with the scan controls free, as the view is
  written. Fill was not extracted.
- check-flat-timing reads each sector's SPEF under its instance with
  read_spef -path, the way the wrapper above would, so it may leave out
  the wire from each sector pin to its port buffer. On the final sector
  that wire is 0.083 pF on core_clk and at most 0.009 pF on the other
  ports. This was seen only on the n24 data under the wrapper; the flat
  check was not run again.
