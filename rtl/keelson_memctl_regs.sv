// Memory control registers and saturating error counts.
module keelson_memctl_regs (
  input  logic                            clk_i,
  input  logic                            rst_ni,
  input  logic                            scan_en_i,
  input  logic                            refresh_i,
  input  keelson_memctl_pkg::regs_state_t voted_i,
  output keelson_memctl_pkg::regs_state_t state_o,
  input  logic                            activity_i,
  input  logic                            write_i,
  input  logic [5:0]                      write_offset_i,
  input  logic [31:0]                     wdata_i,
  input  logic [5:0]                      read_offset_i,
  output logic [31:0]                     rdata_o,
  input  logic [31:0]                     error_address_i,
  input  logic                            inject_used_i,
  input  logic                            ring_clear_i,
  input  logic [1:0]                      imem_corrected_i,
  input  logic [1:0]                      imem_double_i,
  input  logic                            dmem_corrected_i,
  input  logic                            dmem_double_i,
  input  logic [3:0]                      pin_faults_i,
  output logic                            scrub_enable_o,
  output logic [4:0]                      scrub_k_o,
  output logic                            inject_armed_o,
  output logic [6:0]                      inject_mask_o,
  output logic [79:0]                     status_o
);

  import keelson_memctl_pkg::*;

  localparam logic [5:0] SCRUB_CTRL     = 6'h00;
  localparam logic [5:0] IMEM_CORRECTED = 6'h01;
  localparam logic [5:0] IMEM_DOUBLE    = 6'h02;
  localparam logic [5:0] DMEM_CORRECTED = 6'h03;
  localparam logic [5:0] DMEM_DOUBLE    = 6'h04;
  localparam logic [5:0] ECC_INJECT     = 6'h05;
  localparam logic [5:0] ERROR_ADDR     = 6'h06;
  localparam logic [5:0] PIN_FAULTS     = 6'h07;

  regs_state_t state_q;
  regs_state_t state_d;
  logic        gclk;

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [3:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // CLOCK GATE
  keelson_clock_gate u_gate_regs (
    .clk_i     (clk_i),
    .en_i      (activity_i | ring_clear_i | refresh_i),
    .test_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  // UPDATE
  // A clear from the ring or a software write wins over an event in the same cycle.
  always_comb begin
    state_d = voted_i;

    state_d.imem_corrected = saturate(voted_i.imem_corrected, {2'd0, imem_corrected_i});
    state_d.imem_double    = saturate(voted_i.imem_double, {2'd0, imem_double_i});
    state_d.dmem_corrected = saturate(voted_i.dmem_corrected, {3'd0, dmem_corrected_i});
    state_d.dmem_double    = saturate(voted_i.dmem_double, {3'd0, dmem_double_i});
    state_d.pin_faults     = saturate(voted_i.pin_faults, pin_faults_i);

    if (inject_used_i) begin
      state_d.inject_armed = 1'b0;
    end

    if (write_i) begin
      case (write_offset_i)
        SCRUB_CTRL: begin
          state_d.scrub_enable = wdata_i[8];
          if (wdata_i[4:0] < 5'd4) begin
            state_d.scrub_k = 5'd4;
          end else if (wdata_i[4:0] > 5'd20) begin
            state_d.scrub_k = 5'd20;
          end else begin
            state_d.scrub_k = wdata_i[4:0];
          end
        end
        IMEM_CORRECTED: state_d.imem_corrected = 16'd0;
        IMEM_DOUBLE:    state_d.imem_double = 16'd0;
        DMEM_CORRECTED: state_d.dmem_corrected = 16'd0;
        DMEM_DOUBLE:    state_d.dmem_double = 16'd0;
        ECC_INJECT: begin
          state_d.inject_armed = wdata_i[31];
          state_d.inject_mask  = wdata_i[6:0];
        end
        PIN_FAULTS:     state_d.pin_faults = 16'd0;
        default: ;
      endcase
    end

    if (ring_clear_i) begin
      state_d.imem_corrected = 16'd0;
      state_d.imem_double    = 16'd0;
      state_d.dmem_corrected = 16'd0;
      state_d.dmem_double    = 16'd0;
      state_d.pin_faults     = 16'd0;
    end
  end

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q              <= '0;
      state_q.scrub_enable <= 1'b1;
      state_q.scrub_k      <= 5'd12;
    end else begin
      state_q <= state_d;
    end
  end

  assign state_o = state_q;

  // READ
  always_comb begin
    case (read_offset_i)
      SCRUB_CTRL:     rdata_o = {23'd0, voted_i.scrub_enable, 3'd0, voted_i.scrub_k};
      IMEM_CORRECTED: rdata_o = {16'd0, voted_i.imem_corrected};
      IMEM_DOUBLE:    rdata_o = {16'd0, voted_i.imem_double};
      DMEM_CORRECTED: rdata_o = {16'd0, voted_i.dmem_corrected};
      DMEM_DOUBLE:    rdata_o = {16'd0, voted_i.dmem_double};
      ECC_INJECT:     rdata_o = {voted_i.inject_armed, 24'd0, voted_i.inject_mask};
      ERROR_ADDR:     rdata_o = error_address_i;
      PIN_FAULTS:     rdata_o = {16'd0, voted_i.pin_faults};
      default:        rdata_o = 32'd0;
    endcase
  end

  // OUTPUTS
  assign scrub_enable_o = voted_i.scrub_enable;
  assign scrub_k_o      = voted_i.scrub_k;
  assign inject_armed_o = voted_i.inject_armed;
  assign inject_mask_o  = voted_i.inject_mask;
  assign status_o       = {voted_i.pin_faults, voted_i.dmem_double, voted_i.dmem_corrected,
                           voted_i.imem_double, voted_i.imem_corrected};

endmodule
