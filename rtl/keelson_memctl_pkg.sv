// State layout of the memory controller, one packed struct per sub-unit.
package keelson_memctl_pkg;

  // ZERO-FILL
  typedef struct packed {
    logic       start;  // set by reset, so the macro pins stay idle while in reset
    logic       busy;
    logic [7:0] row;
  } zerofill_state_t;

  // SCRUB INTERVAL
  typedef struct packed {
    logic        tick;
    logic [19:0] count;
  } timer_state_t;

  // SCRUBBERS
  typedef struct packed {
    logic        due;
    logic        inflight;
    logic        cancel;
    logic        pending;
    logic        writeback;  // cycle after the answer, written back unless cancelled
    logic [10:0] position;
  } imem_scrub_state_t;

  typedef struct packed {
    logic        due;
    logic        inflight;
    logic        cancel;
    logic        pending;
    logic        writeback;
    logic [9:0]  position;
  } dmem_scrub_state_t;

  // FETCH PIPELINE
  typedef struct packed {
    logic        f2_valid;
    logic [10:0] f2_word;
    logic        f3_valid;
    logic [10:0] f3_word;
    logic [7:0]  f3_bank;  // one-hot IMEM bank of f3_word, decoded in F2
  } fetch_state_t;

  // LOAD/STORE PIPELINE
  typedef struct packed {
    logic        valid;     // answer due in M3
    logic        read;      // bank read, decoded in M3
    logic        scrub;     // scrubber read
    logic        quiet;     // scrubber read again for its write-back, not counted
    logic        own;       // memory control register read
    logic        preg;      // peripheral register read
    logic        dmem;
    logic        error;
    logic        zero_extend;
    logic [1:0]  size;
    logic [1:0]  lane;
    logic [10:0] word;
  } m2_state_t;

  typedef struct packed {
    logic             valid;
    logic             read;
    logic             scrub;
    logic             quiet;
    logic             dmem;
    logic             error;
    logic             zero_extend;
    logic [1:0]       size;
    logic [1:0]       lane;
    logic [10:0]      word;
    logic [2:0][11:0] bank;  // one-hot read bank in three equal copies: IMEM 0 to 7, DMEM 8 to 11
  } m3_state_t;

  typedef struct packed {
    logic        rmw_wait;    // read of a read-modify-write in M2
    logic        rmw_merge;   // its read in M3, merged word taken
    logic        rmw_write;
    logic        rmw_abort;   // the read found an uncorrectable word
    m2_state_t   m2;
    m3_state_t   m3;
    logic [31:0] data;
    logic [31:0] write_data;  // merged or corrected word, written in the next cycle
  } lsu_state_t;

  // Load/store status that decides a grant, taken by the core from the voted state.
  typedef struct packed {
    logic rmw_wait;
    logic rmw_merge;
    logic rmw_write;
    logic read_busy;    // a bank read in M2 or M3
    logic memory_busy;  // zero-fill or boot loader write
  } lsu_status_t;

  // GRANT OF THE ACCESS IN M1
  // The core and the load/store unit both evaluate this, each from its own copy of the
  // inputs, so that the core's M1 hold does not wait for a round trip to the controller.
  function automatic logic lsu_grant(input logic                   request,
                                     input logic                   write,
                                     input logic [1:0]             size,
                                     input keelson_pkg::region_t   region,
                                     input lsu_status_t            status,
                                     input logic                   xbus_done);
    logic idle;
    logic in_bank;
    logic fault;
    logic own_wait;
    logic partial_store;
    logic bank_access;
    idle          = ~status.rmw_wait & ~status.rmw_merge & ~status.rmw_write;
    in_bank       = region.imem | region.dmem;
    fault         = ~(in_bank | region.xmem | region.periph) | (region.periph & write & ~size[1]);
    own_wait      = region.own & status.read_busy;
    partial_store = write & ~size[1];
    bank_access   = request & in_bank & ~status.memory_busy;
    return (request & status.rmw_write)
         | (request & idle & (fault | region.periph) & ~own_wait)
         | (request & region.xmem & xbus_done)
         | (bank_access & idle & ~partial_store);
  endfunction

  // PIN ECHO CHECK
  typedef struct packed {
    logic [11:0] sent;      // macro enable as sent
    logic [11:0] parity;    // parity of write enable and address as sent
    logic [11:0] mismatch;
  } echo_state_t;

  // READ EVENTS
  typedef struct packed {
    logic        fetch_corrected;
    logic        fetch_double;
    logic        read_corrected;
    logic        read_double;
    logic        read_dmem;
    logic        error_dmem;
    logic [10:0] error_word;
  } events_state_t;

  // REGISTERS AND COUNTS
  typedef struct packed {
    logic        scrub_enable;
    logic [4:0]  scrub_k;
    logic        inject_armed;
    logic [6:0]  inject_mask;
    logic [15:0] pin_faults;
    logic [15:0] dmem_double;
    logic [15:0] dmem_corrected;
    logic [15:0] imem_double;
    logic [15:0] imem_corrected;
  } regs_state_t;

  typedef struct packed {
    regs_state_t       regs;
    events_state_t     events;
    echo_state_t       echo;
    lsu_state_t        lsu;
    fetch_state_t      fetch;
    dmem_scrub_state_t dmem_scrub;
    imem_scrub_state_t imem_scrub;
    timer_state_t      timer;
    zerofill_state_t   zerofill;
  } memctl_state_t;

  localparam int STATE_W  = $bits(memctl_state_t);
  localparam int SAMPLE_W = 0;  // no pad input or synchronizer is sampled here

endpackage
