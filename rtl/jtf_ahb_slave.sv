module jtf_ahb_slave (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [16:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        run,
  output logic        link_req,
  output logic        link_kind,
  output logic [1:0]  link_sector,
  output logic [1:0]  link_sl,
  output logic [8:0]  link_addr,
  output logic        link_half,
  output logic [31:0] link_data,
  input  logic        link_ack,
  input  logic        link_full,
  input  logic        core_ready,
  input  logic        bist_running,
  input  logic [3:0]  core_threshold
);

  localparam logic [31:0] ID_VALUE = 32'h4A54_4631;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [1:0] REG_ID = 2'd0;
  localparam logic [1:0] REG_CONTROL = 2'd1;
  localparam logic [1:0] REG_STATUS = 2'd2;
  localparam logic [1:0] REG_THRESHOLD = 2'd3;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_LINK_LOAD = 3'd1;
  localparam logic [2:0] PHASE_LINK_REQUEST = 3'd2;
  localparam logic [2:0] PHASE_LINK_RELEASE = 3'd3;
  localparam logic [2:0] PHASE_ERROR_FIRST = 3'd4;
  localparam logic [2:0] PHASE_ERROR_SECOND = 3'd5;

  logic [2:0]  phase;
  logic [2:0]  phase_next;
  logic        stall;
  logic        stall_next;
  logic        response_next;
  logic        request_next;
  logic        read_active;
  logic        write_active;
  logic [1:0]  register_index;
  logic [3:0]  sticky;
  logic [3:0]  sticky_set;
  logic [3:0]  sticky_clear;
  logic        run_write;
  logic        run_next;
  logic        link_busy;
  logic [31:0] status_value;
  logic [31:0] read_value;

  logic        ack_sync;
  logic        full_sync;
  logic        ready_sync;
  logic        bist_sync;
  logic [3:0]  threshold_sync;

  logic        address_phase;
  logic        data_owned;
  logic        owned_next;
  logic        reset_taken;
  logic        table_access;
  logic        register_known;
  logic        format_error;
  logic        access_error;
  logic        link_write;
  logic        refuse_reset;
  logic        refuse_bist;
  logic        refuse_full;
  logic        link_refused;
  logic        link_accept;

  // core levels
  // These synchronizers have no reset, so they already show the core's state in the first cycle after a
  // fabric reset and an access there is judged on live values.
  jtf_sync2 u_sync_ack (
    .clk      (fab_clk),
    .rst_n    (1'b1),
    .async_in (link_ack),
    .sync_out (ack_sync)
  );

  jtf_sync2 u_sync_full (
    .clk      (fab_clk),
    .rst_n    (1'b1),
    .async_in (link_full),
    .sync_out (full_sync)
  );

  jtf_sync2 u_sync_ready (
    .clk      (fab_clk),
    .rst_n    (1'b1),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  jtf_sync2 u_sync_bist (
    .clk      (fab_clk),
    .rst_n    (1'b1),
    .async_in (bist_running),
    .sync_out (bist_sync)
  );

  jtf_sync2 #(
    .WIDTH (4)
  ) u_sync_threshold (
    .clk      (fab_clk),
    .rst_n    (1'b1),
    .async_in (core_threshold),
    .sync_out (threshold_sync)
  );

  // address phase decode
  assign address_phase = fab_rst_n & ahb_hsel & ahb_hready & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
  assign table_access = ahb_haddr[16];
  assign register_known = ahb_haddr[15:4] == 12'd0;
  assign format_error = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  assign access_error = format_error | (table_access ? !ahb_hwrite : !register_known);
  assign link_write = ahb_hwrite & (table_access | (ahb_haddr[3:2] == REG_THRESHOLD));

  // refusal, one reason each
  assign refuse_reset = !ready_sync;
  assign refuse_bist = ready_sync & bist_sync;
  assign refuse_full = ready_sync & !bist_sync & full_sync;
  assign link_refused = refuse_reset | refuse_bist | refuse_full;
  assign link_accept = address_phase & !access_error & link_write & !link_refused;

  // data phase and next address phase
  always_comb begin
    phase_next = phase;
    stall_next = stall;
    response_next = ahb_hresp;
    request_next = link_req;
    sticky_set = 4'd0;

    case (phase)
      PHASE_LINK_LOAD: begin
        if (!ready_sync) begin
          phase_next = PHASE_ERROR_FIRST;
          response_next = 1'b1;
          sticky_set[0] = 1'b1;
        end else if (!ack_sync) begin
          phase_next = PHASE_LINK_REQUEST;
          request_next = 1'b1;
        end
      end
      PHASE_LINK_REQUEST: begin
        if (!ready_sync) begin
          phase_next = PHASE_ERROR_FIRST;
          response_next = 1'b1;
          request_next = 1'b0;
          sticky_set[0] = 1'b1;
        end else if (ack_sync) begin
          phase_next = PHASE_LINK_RELEASE;
          request_next = 1'b0;
        end
      end
      PHASE_LINK_RELEASE: begin
        if (!ready_sync) begin
          phase_next = PHASE_ERROR_FIRST;
          response_next = 1'b1;
          sticky_set[0] = 1'b1;
        end else if (!ack_sync) begin
          phase_next = PHASE_IDLE;
          stall_next = 1'b0;
        end
      end
      PHASE_ERROR_FIRST: begin
        phase_next = PHASE_ERROR_SECOND;
        stall_next = 1'b0;
      end
      PHASE_ERROR_SECOND: begin
        phase_next = PHASE_IDLE;
        response_next = 1'b0;
      end
      default: begin
      end
    endcase

    // a transfer handed over in reset
    if (reset_taken) begin
      phase_next = PHASE_ERROR_FIRST;
      stall_next = 1'b1;
      response_next = 1'b1;
    end

    if (address_phase) begin
      if (access_error) begin
        phase_next = PHASE_ERROR_FIRST;
        stall_next = 1'b1;
        response_next = 1'b1;
        sticky_set[3] = 1'b1;
      end else if (link_write && link_refused) begin
        phase_next = PHASE_ERROR_FIRST;
        stall_next = 1'b1;
        response_next = 1'b1;
        sticky_set[2:0] = {refuse_full, refuse_bist, refuse_reset};
      end else if (link_write) begin
        phase_next = PHASE_LINK_LOAD;
        stall_next = 1'b1;
        response_next = 1'b0;
      end else begin
        phase_next = PHASE_IDLE;
        response_next = 1'b0;
      end
    end
  end

  // register writes
  assign sticky_clear = (write_active && register_index == REG_STATUS) ? ahb_hwdata[11:8] : 4'd0;

  // run drops while the core is seen in reset
  assign run_write = write_active & (register_index == REG_CONTROL);
  assign run_next = ready_sync & (run_write ? ahb_hwdata[0] : run);

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      phase <= PHASE_IDLE;
      stall <= 1'b0;
      ahb_hresp <= 1'b0;
      link_req <= 1'b0;
      read_active <= 1'b0;
      write_active <= 1'b0;
      register_index <= REG_ID;
      sticky <= 4'd0;
      run <= 1'b0;
    end else begin
      phase <= phase_next;
      stall <= stall_next;
      ahb_hresp <= response_next;
      link_req <= request_next;
      read_active <= address_phase & !access_error & !ahb_hwrite;
      write_active <= address_phase & !access_error & ahb_hwrite & !link_write;
      if (address_phase) begin
        register_index <= ahb_haddr[3:2];
      end
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      run <= run_next;
    end
  end

  // holding register
  // The payload has no reset, so a request that the core still sees after a fabric reset keeps its data.
  always_ff @(posedge fab_clk) begin
    if (link_accept) begin
      link_kind <= !table_access;
      link_sector <= ahb_haddr[15:14];
      link_sl <= ahb_haddr[13:12];
      link_addr <= ahb_haddr[11:3];
      link_half <= ahb_haddr[2];
    end
    if (phase == PHASE_LINK_LOAD) begin
      link_data <= ahb_hwdata;
    end
  end

  // read data
  assign link_busy = link_req | ack_sync;
  assign status_value = {20'd0, sticky, 4'd0, link_busy, full_sync, bist_sync, !ready_sync};

  always_comb begin
    read_value = 32'd0;
    case (register_index)
      REG_ID: read_value = ID_VALUE;
      REG_CONTROL: read_value[0] = run;
      REG_STATUS: read_value = status_value;
      REG_THRESHOLD: read_value[3:0] = threshold_sync;
    endcase
  end

  assign ahb_hrdata = read_active ? read_value : 32'd0;

  // data phase owner and transfer met in reset
  // Neither flop has a reset, because both must survive the fabric reset. data_owned follows the bus and is
  // set while this slave owns a data phase. reset_taken holds, through the reset, a data phase that the reset
  // cut or that the bus handed over during it, so that the transfer ends with ERROR after the release.
  assign owned_next = (ahb_hsel & ahb_hready & ahb_htrans[1]) | (data_owned & !ahb_hready);

  always_ff @(posedge fab_clk) begin
    data_owned <= owned_next;
    reset_taken <= !fab_rst_n & owned_next;
  end

  // ready is held low until the synchronized reset is released
  assign ahb_hreadyout = fab_rst_n & !stall & !reset_taken;

endmodule
