Keelson-MCU test plan
=====================

The chip-level testbench, ``keelson_tb`` in ``tb/keelson_tb.sv``, sees ``keelson`` only at its
pads, as a flight board would. It boots every test program from a SPI flash model, runs it
against models of the external PROM and SRAM, the two UART partners, the GPIO board levels,
a JTAG master and a ring master, and checks what comes back against the Keelson-MCU interface
note. It never looks inside the design. Each run is one plusarg, ``+test=NAME``, and boots
``tests/cases/NAME.hex``. ``+period_ns`` sets the clk period (7.518 ns by default). ``rclk``
runs at 40 ns and ``tck`` at 100 ns, started at unrelated phases.

Board models
------------

.. list-table::
   :header-rows: 1

   * - File
     - Model
   * - ``tb/keelson_spi_flash.sv``
     - Boot flash in SPI mode 0. Loads the image with ``$readmemh``, checks the read command
       (0x03, address 0) and counts transfers and complete image reads. It drives
       ``spi_miso`` only while it shifts data out, and the board pulls the line low.
   * - ``tb/keelson_xmem.sv``
     - PROM (``mem_cs_n[0]``) and SRAM (``mem_cs_n[1]``), 22 bits a halfword with the (22,16)
       check bits, and the bus phase checker. Loads ``tests/cases/NAME.prom.hex`` and
       ``tests/cases/NAME.code.hex`` into the PROM when they exist. Stored bits can be
       flipped behind the bus.
   * - ``tb/keelson_uart_partner.sv``
     - One per UART. Receives every frame and checks that each edge falls on a bit boundary
       (3 x DIVISOR cycles from the start edge). Sends bytes at a time of its own.
   * - ``tb/keelson_gpio_stimulus.sv``
     - Weak pull-downs on ``gpio[8:0]`` and a driver per pin.
   * - ``tb/keelson_jtag_driver.sv``
     - TAP master: IR and DR shifts from Run-Test/Idle, ``trst_n``, and a check that ``tdo``
       is released outside the shift states (the board pull on ``tdo`` is swapped and must
       show).
   * - ``tb/keelson_ring_driver.sv``
     - Ring master: capture, 384 shifts and update, or a frame left open.

``mem_ad`` and ``mem_cb`` have weak pull-ups and ``tdo`` a weak pull whose level the JTAG
model sets.

Programs and results
--------------------

Programs are in ``tests/cases/NAME.S``. ``model/build_images.py`` assembles each into its
flash image and runs the reference model for the expected signature,
``tests/cases/NAME.expect.hex`` (``xxxxxxxx`` where the model cannot know the word, and
comment lines with the bytes each UART must send and the number of watchdog resets).

The flash delivers a word in 1.44 us, and the eleven runs must stay under 40 s together, so
the program of every run except ``ecc`` starts with the loader of
``tests/cases/prom_load.inc``, and its flash image holds only the loader's 24 words. The
loader copies the rest of the program (from label ``loaded`` to ``image_end``) into IMEM
from the PROM, at 0x2010_0000 plus its IMEM address, in about 23 cycles a word. Its first
PROM read is at the reset wait states. It then sets XBUS_WAIT to 0, and writes the reset
value 0xFF back before the program proper starts. ``model/build_images.py`` writes the PROM
copy as ``tests/cases/NAME.code.hex`` and gives it to the reference model as well. Since
``loaded`` sits on an eight-word boundary, every instruction keeps the IMEM bank it would
have in a program booted whole. The ``ecc`` run boots its whole image of 584 words from the
flash, so the boot loader's word count still goes past 512.

A program writes its results to the SRAM at 0x3000_0000 + 4i, word 0 being zero or a failure
code, and ends by writing 0x600D_600D (pass) or 0xBAD0_BAD0 (fail) to 0x301F_FFFC. The bench
then compares every known signature word and the UART output with the expected files.

Programs talk to the bench through a command word at 0x301F_FFF8, acted on when its upper
halfword is written:

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - 0x0100_000w
     - Start of steady window w (0 workload, 1 idle, 2 partial); prints ``FIGURE NAME_start_ns``
   * - 0x0200_000w
     - End of window w; prints ``FIGURE NAME_end_ns``
   * - 0x0300_00ww
     - XBUS_WAIT is about to be written with ww; the phase checker expects it from then on
   * - 0x0400_dddd, 0x0401_dddd
     - UART0 or UART1 DIVISOR is dddd
   * - 0x0500_0000
     - A watchdog reset follows
   * - 0x0600_00ss
     - Step ss reached; the bench acts on it

The bench answers through the SRAM word at 0x3000_2000. Where a run needs several boots or
stimulus that the reference model does not have, the bench drives a board phase on
``gpio[8:6]`` (zero, the model's value, takes the plain path). A line
``# model: KEY VALUES`` in a program names what the board drives: UART bytes
(``uart0_rx``, ``uart1_rx``, each sent after the chip has echoed the one before) and the
levels of ``gpio[5:0]`` (``gpio_in``).

Figures
-------

The workload program reads ``mcycle`` before and after each sequence and stores the
differences. The overhead e is the difference of two back-to-back reads of ``mcycle``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sequence
     - Value
   * - ``alu_cpi``
     - 64 ALU instructions, each using the result of the one before
     - (t - e) / 64
   * - ``load_use_cycles``
     - 8 pairs of a DMEM load and an add that uses the loaded value
     - (t - e) / 8 - 1, the cycles from the load in X to the add in X
   * - ``mul_cycles``
     - 8 independent MUL instructions
     - (t - e) / 8, the cycles each MUL occupies X

The workload, idle and partial runs print the steady window of their power measurement as
``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns`` (and ``idle_``, ``partial_``).

Checks in every run
-------------------

- The I/O strobe assertion. Every memory bus, SPI, UART and GPIO output changes only in
  cycles of one phase modulo three, counted from the release of ``rst_n``. Pins that the
  board drives are left out, and so is the bus while the memory model drives read data. A
  program that announces a watchdog reset may see its outputs return to their reset values
  once, out of phase, and the phase is taken again at the next boot.
- Bus phases, as the interface note's table: one strobe period of address with ALE, 1 + W
  periods of data, one period of recovery with the strobes high, exactly one chip select,
  ``mem_ad`` and ``mem_cb`` released in a read, write data and check bits stable through the
  data and recovery phases, check bits right on every write, no cycle cut short while
  ``rst_n`` is high, ``mem_a`` held through the whole cycle.
- No port accepts a transfer in reset. From ``rst_n`` falling until the boot starts, every
  bus strobe, the SPI and both UART outputs stay inactive, and the boot starts no sooner
  than 256 cycles (zero-fill) after ``rst_n`` rises. At power-on the bench asks for a ring
  snapshot (it must read VALID = 0 and zero in every field) and for a BIST run through the
  TAP (it must be ignored, so the chip boots), both while ``rst_n`` is low.
- ``ring_do`` changes only within 16 ns of a rising edge of ``rclk``. A valid snapshot
  reads zero in bits 31:0, 39:37 and 383:377, RESET_CAUSE has exactly one bit set, and
  XBUS_WAIT is what the program last wrote.
- Each UART frame from the chip has its edges on bit boundaries and a high stop bit.
- Every run ends with a ring read before it passes (``inject`` then resets the chip for
  one last check). A copy that the run never froze must read zero in all four
  disagreement counters, since a fault held in one copy is masked at the pads and shows
  only there. A frozen copy must read at least what was read after its freeze. The seven
  memory and bus counts must be what the program left: all zero, except in ``ecc`` and
  ``xbus``.
- A watchdog in the bench ends the run with BENCH FAIL after a bound of 2.5 to 3.5 ms.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Rules and review findings
   * - ``workload``
     - Dependent ALU chain, load-use and MUL timing for the figures, then about 20,000
       cycles of ALU, DMEM loads and stores, MUL, DIV, branches and an SRAM access every
       32 iterations, inside the workload window. After the window, DIVU and REMU by
       0x4000_0000 and a write of ``mcycleh`` read back. Then ``minstret`` written just
       below its wrap (the write wins over the count of its own instruction, and the count
       carries into ``minstreth``), ``mcycle`` carrying into ``mcycleh`` within a DIV, the
       identification CSRs with a write to ``misa`` ignored, ``mcause`` keeping bits 31 and
       4:0, ``mtval`` and ``mip`` written, and the compare and shift forms that the loops
       do not use (``slt``, ``slti``, ``sltiu``, ``ori``, ``sll``, ``srl``, ``sra``,
       ``srai``)
     - Pipeline timing in the specification; figures ``alu_cpi``, ``load_use_cycles``,
       ``mul_cycles``; CSRs
   * - ``idle``
     - WFI with the timer, watchdog and scrubbers running, woken by the timer every 25,000
       cycles (100-cycle prescaler tick), watchdog kicked on each wake, inside the idle window
     - WFI, timer compare, watchdog reload and kick
   * - ``partial``
     - Woken every 16,000 cycles for about 4,000 cycles of the workload mix, two periods in
       the partial window
     - As idle
   * - ``resets``
     - ``rst_n`` falling inside a bus write while a ring frame shifts: strobes inactive at
       once, ``mem_ad`` and ``mem_cb`` held three cycles, the halfword stored whole, the
       frame's snapshot and counts shifted out intact, its injection request (arriving in
       zero-fill) dropped, IDCODE readable in reset, a capture as zero-fill ends valid with
       RESET_CAUSE pin and cleared counters. A 0.6 ns ``rst_n`` pulse resets nothing (the
       filter ignores pulses under 1 ns at every corner). Each of the two 40-cycle freezes
       (C, then B) counts nothing for the other copies.
       ``ring_rst_n`` in mid-frame: the frame is dropped and the clk domain runs on; the
       first capture after it is valid. ``trst_n`` in mid-shift: ``tdo`` released; the first
       DR shift after it reads IDCODE. IDCODE shifted through Pause-IR and Pause-DR, with
       ``tdo`` released in Pause, and scans that go from Capture straight to Exit1. A
       watchdog expiry in mid-traffic: RESET_CAUSE
       watchdog, no half-written word, disagreement counters kept, DMEM zero-filled again
     - Resets table and "No port accepts a transfer" in the interface note; review 11
   * - ``inject``
     - An arm with INJECT_COPY 3 and one with INJECT_CYCLES 0 freeze nothing. The ring then
       freezes copy A, then B, then C (100, 170 and 240 cycles) in mid-workload. Each
       round's result equals the first; the frozen copy's core counter rises by at least the
       freeze length (``mcycle`` differs in every frozen cycle), and a copy not yet frozen
       counts nothing; INJECT_BUSY clears; memory counts stay zero. A frozen copy may go on
       counting after its freeze, until every flop that the others changed is rewritten.
       Every table word has bit 5 set, so the freeze of B most likely starts in a MUL with
       ``x_a`` bit 5 at 1, the only case in which a stuck input of copy C's voter on that bit
       shows.
       Then the program writes TIMER_COMPARE in a 150-cycle freeze of A and UART1's DIVISOR
       in one of C, each when the bench acknowledges that the freeze has begun, and leaves
       the unit alone until the next ring read. The frozen copy keeps the old value until the
       unit's gate next opens, so its peripheral counter must rise by at least the freeze
       length plus 60. Last, a new boot from an image whose first bit is set, with A frozen
       from zero-fill's end through the command phase: B and C must outvote A's low sample
       of the released flash output, so the magic word is wrong and the loader stops after it
     - Ring fields and injection; unit clock gates; review 1
   * - ``ecc``
     - ECC_INJECT into DMEM and IMEM: wrong check bit corrected and counted on every read,
       check bits equal to a data column read as that bit corrected, double error and
       address-column errors (address bit 3's column, and address bit 2's, 1110000, whose
       syndrome has all three upper bits set) giving a load access fault with mtval and
       ERROR_ADDR, a byte
       store into an uncorrectable word faulting, a word store repairing one, a fetch of an
       uncorrectable instruction faulting (check bits 0 and 1 wrong, then 1 and 4, whose
       syndrome is one bit from data bit 8's column), a single error in an instruction
       corrected. Instructions with a data-bit error in rs1, in rs2 and in the
       opcode (an R-type read as OP-IMM) are fetched into an empty buffer, as the head
       leaves, and back to back, and their results show that D took its sources from the
       corrected word.
       With the board phase set, the scrubbers at k = 4 find two single errors and a double
       error, write the single errors back (later loads count nothing) and count the double.
       The program stores the DMEM counts it read last, with the scrubbers off, and the
       final ring read must show them.
       Then 40 stores are swept in 2-cycle steps across the scrub reads of words holding a
       single error, timed from the scrub of a marker word, and every word must keep the
       stored value; the count shows that the sweep straddled the reads
     - Memory words and check bits, SCRUB_CTRL, ECC_INJECT, ERROR_ADDR, a store against a
       pending write-back; review 3
   * - ``xbus``
     - PROM and SRAM at 15, 2, 1, 5 and 0 wait states; word, halfword and byte loads and
       stores, signed and unsigned; byte stores as read-modify-write (the model counts read
       and write pairs of one halfword); PROM halfwords with a data-bit and a check-bit error
       corrected and counted, a double error in a halfword and in the upper half of a word
       trapping and counted; stores to the PROM; the memory map's access faults and
       misaligned exceptions. An unmapped load and an unmapped store trap from W with a
       ``csrrw`` or ``csrrs`` of ``mscratch`` in M1, which must read the old value when it
       runs after the return. With the board phase set, the SRAM model flips a data bit and
       a check bit in the two halfwords of a stored word (corrected, counted twice) and two
       data bits of another (load access fault, counted). A ring CLEAR then zeroes the bus
       counts. A ``csrrw`` with x16 as its source traps as an illegal instruction
     - External bus cycle, (22,16) code, XBUS registers, memory map, ring CLEAR
   * - ``periph``
     - Both UARTs send text and echo three bytes each at DIVISOR 4; GPIO outputs on pins 4
       and 5 seen by the board, inputs on pins 0 to 3; a rising edge of the chip's own pin
       and a board edge on ``gpio[0]`` interrupt (mcause 0x8000_000B); the timer interrupt
       wakes WFI (mcause 0x8000_0007); RX_FRAME on a low stop bit; RX_OVERRUN keeps the
       first byte, on both UARTs. Reserved offsets of the system, timer, UART, GPIO,
       memory-control and bus blocks read zero and drop writes; UART_IRQ_ENABLE reads back;
       SCRUB_CTRL written with k = 31 reads k = 20; a write clears PIN_FAULTS
     - UART, GPIO, timer, interrupts, reserved registers
   * - ``watchdog``
     - Expiry while the program writes words {n, n} to the SRAM with 3 wait states: the
       phase checker sees no cycle cut short, every stored halfword is whole, no word is
       half written, RESET_CAUSE reads watchdog after the new boot, and the capture as
       zero-fill ends is valid. WDOG_COUNT reads its reset value 0xFF_FFFF after the new
       boot
     - Watchdog, resets table; review 11
   * - ``mbist``
     - ``trst_n`` low with random ``tms`` and ``tdi`` through a pattern workload over all of
       DMEM and half of IMEM (no corruption, ``tdo`` released); IDCODE in the first cycle
       after ``trst_n``; a full BIST run (running, then done with no fail bit, about 2,600
       cycles, bus quiet); a new boot after ``rst_n`` with zero-filled memories and the BIST
       status kept, and a ring frame started 100 cycles after ``rst_n`` rises, whose capture
       falls in zero-fill, reading VALID = 0; ``trst_n`` aborting a second run and clearing
       the status, the copies then zero-filling and booting again; start requests in reset
       and in zero-fill (each after another instruction, since a run starts on a new
       selection of MBIST_RUN) ignored, so the fourth boot completes
     - JTAG TAP, BIST against everything; review 10
   * - ``review``
     - Byte and halfword stores to words not written since zero-fill as the first
       instructions after the loader, zero double-error counts after boot; 160 rounds of
       load-use stalls on IMEM loads with the scrubbers at k = 4. Then one block of code is
       copied to IMEM at each of the eight bank offsets and run there, with XBUS_WAIT at
       0xFF and the scrubbers still at k = 4: a DIV, a MUL and a bus load, each followed by
       eight independent increments; taken ``beq``, ``jal`` and ``jalr``, each followed by
       six increments of a mark register that must stay zero, first plain, then held in X
       behind a byte store to DMEM and to the SRAM; bus loads used at once, one instruction
       behind and as store data; a DMEM load behind a byte store, with its consumer. The
       marks, the increments, a checksum of the results and the ``minstret`` count of the
       block are compared with the model. Last, UART traffic both ways while the board
       toggles ``gpio[3:0]`` close to clk edges, where the copies may sample apart
     - Review 2, 3 and 5; model-checking counterexamples 4, 5 and 6

Coverage
--------

The sign-off coverage check counts the RTL lines and branches that the eleven runs reach
together, and needs 90% of each. The last measurement reached 98.5% of the lines (1,621
of 1,646) and 97.2% of the branches (842 of 866). No exclusion is declared. These
branches are not reached:

.. list-table::
   :header-rows: 1

   * - Branches
     - Why no run reaches them
   * - ``test_mode`` high: the reset bypass in ``keelson_copy`` and ``keelson_shared``,
       the scan pin multiplexers in ``keelson_pads``
     - The bench keeps ``test_mode`` at 0. Once the bench drives it at all, the simulator
       can no longer fold scan enable out of the clock gates, and every run slows by
       about 15%. Scan is tested on the netlist by its own scripts
   * - The pin-fault interrupt: its priority in ``irq_code_o``, its setting of mip bit
       16 and its clearing when taken
     - Only a wrong pin at a macro, or an upset in an echo register, raises it. The bench
       can make neither, and a copy frozen by the ring does not raise it (the ``inject``
       run sees PIN_FAULTS stay at zero)
   * - A BIST compare mismatch
     - Needs a faulty macro
   * - The register-bank refresh index wrapping from 15 to 1
     - Comes after 15 refresh ticks, about 983,000 cycles, beyond every run's bound
   * - A memory count saturating at 0xFFFF
     - Needs 65,535 counted events
   * - A scrub write-back cancelled by a store to its word
     - Cannot be aimed from the pads (see below)
   * - The boot loader's retry after a bad image
     - Costs 65,536 cycles for each attempt (see below)
   * - ``ecall``, ``ebreak``, SYSTEM and R-type encodings that are not instructions, a
       jump to a misaligned target
     - Reachable, not in a run yet. The core unit test traps on a misaligned branch,
       ``jalr`` and ``jal`` and checks that neither jump writes its link.
   * - A byte store on the bus whose read finds an uncorrectable halfword
     - Reachable, not in a run yet

Not covered here
----------------

- "No macro is enabled in a cycle that doesn't access it" cannot be seen at the pads. The
  memory unit test covers it.
- The SEC-DED outcome for each of the 128 syndromes: the ``ecc`` run reaches twelve of
  them (zero included). The SEC-DED unit test (``tests/unit/keelson_secded_tb.sv``) checks both flags and
  the corrected data for all 128 against the column table, and 2,000 random words each
  with a single error, a double error and a wrong word address. Run once with the
  address-column term left out of the corrected flag, it reported 350 errors.
- The fetch of a corrected word in every buffer state. The core unit test
  (``test_suspect``) runs random programs with a single error in any of the 39 bits of
  30% of fetched words. Run once with the held cycle left out, it reported 260 errors.
- A reset of either domain at a chosen point of a ring handshake cannot be aimed from the
  pads, and a zero-delay simulation clears every bit of a register at once. The ring unit
  test (``tests/unit/keelson_ring_tb.sv``) runs 1,200 frames with unrelated clocks and
  both resets aimed at random points of each handshake. It checks that the snapshot and
  the write fields never change while the other side may sample them, that every frame is
  one whole snapshot of its own request or zero, and that every applied update carries
  the fields sent. With the snapshot and write fields reset by their own domains, it
  reports over 100 failures of each of the first two checks.
- Scan shift and capture (``test_mode`` = 1) are tested on the placed netlist by their own
  scripts (see below). The bench never raises ``test_mode`` (see Coverage).
- The hold of D behind a CSR write (a read, the trap vector, mstatus.MIE and both
  counters seen by the next instruction, two cycles a write) and the PC behind a branch
  not taken to a target below 0 are checked in the core unit test (``test_csr_write`` in
  ``tests/unit/keelson_core_tb.sv``), not in a run. A CSR write in M1 dropped by a trap
  from W is checked there as well as in ``xbus``, and an mret in M1 behind a trap only
  there (``test_trap_behind_access``).
- A second INJECT_ARM while INJECT_BUSY cannot be sent within the 255 cycles of a freeze,
  since a frame takes about 2,100 clk cycles.
- The store sweep in the ``ecc`` run is timed from the pads' view of the scrubber, so it
  cannot show which store met a write-back still pending. The model of the masters covers
  that order exactly, and the memory unit test checks the write-back three cycles after
  its read, a store to the word in each of the three cycles after the read, and a load
  that defers it.
- The cycles of a read-modify-write (read, two locked cycles, write) are seen at the pads
  only as its stall. The memory unit test checks the three stall cycles, the merge cycle
  with no macro enabled, and ECC_INJECT on its write.
- A wrong magic is read at the end of ``inject`` only up to the loader's stop. The retry
  after it, and a wrong length or checksum, would cost 65,536 cycles for each attempt, and
  are left out to keep the runs short.

Mutants that no run catches
---------------------------

The mutation check of the bench of commit d645a02 (29 of 30 and 19 of 20 caught, which
passes; run just before the flash model's pin checks were held back until the first
reset) leaves two survivors, and no input can show either. Earlier draws also left the ``spi_sck`` sampling
stage of copy C and the fail flag of a bank's BIST compare without its reset; the latter
needs a bench case with a faulty macro, which the top bench cannot make, and is still not
covered.

- Copy B's load/store grant with the merge phase of its status stuck at 0. The voted merge
  flag is set only in the merge cycle of a partial bank store, while M1 still holds that
  store or a trap has dropped its request, and the grant refuses both with or without the
  flag. A flag left stale in one copy by a freeze is outvoted, and the next load or store
  opens the unit's gate and heals it.
- ``start_prev_q`` of the BIST start edge without its reset. Both resets of the BIST
  control are released through two-flop synchronizers on tree S, and on those edges the
  flop loads the synchronizer's reset value of 1, the value its reset would give. In test
  mode ``rst_n`` bypasses the synchronizers, but it resets the copies as well, and their
  zero-fill is pending in the one cycle in which the stale flop could make an edge.

The draws of commits 01c5e79, 9704e40, 766b3a2 and 3180294 (the last in a CI rehearsal;
28 of 30 with one proved equivalent, and 19 of 20 caught, which passes) leave the two
survivors above and a third, which no run can show either:

- Copy C's voter on a bit of ``x_b`` with its own input stuck at 1 at the compare (state
  bit 348 in every draw, which is ``x_b[31]`` at 01c5e79, ``x_b[30]`` at 9704e40 and
  766b3a2, and ``x_b[23]`` at 3180294, since 9704e40 added one state bit below it and
  5defb1f seven). This
  voter differs from a correct one only while copy C alone holds a 0 against two 1s,
  which happens only in the cycles after a freeze of C, and it then keeps C's stale bit
  until X loads its next operand. Copies A and B outvote every result of C in that time,
  so only C's core disagreement count could show it, by a few cycles. The bench bounds
  that count from below only, since the count after a freeze depends on when each unit's
  gate next opens.

The draw of commit c3d8b86's RTL (29 of 30 caught with one proved equivalent, and 19
of 20, which passes) leaves the two survivors listed first above. Its first run, on that
RTL before the ``ecc`` run had its address-column case with the three upper syndrome
bits set, also left copy C's SEC-DED test of the syndrome's upper half with its
weight-three exclusion stuck at 1, which takes 1110000 and the weight-five syndromes
with that upper half for corrected words. The case with 1110000 catches it (the second
run of the check no longer lists it): there copy C alone takes the load as good while A
and B trap, which copy C's disagreement counters can show.

The draw of commit f59ee44's RTL (29 of 30 with two proved equivalent, and 19 of 20,
which passes) leaves the two survivors listed first above. Before ``xbus`` had its CSR
accesses behind an unmapped load and store, it also left the W-trap term of
``csr_write_o`` stuck at 1 in copy C, since no run had a CSR write in M1 in the cycle of
a trap from W. Copy C alone then writes ``mscratch``, and its core disagreement count
shows it. The same term of ``mret_o`` makes no difference, because the trap rewrites
both mstatus bits that mret sets in that cycle.

These survivors of the draw of commit c52371d are now caught:

- The timer gate enable stuck at 1 in copy A, and UART1's ``busy`` stuck at 1 in copy C.
  A gate that opens too often heals a stale copy at once, and ``inject`` sees the
  peripheral counter stop at the freeze length.
- The ``spi_miso`` sampling stage of copy C held low in the boot command phase. Its last
  command-phase sample is the first data bit, which is 0 in every valid image. The
  ``inject`` boot therefore starts with a set bit and freezes A, whose low sample then
  decides the vote.
- A constant bit of the compare that Yosys builds for the SYSTEM opcode in copy A's
  ``rs1_used`` decode (``keelson_core_decode.sv`` line 227). CSR instructions then never
  use rs1, so copy A alone takes a ``csrrw`` with x16 as legal, and ``xbus`` now runs one.

Scan on the placed netlist
--------------------------

The scan chains are stitched at placement. Two scripts simulate the netlist written from
the placed database, in Verilator with cells from the kit's Liberty, each run starting
every flop from another random state:

- ``scripts/scan_shift_sim`` shifts random patterns through all four chains (three random
  starts). It fails on a netlist with one scan input moved.
- ``scripts/scan_capture_sim`` (``make scan-capture-sim``, ``NETLIST`` optional) traces the
  chains in the netlist, loads a random pattern, pulses one capture clock with scan
  enable (``gpio[8]``) low and ``test_mode`` high, and unloads while it loads a second
  pattern, which must then come back whole in a plain unload. In its copy of the netlist
  the functional enable of copy A's timer gate in the periphery is tied to 0 and that of
  copy B's to 1. Each of the 67 flops behind copy A's gate must unload the bit loaded into
  it, and at least one of the 67 behind copy B's must unload a captured bit (second
  review, case 5). In three random starts 14, 20 and 19 of them did. The check fails on a
  netlist in which copy A's gate has its test enable on ``test_mode``, the wiring before
  finding 16 of the design review: 17 of the 67 flops then took the capture.

Power on the netlist
--------------------

``scripts/power_ratio`` runs ``workload``, ``idle`` and ``partial`` on a Verilator build
of a netlist (cells from the kit's typical Liberty, the own clock-gate model, the SRAM
model, own pad models, since the kit's inout pads stop Verilator). Verilator stops with
an internal error whenever it traces this netlist with the bench, so counters bound to
the netlist, one for every 64 nets, count each net's toggles and high time from the
first falling clk edge after the bench prints a run's ``_start_ns`` figure to the first
after its ``_end_ns``. The counts are set in OpenROAD at the typical corner, and the
check fails unless idle is at most 15% and partial load at most 40% of the workload's
standard-cell power, or when a run fails, an activity file is missing or short, or a
count cannot be read. The same activity feeds ``scripts/ir_map``.

Clock structure
---------------

- ``scripts/check_clock_roots`` traces the clk pad's core-side net of a netlist to four
  root cells, one for each of trees S, A, B and C, and checks that no cell reaches
  registers of two trees (second review, case 3). It passes on the synthesized and placed
  netlists, and fails with delay line B fed from root A, or on a stock tree with one root.
- ``scripts/check_clock_offsets`` gives the copy offsets, the window edges and the skew of
  each tree at all three corners (first review, finding 4). It waits for the project's
  clock tree; on a stock throwaway tree it fails, as it should, since that tree balances
  no gated branch.

Cases from the model checking
-----------------------------

The Keelson-MCU model-checking note proposes a directed case for each counterexample of
its two models. All seven are in the runs:

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Where it is tested
   * - Store between a scrub read and its write-back
     - ``ecc``, by the store sweep (best effort, as noted above)
   * - Partial store onto an uncorrectable word
     - ``ecc`` (a byte store into an uncorrectable word faults and writes nothing)
   * - Fetch waiting in a read register during a load-use stall
     - ``review`` (load-use stalls on IMEM loads with the scrubbers every 16 cycles)
   * - Instruction buffer overflow behind a DIV
     - ``review`` (a DIV, a MUL and a bus load at XBUS_WAIT 0xFF, each followed by eight
       increments, at each of the eight bank offsets; increments and ``minstret`` against
       the model)
   * - Fetch granted in the redirect cycle decoded in place of the target
     - ``review`` (taken ``beq``, ``jal`` and ``jalr`` over six marks at each bank offset,
       plain and held in X behind a byte store to DMEM and to the SRAM)
   * - Consumer of a bus load released while the load is still in M2
     - ``review`` (bus loads at XBUS_WAIT 0xFF used at once, one instruction behind and as
       store data, and a DMEM load held in X behind a byte store)
   * - Instruction issued behind a deciding branch acting in X
     - ``review`` (the first mark behind each taken ``beq``, ``jal`` and ``jalr``), and the
       core unit test (a CSR write, store, load, faulting load, MUL and ``ecall`` behind a
       taken branch or jump, a store behind ``jalr``, behind ``mret`` and behind a branch
       held in X by a byte store, with ``minstret`` counted across them)

In a trace of the ``review`` run all three situations occur at every offset. The buffer
fills to four entries with nothing in F2 or F3 and F1 stopped behind each DIV, MUL and
bus load. F1 is granted a fetch in every cycle in which a taken branch redirects, and
each of those answers is dropped in F3. Each consumer of a bus load waits in D through
the 108 cycles of the bus access and then while its load is in M2.

D may issue the first mark behind a taken branch in the cycle of the branch's decision,
and X must then drop it, so the marks check the wrong-path kill as well. No later mark
can be issued, since D issues nothing in the redirect cycle.
