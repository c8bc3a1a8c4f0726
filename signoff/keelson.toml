include = "signoff/keelson.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/keelson/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/keelson/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/keelson/base/6_final_sealed.gds"

# CORNERS
# The pad cells' own Liberty goes with each corner of the kit.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/keelson_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/keelson_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/keelson_mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# SIMULATION
# The kit's cell models carry no delay, so the reset glitch filters would pass every pulse.
[sim]
models = ["tb/keelson_delay_cells.v"]

# PADS AND MACRO PINS
[[timing.macro_pin]]
name = ["u_pads/u_pad_*/pad"]
reason = "the flight board loads every output with 8 pF, inside the pads' characterized tables (to 10 pF) but above their Liberty limit of about 2.2 pF"

[[timing.macro_pin]]
name = ["u_shared/u_*mem_bank*/u_sram/A_DOUT*"]
reason = "the SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, a unit slip for 64 fF that no load meets; the SDC holds these pins to 64 fF"

# COPY OFFSETS AT THE PADS
[[timing.offset]]
name = ["u_copy_a/u_periph/u_xbus/*", "u_copy_a/u_periph/u_gpio/*", "u_copy_a/u_periph/u_boot/*",
        "u_copy_a/u_periph/u_uart*/*", "u_copy_a/u_*reset_sync/u_sync/*", "u_clocks/*_a_q*",
        "u_clocks/u_release_a/*",
        "u_copy_c/u_periph/u_xbus/*", "u_copy_c/u_periph/u_gpio/*", "u_copy_c/u_periph/u_boot/*",
        "u_copy_c/u_periph/u_uart*/*", "u_copy_c/u_*reset_sync/u_sync/*", "u_clocks/*_c_q*",
        "u_clocks/u_release_c/*"]
reason = "every pad is driven and sampled by registers of all three copies, whose trees run 0.5 ns apart by design, so copy A's pad registers are clocked about 0.5 ns before the mean and copy C's about 0.5 ns after it; the three-cycle pad budgets are derived with the offset in Specification, Budgets"

# SCAN
[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops replace the plain flops before the power grid is built, and the chains are stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.capture_req_o", "u_ring.update_req_o", "u_shared.u_ring_port.capture_ack_o",
        "u_shared.u_ring_port.update_ack_o", "u_tap.mbist_start_o", "u_shared.u_mbist.done_o",
        "u_shared.u_mbist.running_o"]
reason = "ring capture and update handshakes between rclk and tree S, BIST start from tck, and BIST status into tck, each a level held until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_shared.u_ring_port.snapshot_o"]
to = ["u_ring.frame_q"]
reason = "tree S loads the snapshot, which has no reset, only at the first edge that sees a new request and raises the acknowledge one edge later, and the ring loads it only with its synchronized acknowledge high after seeing it low in the same request, so the snapshot holds still from the acknowledge until the load edge; a clk-domain reset (rst_n or watchdog) clears the acknowledge but not the snapshot, so a reset before tree S's load gives a zero frame and one after it the whole snapshot or a zero frame; a ring reset drops the frame"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_o"]
reason = "the write fields have no reset and load only once tree S has dropped the previous acknowledge, so they hold still from the update request until tree S has sampled them on the synchronized request's rising edge and the edge after it; a ring reset drops the request but leaves the fields, so tree S applies the fields sent or nothing; a clk-domain reset (rst_n or watchdog) holds the acknowledge high, so no update is taken and a request still high at its release is dropped"

[[crossing]]
scheme = "qualified"
from = ["u_shared.u_dmem_bank*.u_compare.fail_o", "u_shared.u_imem_bank*.u_compare.fail_o"]
to = ["u_tap.dr_q"]
reason = "the fail flags are stable once BIST is done, and the TAP passes them only while its synchronized done is high"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "ring reset, released through a two-flop synchronizer on rclk"

[[crossing]]
scheme = "reset"
from = ["u_tap.tap_reset_o"]
reason = "Test-Logic-Reset holds the BIST engine in reset, released through a synchronizer on tree S"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocks.u_release_*.u_sync.*", "u_copy_*.u_*reset_sync.u_sync.*", "u_shared.u_*reset_sync.u_sync.*"]
reason = "board reset, released through two-flop synchronizers on each tree"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clocks.stretch_*_q", "u_clocks.bus_*_q"]
reason = "asserted directly; the stretch flops are released by the synchronized release, and the bus-hold flops shift a constant 1 on their copy tree, so a late first edge only delays the bus release by one cycle"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, asynchronous by the standard; the board releases it with tck stopped"

[[crossing]]
scheme = "other"
from = ["gpio", "uart0_rx", "uart1_rx"]
reason = "first sampling stages load only on the I/O strobe, so each stage settles for a full strobe period before the next loads it; the copies' voter between the stages is the redundancy's own"

# DECKS
# The kit's extra rules are left out, as at a release of over 10,000 cells: four of
# their five parts had not ended after half an hour on a test stream of this die.
[decks]
extra_rules = false
