// IEEE 1149.1 TAP controller with IDCODE, BYPASS and the memory BIST instructions.
module keelson_tap #(
  parameter int BANKS = keelson_pkg::BANKS
) (
  input  logic             tck_i,
  input  logic             trst_ni,
  input  logic             tms_i,
  input  logic             tdi_i,
  output logic             tdo_o,
  output logic             tdo_en_o,
  output logic             tap_reset_o,
  output logic             mbist_start_o,
  input  logic             mbist_done_i,
  input  logic             mbist_running_i,
  input  logic [BANKS-1:0] mbist_fail_i
);

  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_RUN    = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  // STATE MACHINE
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  logic [3:0] state_q;
  logic [3:0] state_d;
  logic       tap_reset_q;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_d = tms_i ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_d = tms_i ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_d = tms_i ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_d = tms_i ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_d = tms_i ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_d = tms_i ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_d = tms_i ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_d = tms_i ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_d = tms_i ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_d = tms_i ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_d = tms_i ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_d = tms_i ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_d = tms_i ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_d = tms_i ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_d = tms_i ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_d = tms_i ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_d = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck_i or negedge trst_ni) begin
    if (!trst_ni) begin
      state_q     <= TEST_LOGIC_RESET;
      tap_reset_q <= 1'b1;
    end else begin
      state_q     <= state_d;
      tap_reset_q <= (state_d == TEST_LOGIC_RESET);
    end
  end

  assign tap_reset_o = tap_reset_q;

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;
  logic       start_q;

  always_ff @(posedge tck_i or negedge trst_ni) begin
    if (!trst_ni) begin
      ir_shift_q <= 4'd0;
      ir_q       <= IR_IDCODE;
      start_q    <= 1'b0;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: begin
          ir_q    <= IR_IDCODE;
          start_q <= 1'b0;
        end
        CAPTURE_IR: ir_shift_q <= 4'b0001;
        SHIFT_IR:   ir_shift_q <= {tdi_i, ir_shift_q[3:1]};
        UPDATE_IR: begin
          ir_q    <= ir_shift_q;
          start_q <= (ir_shift_q == IR_MBIST_RUN);
        end
        default: ;
      endcase
    end
  end

  assign mbist_start_o = start_q;

  // BIST STATUS
  // Done and running pass through synchronizers. The fail bits are stable once done is
  // set, so they are read directly and only while the synchronized done is high.
  logic             done_sync;
  logic             running_sync;
  logic [15:0]      status;

  keelson_sync u_done_sync (
    .clk_i  (tck_i),
    .rst_ni (trst_ni),
    .d_i    (mbist_done_i),
    .q_o    (done_sync)
  );

  keelson_sync u_running_sync (
    .clk_i  (tck_i),
    .rst_ni (trst_ni),
    .d_i    (mbist_running_i),
    .q_o    (running_sync)
  );

  assign status = {2'b00, done_sync ? mbist_fail_i : {BANKS{1'b0}}, running_sync, done_sync};

  // DATA REGISTERS
  logic [31:0] dr_q;
  logic        dr_clk;

  keelson_clock_gate u_dr_gate (
    .clk_i     (tck_i),
    .en_i      ((state_q == CAPTURE_DR) | (state_q == SHIFT_DR)),
    .test_en_i (1'b0),
    .gclk_o    (dr_clk)
  );

  always_ff @(posedge dr_clk or negedge trst_ni) begin
    if (!trst_ni) begin
      dr_q <= 32'd0;
    end else if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE:       dr_q <= keelson_pkg::IDCODE_VALUE;
        IR_MBIST_STATUS: dr_q <= {16'd0, status};
        default:         dr_q <= 32'd0;
      endcase
    end else begin
      case (ir_q)
        IR_IDCODE:       dr_q <= {tdi_i, dr_q[31:1]};
        IR_MBIST_STATUS: dr_q <= {16'd0, tdi_i, dr_q[15:1]};
        default:         dr_q <= {31'd0, tdi_i};
      endcase
    end
  end

  // TEST DATA OUT
  logic tdo_q;
  logic tdo_en_q;

  always_ff @(negedge tck_i or negedge trst_ni) begin
    if (!trst_ni) begin
      tdo_q    <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q    <= (state_q == SHIFT_IR) ? ir_shift_q[0] : dr_q[0];
      tdo_en_q <= (state_q == SHIFT_IR) | (state_q == SHIFT_DR);
    end
  end

  assign tdo_o    = tdo_q;
  assign tdo_en_o = tdo_en_q;

endmodule
