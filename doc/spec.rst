Keelson-MCU specification
=========================

Keelson-MCU is a radiation-tolerant RV32EM microcontroller for small satellites. Every
flop of its clocked function is held in three copies (A, B and C) that each load the
majority of all three, so an upset heals at the flop's next enabled clock. Its 8 KB of
instruction memory and 4 KB of data memory sit in twelve 256x48 SRAM macros behind the
voters, protected by SEC-DED check bits that also cover the word's address, and scrubbed
in the background. The chip is one flat level, ``keelson``, in IHP SG13G2, with 77 pads,
and runs at 133 MHz (7.518 ns) at the slow corner (1.08 V, 125 C).

What the ports, registers and memory map do is in the Keelson-MCU interface note. This
note gives the structure behind them.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_pads``
     - ``keelson_pads``
     - none
     - Every pad cell, the output voters at the pads, the scan pin multiplexers
   * - ``u_clocks``
     - ``keelson_clocks``
     - clk
     - Root buffers, delay lines, copy gates, reset glitch filters
   * - ``u_copy_a``, ``u_copy_b``, ``u_copy_c``
     - ``keelson_copy``
     - trees A, B, C
     - The whole clk-domain function, one copy each
   * - ``u_shared``
     - ``keelson_shared``
     - tree S
     - Macros with pin voters, read registers and BIST compare, BIST engine,
       disagreement detectors, injection control, clk side of the ring handshakes
   * - ``u_ring``
     - ``keelson_ring``
     - rclk
     - Ring shift register and handshakes
   * - ``u_tap``
     - ``keelson_tap``
     - tck
     - JTAG TAP

Inside each copy:

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Band set
     - Contents
   * - ``u_core``
     - ``keelson_core``
     - north
     - Fetch with instruction buffer, decode, register bank with voted read ports,
       execute with ALU, MUL and DIV, CSRs, interrupts and WFI, register-bank refresh
   * - ``u_memctl``
     - ``keelson_memctl``
     - south
     - Load/store datapath M1 to M3, bank arbitration and requests, bank multiplexers,
       SEC-DED, read-modify-write, pin echo check, zero-fill, both scrubbers, memory
       control registers
   * - ``u_periph``
     - ``keelson_periph``
     - south
     - I/O strobe, prescaler and refresh tick, external bus controller, SPI boot loader,
       timer, watchdog, UART0, UART1, GPIO, system registers
   * - ``u_reset_sync``
     - ``keelson_reset_sync``
     - copy tree
     - Two-flop release of the copy's reset

Triple redundancy
-----------------

Every clk-domain flop of a copy belongs to a unit. A unit keeps its flops in one vector,
``state_q``, and exports it as ``state_o``. It receives the same vector of the other two
copies as ``peer0_i`` and ``peer1_i``, and its next-state logic reads only the voted
vector, ``maj(state_q, peer0_i, peer1_i)``, from ``keelson_voter``. The default next
value of every flop is its voted value, so whenever a unit's clock gate opens, a flop
that was upset takes the majority again. Each copy has its own voters, and synthesis
must keep them and the copies apart.

A bit voter is an XOR of two inputs driving the select of a two-input multiplexer: where
the two agree they pass, otherwise the third input decides. The third input reaches the
output through the multiplexer's data pin only, about 0.3 ns faster at the slow corner
than the two compared inputs, so it takes the copy that launches last. In copies A and
B that is copy C's vector (``peer1_i``); in copy C it is its own ``state_q``, and the
voter compares A with B (parameter ``OWN_LAST``). The majority is the same either way.

The first stage that samples a pad input or a synchronizer input is voted like any
other flop, but it is kept at the low end of the unit's vector (its lowest
``SAMPLE_W`` bits) so that the detectors can leave it out: the copies sample 0.5 and
1.0 ns apart and may disagree there legitimately.

The 15 x 32 register bank is the exception. Each copy keeps its own bank, writes it with
the voted write-back value, and votes each read port after its read multiplexer, with
the two peers' read-port values (``rf_rdata_o``, ``rf_peer0_i``, ``rf_peer1_i``).

Not triplicated: the macros, the voters at their pins, the read register beside each
macro and the pin echo register, because SEC-DED and the echo check catch a single upset
there; the BIST engine, the BIST compare beside each macro, detectors and counters,
because they do not carry the function;
the ring and the TAP, which are test and monitor ports.

A slow refresh tick (one cycle in every 65,536, from the prescaler block) opens every
unit clock gate for one cycle, so that flops whose function rarely writes them reload
their voted values, and the core rewrites one register-bank entry with its voted value
on each tick, in turn. An upset in a held flop therefore lasts at most 65,536 cycles,
and one in the register bank at most 15 x 65,536 cycles (7.4 ms).

Clock gates
-----------

Every unit has its own gate (``keelson_clock_gate``, sg13g2_slgcp_1) below its copy
gate, enabled from voted state whenever any of its flops may change, and on the refresh
tick. The gates' test enable is scan enable (``test_mode`` and ``gpio[8]``), not
``test_mode`` alone, so in scan capture each gate follows its functional enable and a
stuck enable is observed.

Unit interfaces inside a copy
-----------------------------

All signals are active high unless named ``_n``. "Cycle R" is the cycle in which a
request is presented; the macros take their pins at the end of cycle R.

Common to ``keelson_core``, ``keelson_memctl`` and ``keelson_periph``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk_i``
     - in
     - The copy's tree (after its copy gate)
   * - ``rst_ni``
     - in
     - The copy's reset, asynchronous assert, synchronous release
   * - ``scan_en_i``
     - in
     - Test enable of every clock gate
   * - ``refresh_i``
     - in
     - Refresh tick (``keelson_periph`` drives it)
   * - ``state_o``, ``peer0_i``, ``peer1_i``
     - out, in, in
     - Own flops and the peers' flops, width ``STATE_W`` from the unit's package
       (``keelson_core_pkg``, ``keelson_memctl_pkg``, ``keelson_periph_pkg``), of which
       the lowest ``SAMPLE_W`` bits are first sampling stages

Fetch, ``keelson_core`` to ``keelson_memctl``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``fetch_req_o``
     - core out
     - Fetch request in cycle R (F1), from voted state
   * - ``fetch_addr_o[12:2]``
     - core out
     - IMEM word address
   * - ``fetch_gnt_i``
     - core in
     - The request is accepted in cycle R (same cycle)
   * - ``fetch_rvalid_i``, ``fetch_rdata_i[31:0]``, ``fetch_err_i``
     - core in
     - In cycle R + 2 (F3): the corrected word, or an uncorrectable word. The core must
       take it in that cycle, whatever it stalls
   * - ``fetch_raw_i[31:0]``, ``fetch_suspect_i``
     - core in
     - With ``fetch_rvalid_i``: the data bits before correction, and a non-zero syndrome
       (a corrected or an uncorrectable word)

The core tracks its own requests in flight, and drops answers for fetches that a
redirect made stale. It never requests more than its instruction buffer can hold.

Data, ``keelson_core`` to ``keelson_memctl``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``lsu_req_o``
     - core out
     - A load or store in M1 (cycle R), aligned (the core raises misaligned exceptions)
   * - ``lsu_we_o``, ``lsu_size_o[1:0]``, ``lsu_unsigned_o``
     - core out
     - Store, size (0 byte, 1 halfword, 2 word), zero-extend a load
   * - ``lsu_addr_o[31:0]``, ``lsu_wdata_o[31:0]``
     - core out
     - Byte address and rs2 as read (the memory controller places the bytes)
   * - ``lsu_region_o``
     - core out
     - Region of the address (IMEM, DMEM, external memory, peripherals, memory
       controller registers), decoded in X and carried in M1. X compares the upper bits
       of the base register for each step of -1, 0 or +1 that the immediate can make on
       bits 31:11, and the carry into bit 11 and the immediate's sign select one, so the
       decode does not wait for the 32-bit sum
   * - ``lsu_status_i``, ``xbus_done_i``
     - core in
     - The controller's voted read-modify-write phases, bank read in M2 or M3, zero-fill
       or boot write, and the bus controller's done flag
   * - ``lsu_gnt_o``
     - core out
     - The access is accepted in this cycle. Until then M1 holds and every stage behind
       it stalls. An external bus or peripheral access is granted in the cycle that it
       completes; a read-modify-write in the cycle of its write. The core and the
       load/store unit evaluate the same grant function from the same voted inputs, so
       the hold does not wait for the controller, and the bench checks that both agree
   * - ``lsu_rvalid_i``, ``lsu_rdata_i[31:0]``, ``lsu_err_i``
     - core in
     - In cycle R + 2 (M3), after every accepted access: load data aligned and extended,
       and an access fault (bad address, sub-word store to a peripheral, uncorrectable
       word). Stages M2, M3 and W never stall

Control:

.. list-table::
   :header-rows: 1

   * - Port
     - From, to
     - Meaning
   * - ``irq_timer_o``, ``irq_external_o``
     - periph to core
     - Machine timer and external interrupt levels
   * - ``irq_pin_fault_o``
     - memctl to core
     - One-cycle pulse of a pin echo mismatch (mip bit 16 is set by it and cleared by
       writing mip, or by a trap taken for it)
   * - ``run_o``
     - periph to core
     - Boot is done; the core starts fetching at 0 in the next cycle
   * - ``zerofill_done_o``
     - memctl to periph
     - Zero-fill ended; the boot loader starts
   * - ``boot_we_o``, ``boot_addr_o[12:2]``, ``boot_wdata_o[31:0]``
     - periph to memctl
     - Boot loader write of one IMEM word, served in the same cycle at the highest
       priority after zero-fill
   * - ``boot_done_o``
     - periph to memctl
     - Scrubbers may start
   * - ``preg_req_o``, ``preg_we_o``, ``preg_addr_o[10:2]``, ``preg_wdata_o[31:0]``
     - memctl to periph
     - Peripheral register access in M1 for offsets 0x000 to 0x5FF and 0x700 to 0x7FF
       (0x600 to 0x6FF are the memory controller's own)
   * - ``preg_rdata_i[31:0]``
     - periph to memctl
     - Read data in the cycle after ``preg_req_o``, from a register
   * - ``xbus_req_o``, ``xbus_we_o``, ``xbus_size_o[1:0]``, ``xbus_addr_o[31:0]``, ``xbus_wdata_o[31:0]``
     - memctl to periph
     - External access; held until done
   * - ``xbus_done_i``, ``xbus_rdata_i[31:0]``, ``xbus_err_i``
     - periph to memctl
     - One-cycle completion with read data (bytes in the positions of the word address)
       and an uncorrectable halfword
   * - ``bus_idle_o``
     - periph
     - No external bus cycle in progress (the watchdog's reset waits for it)

Copy to shared and pads
-----------------------

.. list-table::
   :header-rows: 1

   * - Port of ``keelson_copy``
     - Dir
     - Meaning
   * - ``bank_men_o[11:0]``, ``bank_wen_o[11:0]``, ``bank_addr_o[11:0][7:0]``, ``bank_wdata_o[11:0][38:0]``
     - out
     - The copy's request to each macro in cycle R (IMEM banks 0 to 7, then DMEM 0 to 3),
       from ``u_memctl``; voted at the macro's pins
   * - ``bank_rdata_i[11:0][38:0]``
     - in
     - Each macro's read register, valid in cycle R + 2 after a read in cycle R
   * - ``bank_echo_i[11:0][9:0]``
     - in
     - Each macro's pins {MEN, WEN, ADDR} as registered at the end of cycle R, seen in
       cycle R + 1 and compared by ``u_memctl`` with its own request of cycle R
   * - ``status_o``
     - out
     - Voted status for the ring snapshot: the counts, RESET_CAUSE, BOOT_DONE,
       PRESCALE, SCRUB_CTRL, XBUS_WAIT (layout as the ring frame bits 32 to 383 that
       come from the copies)
   * - ``ring_clear_i``
     - in
     - One-cycle CLEAR from a ring update (tree S), clears the memory and bus counts
   * - ``wdog_reset_o``
     - out
     - The watchdog's reset request, raised only while the bus is idle
   * - pad outputs and enables, pad inputs
     - out, in
     - From ``u_periph``, registered on the I/O strobe; voted in ``keelson_pads``

The pin voters, read registers and echo registers sit in each macro's bank wrapper in
``u_shared``, on tree S. A read register loads only at the end of the cycle after its
macro was read, through its own clock gate.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F1
     - Next PC (voted); IMEM bank (word address bits 2:0) and row to the macros
   * - F2
     - IMEM access; read register beside each macro
   * - F3
     - Bank multiplexer on a one-hot bank select decoded in F2, SEC-DED into the
       instruction buffer (4 entries per copy), source fields of the next head from the
       uncorrected bits
   * - D
     - Decode, register bank read through voters, bypass selection for older results
   * - X
     - ALU, branch resolution, one-cycle bypass from X/M1 through the voter, MUL and DIV
       iteration, CSR read
   * - M1
     - Data address (voted) to a DMEM or IMEM bank, the bus controller or a peripheral;
       CSR write and the mstatus update of mret
   * - M2
     - DMEM access; read register beside each macro
   * - M3
     - Bank multiplexer on a one-hot bank select decoded in M2, SEC-DED, alignment,
       extension
   * - W
     - Register bank write

The M3 bank select is held in three equal registers of 12 bits, each of which selects 13
of the word's 39 bits, so no voted select bit drives a buffer tree. Each upper bit of a
load's result is one AND-OR of its data bit and the extension, with selects from the
registered size, and W's multiplexer is the last gate ahead of ``w_result``.

A dependent ALU instruction issues in the next cycle. A load's result reaches X four
cycles after the load was in X (load-to-use of four cycles). A taken branch or jump
takes six cycles, and a CSR write two, from the instruction's X to the next
instruction's X. MUL takes 32 / ``MUL_BITS`` cycles in X (16 with the default of 2), DIV
and REM 33. Sub-word stores to IMEM or DMEM are
read-modify-write and stall M1 for three cycles.

A read register is valid only in the cycle after its access, since the next access to
that bank overwrites it, so each copy holds every fetched word in its own instruction
buffer. F3 always takes its word into the buffer in cycle R + 2, or drops it if a
redirect made it stale; the read register is never read later. F1 requests only while
the buffer entries (D's included), the live fetches in F2 and F3, and the new one come to
at most four, with no credit for D issuing in the same cycle; in steady flow this still
allows one fetch a cycle.

A redirect (taken branch or jump, trap, mret, fence.i) is decided in X and registered
with its target. Fetch and D act on it in the next cycle, the redirect cycle, so no path
from the X operands, the bypass, the adder or the branch comparison reaches fetch or the
issue in D. An instruction decides a redirect in every cycle that it is in X, from its
first cycle there up to the one in which it leaves, so the decision does not wait for
the memory grant of the instruction in M1. At the end of each redirect cycle the buffer
is emptied, F3's word is dropped, and every fetch granted up to and including that cycle
is stale, including the one F1 is granted in the redirect cycle, since ``fetch_req_o``
comes from voted state. Only the last redirect counts, and X keeps the operands of a
waiting jump, so every redirect of one instruction has the same target.

D issues nothing in a redirect cycle. The instruction that D issued in the cycle of the
decision enters X in the redirect cycle and is dropped there. It writes no register or
CSR, makes no memory request, starts no MUL or DIV, takes no trap or interrupt and is not
counted in minstret. An instruction that was already in X before the redirect cycle is
the deciding one, still waiting for M1, and stays. A misaligned jump target, branch
target or load or store address is registered with its instruction into M1, which
traps from there one cycle later, makes no memory request and writes no register. A
branch to a misaligned target traps from M1 only if it was taken, which the registered
redirect shows in that cycle. It was counted in minstret as it left X, and its trap
cancels that count. The check never holds X back, so the adder and the branch comparison
stay out of the trap decision, the CSR writes, the retirement count and the advance of X. D adds branch and jump offsets to the
eleven word-address bits of the decode address only, since any instruction that D
decodes lies in IMEM, below 0x2000.

The upper decode bits (31:14) are zero while fetch is inside IMEM. After a redirect
outside IMEM, where every word that D decodes is a fetch fault, they come from the upper
target bits, which then hold until the next redirect. These bits load for every trap
and for every jump, branch, mret and fence.i in X, whether it redirects or not, since no
live branch reaches X while fetch is outside IMEM. The branch condition therefore stays off
their enable, which it had made 2.1 ns late at t22.

A CSR instruction reads its CSR in X and writes it in M1, from the value read and the
operand (rs1 or the immediate), both registered with the instruction. D holds the next
instruction while a CSR write is in X, so that instruction reaches X one cycle later and
sees the write: the value, the trap vector, mepc for mret, and mstatus.MIE and mie for an
interrupt. mret also updates mstatus from M1; the instruction behind it is dropped in X
anyway. A trap from W drops a CSR write or mret in M1. The minstret count of an
instruction is pending from its first cycle in M1, where a flag registered as it leaves
X marks it, and every read adds it. No path from the advance of X, the memory grant or
the counters' pending count reaches a CSR flop, which put 634 CSR endpoints up to 1.9 ns
late at t22.

D reads the register bank with source fields that the fetch unit registers for the next
head of the buffer, so the read does not wait for the head multiplexer. The hazard check
in D uses the same registered fields and three registered flags (rs1 used, rs2 used,
MUL or DIV), which fetch takes from the opcode, funct3 and funct7 alone. They equal the
decoder's for every instruction that decodes without an exception. An illegal
instruction may therefore wait in D for a source that the decoder would drop, and then
traps as usual.

An answer that becomes the next head in its own cycle (into an empty buffer, or as the
last entry leaves) gives these fields from its uncorrected bits, which keeps the
correction off the path from the voted bank select in F3. If its syndrome was not zero,
D sees no head for one cycle while fetch takes the fields again from the buffer entry,
so a corrected or uncorrectable instruction fetched this way issues one cycle late. A
word that waits in the buffer before it becomes the head costs nothing. A redirect
clears the held cycle.

The voted read value is the latest input of D, since it comes through the read
multiplexer and the next copy's port voter. D therefore forms every other operand source
(an older result, zero, the PC, an immediate, or the operand that a held X keeps) into one
value and one select for each of the D/X operand registers, and the read value passes a
single multiplexer into them. When it passed the whole bypass priority, paths from the
read address were 0.84 ns late (t57).

D holds a consumer of a load while the load is in X, M1 or M2, not for a fixed count, so
a load held in M1 by a bus access keeps its consumer waiting. With no holds this gives
four cycles from load to use; the rule applies to store data too. A MUL or DIV whose
operand comes from the instruction directly ahead, or from a load then in M3, issues one
cycle later, so a chain of dependent MULs takes 32 / ``MUL_BITS`` + 1 cycles each.

The multiply and divide state is loaded as the instruction enters X, with b in the low
register and the high register, step count and done flag cleared, so every multiply
cycle in X is the same step on the voted state. Only a divide reads X's first-cycle
flag, to take the magnitude of its dividend.

The register-bank refresh reads its entry through port 0 in the cycle after the tick,
whether or not W writes back in that cycle, which stalls D for that cycle only if D reads
rs1. The voted value is kept in a register and written back in a later cycle with no
write-back. A write-back to the same entry in the cycle of the read or in between ends
the refresh of that entry, since it writes a voted value itself.

Memories
--------

The twelve macros are RM_IHPSG13_1P_256x48_c2_bm_bist. Bits 47:39 are unused with write
mask 0; A_DLY and B_DLY are tied to 1. A macro is enabled (A_MEN) only in a cycle that
accesses it, and its read enable (A_REN) only in a read.

After every clk-domain reset the zero-fill sequencer writes the zero word of its row
(data 0 with the check bits of its address) to every row of all twelve macros in
parallel, 256 cycles, before the boot loader starts.

A byte or halfword store to IMEM or DMEM is a read-modify-write. Its read goes to the
bank in cycle R like a load's. When the word is in M3, in R + 2, the load/store unit
merges the store's bytes into the corrected word and registers the result together with
a flag for an uncorrectable word. The write goes out in R + 3 with check bits encoded
from the registered word, as for a word store, and the store is granted in that cycle.
The bank is locked against fetch and the scrubbers in R + 1 and R + 2, and M1 holds the
store throughout, so no other master reaches the bank between the read and the write.
Registering the merged word keeps the SEC-DED of the M3 word away from the macro pins.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Bank
     - Load/store unit
     - M1
   * - R
     - none
     - Read
     - Read granted like a load's
     - Held
   * - R + 1
     - ``rmw_wait``
     - Locked
     - Read in M2
     - Held
   * - R + 2
     - ``rmw_merge``
     - Locked
     - Read in M3 and counted, merged word into ``write_data``, ``rmw_abort`` taken
       for an uncorrectable word
     - Held
   * - R + 3
     - ``rmw_write``
     - Write, with WEN low after ``rmw_abort``
     - Store granted
     - Granted
   * - R + 5
     -
     -
     - Store access fault in M3 after ``rmw_abort``
     -

Each memory has its own scrubber in each copy. Once boot is done the scrubbers read one
word every 2^k cycles, from one shared interval counter, in row order across the banks,
at the lowest priority. A scrub read goes through the load/store path, so it takes a
cycle in which M1 starts no access and the bank is free. Its answer is checked in M3 two
cycles later, and the scrubber keeps its position on the word until it is done.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Scrubber
     - Bank
   * - S
     - Read granted, cancel cleared
     - Read
   * - S + 1
     - A write to the word sets cancel
     -
   * - S + 2
     - Answer in M3 and counted, corrected word into ``write_data``. Cancel is set if the
       word has no single error or is written in this cycle
     -
   * - S + 3
     - Unless cancelled, the write-back goes if the bank is free and no store is in M1.
       If it cannot go, the word is read again later, except when a store writes the
       word in this cycle, which wins the bank and ends the word. In every other case the
       scrubber moves to its next word
     - Write-back

``write_data`` is the one-word buffer of the load/store unit. Both writes load it in the
cycle their read is in M3 and use it only in the next cycle, and only one read is in M3
at a time, so they never need it together. Since the buffer keeps a corrected word for
one cycle, a write-back that cannot go then is read again, and the reread is not counted.
Any write to the word from the cycle after the scrub read up to the write-back's cycle
cancels the write-back.

Corrections and uncorrectable words are counted for every master's read, so a count can
rise by two in one cycle.

Zero-fill starts one cycle after the copy's reset is released, so the macro pins stay idle
in reset and during BIST; loads and stores wait while zero-fill or a boot write runs.

The pin echo check compares each macro's registered enable exactly with every copy's own
request, and the registered WEN and address by parity. That catches any single wrong pin
or a single upset in the echo register; an exact compare of all ten pins would cost about
500 cells a copy. A mismatch raises ``irq_pin_fault_o`` in cycle R + 2 and counts once
for each bank.

The BIST engine drives one port bus to the BIST pins of all twelve macros. Its data is a
single bit, which each bank repeats across the 48-bit word, and the bank ties the BIST
write mask to all ones. A second bus carries the expected value, a compare enable and a
clear to every bank. Each bank compares its own macro's output with the expected value,
keeps its own mismatch registers and fail flag, and returns one fail bit to the engine.
A read taken at edge E is compared in chunks of four bits at E + 1, straight from
``A_DOUT``, and sets the fail flag at E + 2. A new run clears the fail flags one edge
after it starts. Like done, the fail flags are otherwise cleared only by
Test-Logic-Reset, while the mismatch registers are also cleared by ``rst_n``.

Clocks and resets
-----------------

::

  clk pad -+- root S ------------------------------ tree S: shared logic, every macro
           +- root A ------------------ copy gate A - tree A: copy A
           +- root B - delay line 0.5 ns - copy gate B - tree B: copy B
           +- root C - delay line 1.0 ns - copy gate C - tree C: copy C
  rclk pad - tree: ring          tck pad - tree: TAP

Each tree has its own root buffer fed from the clk pad's core-side pin, so a transient
in any one core clock cell reaches one tree only. The roots, delay lines and copy gates
are instantiated in ``keelson_clocks``, placed by script and kept from resizing. A strong
buffer beside each copy gate drives its trunk, and the tree builder works below those.

The builder does not balance gated branches against each other, so a trim stage after it
balances each tree to its own latest branch with short buffer chains, in front of the
unit gates where the branch below a gate allows. The delay lines are then sized (buffers,
ending in a strong cell for the wire to the copy gate) until the trees' mean arrivals are
0.5 ns and 1.0 ns apart, with tree S on tree A. Buffers keep their share of a branch's
delay from the slow to the fast corner, where delay cells would shrink to a third. The
insertion delay counts against every crossing between copies, since 5% OCV applies to
each tree on its own: with copy A at 3.6 ns and copy C at 4.6 ns (t25) it costs about
0.4 ns on a path from C to A.

``rst_n`` reaches each copy and tree S through a glitch filter (the input and a 2 ns
delayed copy of it must both be low) and then the two-flop release synchronizer of that
tree. The watchdog's request, voted over the copies, resets the domain the same way, and
a BIST run holds the copies in reset until the next ``rst_n``. Each copy also gets a
bus-hold reset, which asserts three cycles after its reset, for the flops that drive
``mem_ad`` and ``mem_cb``.

Floorplan
---------

The south edge carries 37 pads of 80 um between two 180 um corners, with a 2 um filler
beside each of its supply pads (nine gaps), behind 70 um bond pads and the 70 um seal-ring
offset, so the die is 2 x (140 + 180) + 37 x 80 + 9 x 2 = 3,618 um wide. The core is
2,880 um wide, centred on the site grid, which leaves about 49 um on each side for the
supply ring.

The core height follows from 52% starting utilization, (standard cells after scan
insertion + macros) / core area, rounded up to whole rows of 3.78 um. The synthesis of
commit 57c3612 gives 1,448,905 um2 of cells after scan and 850,199 um2 of macros, so
the core is 2,299,104 / 0.52 / 2,880 = 1,535 um high, 1,538.46 um in whole rows, and the
die 3,618 x 2,279.34 um (8.25 mm2). The script that computes it runs again whenever the
netlist changes.

- The macros are not rotated. IMEM banks 0 to 3 form a row along the north edge with
  their pins facing south into a 60 um channel, and banks 4 to 7 a second row below it,
  also facing south, towards the copy bands across a 70 um strip. The channel and the
  strip hold the IMEM shared logic of their row (pin voters, read registers, BIST
  compare). The first floorplan mirrored the lower row to face north into a 90 um channel,
  so every net of its pins crossed that row through its three gaps, where global routing
  overflowed after the clock tree (r10); facing south, the IMEM block's overflow in a
  global route at an adjustment of 0.3 fell by a third (t15 against t16).
  DMEM banks 0 to 3 form a mirrored row along the south edge, pins facing north, under a
  40 um strip for the DMEM shared logic, the BIST engine and the detector pipeline. Only
  the two BIST buses and one fail bit per bank run between the engine and the banks.
  Gaps between macros are at least 40 um and line up in both rows.
- A DMEM bank's own cells (pin voters, registers, BIST compare) are fenced at the foot of
  the strip, along its macro's pin edge and across its width. The IMEM banks' cells are
  placed freely: fenced into the channel, every net to them had to pass the lower row's
  three gaps, and global routing overflowed (about 9,900 against 53).
- Between the IMEM block and the DMEM strip the copies sit in fenced bands, two sets of B,
  A, C from north to south: the north set holds ``u_core`` of each copy, the south set
  ``u_memctl`` and ``u_periph``. ``u_memctl`` in the north set cost about 4,200 ns of
  placed TNS and crowded the north bands. Strips of 20 um that hold no copy cell separate
  the bands, so the copies of a flop are at least 20 um apart.
- The ring stands in the pocket east of the IMEM block, the TAP at the east edge, the
  clock roots below the clk pad, each copy gate at the centre of its copy's bands.
- Core supply comes from five VDD and five VSS pads into a TopMetal1 and TopMetal2 ring
  and mesh, Metal5 straps that cross the macros' Metal4 supply pins, and Metal1 rails.
  Signals route on Metal1 to Metal5.

Budgets
-------

Timing at the slow corner, with 5% derates and 250 ps setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Path
     - Launch, capture
     - Logic and wire
   * - X/M1 result, voter, bypass, ALU, X/M1
     - C, A
     - about 5.3 ns (the 1.0 ns offset, skew and derate lost)
   * - Macro clock to read register
     - S, S
     - 5.5 ns access leaves about 1.2 ns
   * - Macro clock, BIST compare, mismatch register
     - S, S
     - three gates after the 5.5 ns access leave about 1.1 ns before wires
   * - Read register, bank multiplexer, SEC-DED, copy flop
     - S, A/B/C
     - about 6.4 ns into A; the load's bank select is voted from C, so it is decoded
       one stage earlier and held one-hot in M3 (three registers of 12 bits)
   * - Voted address to macro pins
     - C, S
     - about 5.5 ns
   * - Unit gate enables
     - C, gate in A
     - about 5 ns
   * - Pad outputs and inputs
     - three cycles, at the pad
     - 22.5 ns less the pad delay and tree latency

Pad paths count from the ``clk`` pad over three cycles, 22.55 ns. An output must reach
its pad 10.0 ns before the third edge, which leaves 12.30 ns after the 0.25 ns
uncertainty for the tree's insertion delay, the register, the pad voter, the wire and the
output pad (about 4.4 ns into 8 pF at the slow corner). An input leaves its pad up to
9.0 ns after the edge and must reach each copy's register before that copy's third
edge. Every pad is driven and sampled by registers of all three copies, and copy A's are
clocked about 0.5 ns before the mean arrival at the pad registers and copy C's about
0.5 ns after it. A copy C output therefore has 0.5 ns less than the mean, and a copy A
input 0.5 ns less. Hold at the pads is checked at the launch edge, so each input must
reach a copy's register after that copy's own clock edge, and hold repair delays the
inputs by about the insertion delay. The tree repair's report gives the worst pad path
of each copy at both corners.

Early-to-late paths need a minimum delay of the offset: 0.5 ns from A into B and 1.0 ns
from A into C, about 0.47 times that at the fast corner plus skew. With 250 ps of skew in
each tree this is one or two delay cells on each cross-voted bit.

Synthesis mapped every adder of the design as a ripple carry, about 2.5 ns for 32 bits
at the slow corner. The ALU, divide and multiply adders are therefore Kogge-Stone adders
built from kit cells (``keelson_adder``, about 1.2 ns), and the multiply terms are
reduced in carry-save form ahead of the one adder.

The static IR drop limit is 2% per rail at 1.25 times full-load power, which is 1.6% at
the power of the sustained workload, since drop is linear in current.

Size
----

The plan counted about 32,000 cells. Synthesis with the copies kept apart gives 92,266
logic cells and 9,509 registers (commit 57c3612, MUL_BITS = 2), about 2,450 flops in each
copy. The difference is the triplication itself: each copy has its own next-state logic,
two voter cells for every flop, and the detectors take two XOR gates for every compared
bit. ``MUL_BITS`` changes the count by under 1,000 cells across its range, so it is set to
2, which comes nearest the plan; a MUL takes 16 cycles.

Test
----

Scan shift: ``test_mode`` = 1, ``gpio[8]`` scan enable, ``clk`` at 20 MHz, four chains
(copy A, copy B, copy C, tree S) stitched in placement order. The ring and the TAP are
tested through their own ports and are not on chains.

Memory BIST: see the interface note, JTAG TAP.
