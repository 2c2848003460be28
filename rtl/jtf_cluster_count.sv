module jtf_cluster_count
  import jtf_pkg::*;
#(
  localparam int NCLASS = 4,
  localparam int NCAND = 8,
  localparam int GROUPUNITS = (NBINS + 1) / 2,
  localparam int NUNITS = NSECTORS * GROUPUNITS,
  localparam int HALFUNITS = LOWBINS / 2,
  localparam int HIGHUNITS = GROUPUNITS - HALFUNITS,
  localparam int NGROUPS = NCLASS * NSECTORS,
  localparam int HALFW = $clog2(HALFUNITS + 1),
  localparam int GROUPW = $clog2(GROUPUNITS + 1)
) (
  input  logic [NCLASS-1:0][RINGBINS-1:0] class_map,
  output logic [NGROUPS-1:0][NCAND-1:0]   group_count,
  output logic [NGROUPS-1:0][HALFW-1:0]   lower,
  output logic [NCLASS-1:0]               full
);

  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  // carry-save count of up to eight units, the half group of 32 bins or fewer
  function automatic logic [3:0] half_count(input logic [7:0] bits);
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] third;
    logic [1:0] ones;
    logic [1:0] twos;
    logic [1:0] carry;
    first = full_add(bits[0], bits[1], bits[2]);
    second = full_add(bits[3], bits[4], bits[5]);
    third = {bits[6] & bits[7], bits[6] ^ bits[7]};
    ones = full_add(first[0], second[0], third[0]);
    twos = full_add(first[1], second[1], third[1]);
    carry = {twos[0] & ones[1], twos[0] ^ ones[1]};
    return {twos[1] & carry[1], twos[1] ^ carry[1], carry[0], ones[0]};
  endfunction

  // plain count for the nine or ten units of a lower half from 33 bins on
  function automatic logic [HALFW-1:0] wide_count(input logic [HALFUNITS-1:0] bits);
    logic [HALFW-1:0] count;
    count = '0;
    for (int i = 0; i < HALFUNITS; i++) begin
      count = count + HALFW'(bits[i]);
    end
    return count;
  endfunction

  logic [NGROUPS-1:0][GROUPUNITS-1:0] occupied;

  // run starts, one unit per pair of bins from the first bin of a sector, and one group per sector and
  // class; with an odd NBINS the last unit of a group holds one bin
  for (genvar k = 0; k < NCLASS; k++) begin : class_starts
    assign full[k] = &class_map[k];

    for (genvar u = 0; u < NUNITS; u++) begin : unit
      localparam int BIN = NBINS * (u / GROUPUNITS) + 2 * (u % GROUPUNITS);
      localparam int PREV = (BIN + RINGBINS - 1) % RINGBINS;

      if (2 * (u % GROUPUNITS) + 1 < NBINS) begin : pair
        assign occupied[k*NSECTORS+u/GROUPUNITS][u%GROUPUNITS] = (class_map[k][BIN] & ~class_map[k][PREV])
                                                               | (class_map[k][BIN+1] & ~class_map[k][BIN]);
      end else begin : single
        assign occupied[k*NSECTORS+u/GROUPUNITS][u%GROUPUNITS] = class_map[k][BIN] & ~class_map[k][PREV];
      end
    end
  end

  // start counts per half group and per group
  for (genvar g = 0; g < NGROUPS; g++) begin : group
    logic [1:0][HALFW-1:0] half;
    logic [GROUPW-1:0] total;

    if (HALFUNITS <= 8) begin : narrow
      assign half[0] = half_count(8'(occupied[g][HALFUNITS-1:0]));
      assign half[1] = half_count(8'(occupied[g][GROUPUNITS-1:HALFUNITS]));
    end else begin : wide
      assign half[0] = wide_count(occupied[g][HALFUNITS-1:0]);
      assign half[1] = wide_count(HALFUNITS'(occupied[g][GROUPUNITS-1:HALFUNITS]));
    end

    // a full class has no start of its own and counts once, in the lower half of its first group
    if (g % NSECTORS == 0) begin : class_first
      assign lower[g] = half[0] | HALFW'(full[g/NSECTORS]);
    end else begin : class_other
      assign lower[g] = half[0];
    end

    assign total = GROUPW'(lower[g]) + GROUPW'(half[1]);

    // thermometer code saturating at NCAND, with bit i set when the count exceeds i
    for (genvar i = 0; i < NCAND; i++) begin : saturate
      assign group_count[g][i] = total > GROUPW'(i);
    end
  end

endmodule
