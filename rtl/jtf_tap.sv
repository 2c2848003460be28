module jtf_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_request,
  input  logic        bist_done,
  input  logic        bist_running,
  input  logic [15:0] bist_fail
);

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h04A5_4001;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] capture_value;
  logic [31:0] shift_value;
  logic        select_idcode;
  logic        select_control;
  logic        select_status;
  logic        done_sync;
  logic        running_sync;
  logic [15:0] fail_sync;
  logic [15:0] fail_shown;

  // status from core_clk
  jtf_sync2 u_sync_done (
    .clk      (tck),
    .rst_n    (1'b1),
    .async_in (bist_done),
    .sync_out (done_sync)
  );

  jtf_sync2 u_sync_running (
    .clk      (tck),
    .rst_n    (1'b1),
    .async_in (bist_running),
    .sync_out (running_sync)
  );

  // The fail bits take the same two tck edges as done and are shown only with it. They change only
  // after done has fallen, so bits sampled together with a high done are the finished run's.
  jtf_sync2 #(
    .WIDTH (16)
  ) u_sync_fail (
    .clk      (tck),
    .rst_n    (1'b1),
    .async_in (bist_fail),
    .sync_out (fail_sync)
  );

  assign fail_shown = done_sync ? fail_sync : 16'd0;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // instruction decode, every other code is bypass
  assign select_idcode = instruction == IR_IDCODE;
  assign select_control = instruction == IR_MBIST_CTRL;
  assign select_status = instruction == IR_MBIST_STATUS;

  // data registers
  assign capture_value = select_idcode ? IDCODE_VALUE
                       : select_status ? {14'd0, fail_shown, running_sync, done_sync}
                       : select_control ? {31'd0, bist_request}
                       : 32'd0;

  assign shift_value = select_idcode ? {tdi, data_shift[31:1]}
                     : select_status ? {14'd0, tdi, data_shift[17:1]}
                     : {31'd0, tdi};

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      instruction <= IR_IDCODE;
      instruction_shift <= 4'd0;
      data_shift <= 32'd0;
      bist_request <= 1'b0;
    end else begin
      state <= state_next;
      case (state)
        TEST_LOGIC_RESET: begin
          instruction <= IR_IDCODE;
          bist_request <= 1'b0;
        end
        CAPTURE_IR: instruction_shift <= IR_CAPTURE;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        CAPTURE_DR: data_shift <= capture_value;
        SHIFT_DR: data_shift <= shift_value;
        UPDATE_DR: begin
          if (select_control) begin
            bist_request <= data_shift[0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
