// Register bank x1 to x15 of one copy, with voted read ports and a slow refresh.
module keelson_core_regbank
  import keelson_core_pkg::*;
#(
  parameter bit OWN_LAST = 1'b0  // this copy launches last (copy C): see keelson_voter
) (
  input  logic                 clk_i,
  input  logic                 rst_ni,
  input  logic                 scan_en_i,
  input  logic                 refresh_i,
  output logic [REFRESH_W-1:0] state_o,
  input  logic [REFRESH_W-1:0] peer0_i,
  input  logic [REFRESH_W-1:0] peer1_i,

  input  logic [3:0]           raddr0_i,
  input  logic [3:0]           raddr1_i,
  output logic [31:0]          rdata0_o,
  output logic [31:0]          rdata1_o,
  output logic                 refresh_busy_o,

  input  logic                 we_i,
  input  logic [3:0]           waddr_i,
  input  logic [31:0]          wdata_i,

  output logic [63:0]          rf_rdata_o,
  input  logic [63:0]          rf_peer0_i,
  input  logic [63:0]          rf_peer1_i
);

  // REFRESH STATE AND VOTER
  refresh_state_t state_q;
  refresh_state_t state_d;
  refresh_state_t voted;
  logic [REFRESH_W-1:0] voted_bits;

  keelson_voter #(
    .WIDTH (REFRESH_W),
    .OWN_LAST (OWN_LAST)
  ) u_voter (
    .a_i (state_q),
    .b_i (peer0_i),
    .c_i (peer1_i),
    .y_o (voted_bits)
  );

  assign voted   = refresh_state_t'(voted_bits);
  assign state_o = state_q;

  // A pending refresh reads its entry through port 0, and rewrites the voted value from a
  // register in a later cycle without write-back. A write-back to that entry in the cycle
  // of the read or in between ends the refresh of the entry instead, since it writes a
  // voted value itself. The register keeps the read port voters out of the write path.
  logic refresh_now;
  logic refresh_write;
  logic refresh_done;

  // The read does not wait for a cycle without a write-back, so that the write enable stays
  // off the port 0 address (t42: W's valid bit through the enable, the address select and
  // the read multiplexer into the next copy's port voter, 1.1 ns late). A write-back to the
  // entry in the cycle of the read, or before the refresh writes it, ends the refresh.
  assign refresh_now    = voted.pending && !voted.armed;
  assign refresh_write  = voted.armed && !we_i;
  assign refresh_done   = refresh_write || ((voted.armed || refresh_now) && we_i && (waddr_i == voted.index));
  assign refresh_busy_o = refresh_now;

  always_comb begin
    state_d = voted;
    if (refresh_now) begin
      state_d.armed = 1'b1;
      state_d.data  = rdata0_o;
    end
    if (refresh_done) begin
      state_d.armed = 1'b0;
      state_d.index = (voted.index == 4'd15) ? 4'd1 : voted.index + 4'd1;
    end
    state_d.pending = refresh_i || (voted.pending && !refresh_done);
  end

  logic refresh_en;
  logic refresh_gclk;

  assign refresh_en = refresh_i || voted.pending || voted.armed;

  keelson_clock_gate u_gate_refresh (
    .clk_i     (clk_i),
    .en_i      (refresh_en),
    .test_en_i (scan_en_i),
    .gclk_o    (refresh_gclk)
  );

  always_ff @(posedge refresh_gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q <= refresh_state_t'({1'b0, 32'd0, 1'b0, 4'd1});
    end else begin
      state_q <= state_d;
    end
  end

  // READ PORTS
  logic [31:0]       bank [16];
  logic [3:0]        port0_addr;
  logic [31:0]       port0;
  logic [31:0]       port1;

  assign port0_addr = refresh_now ? voted.index : raddr0_i;
  assign bank[0]    = '0;
  assign port0      = bank[port0_addr];
  assign port1      = bank[raddr1_i];

  assign rf_rdata_o = {port1, port0};

  keelson_voter #(
    .WIDTH (64),
    .OWN_LAST (OWN_LAST)
  ) u_port_voter (
    .a_i (rf_rdata_o),
    .b_i (rf_peer0_i),
    .c_i (rf_peer1_i),
    .y_o ({rdata1_o, rdata0_o})
  );

  // WRITE PORT
  // Each entry has its own gate, so an entry loads the shared write data only when addressed.
  logic [31:0] write_data;

  assign write_data = refresh_write ? voted.data : wdata_i;

  for (genvar i = 1; i < 16; i++) begin : g_entry
    logic        entry_we;
    logic        entry_gclk;
    logic [31:0] entry_q;

    assign entry_we = (we_i && (waddr_i == i[3:0])) || (refresh_write && (voted.index == i[3:0]));

    keelson_clock_gate u_gate_entry (
      .clk_i     (clk_i),
      .en_i      (entry_we),
      .test_en_i (scan_en_i),
      .gclk_o    (entry_gclk)
    );

    always_ff @(posedge entry_gclk or negedge rst_ni) begin
      if (!rst_ni) begin
        entry_q <= '0;
      end else begin
        entry_q <= write_data;
      end
    end

    assign bank[i] = entry_q;
  end

endmodule
