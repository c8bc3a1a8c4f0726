Keelson-MCU interface
=====================

Keelson-MCU is seen from outside through its 61 signal pads, its memory map and its
registers. This note gives what a board, a program or a test bench observes at each of
them. The internal structure is in the Keelson-MCU specification.

Pads
----

All signal pads are 3.3 V. Outputs drive 16 mA. Every output and output enable is the
majority of the three copies, taken at the pad.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - (clock)
     - 133 MHz system clock, 20 MHz in scan shift
   * - ``rst_n``
     - in
     - async
     - Board reset of the clk domain, active low
   * - ``test_mode``
     - in
     - static
     - 1 selects scan (``gpio[8]`` is then scan enable); 0 in flight
   * - ``rclk``, ``ring_rst_n``
     - in
     - (clock), async
     - Ring clock (25 MHz) and ring reset, active low
   * - ``ring_sel``, ``ring_di``
     - in
     - rclk
     - Ring frame select and serial data in
   * - ``ring_do``
     - out
     - rclk
     - Ring serial data out
   * - ``tck``, ``trst_n``
     - in
     - (clock), async
     - JTAG clock (10 MHz) and TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - tck
     - JTAG mode select and data in
   * - ``tdo``
     - out (tri-state)
     - tck
     - JTAG data out, driven in Shift-IR and Shift-DR only
   * - ``mem_cs_n[1:0]``
     - out
     - clk
     - Chip selects: 0 is the PROM, 1 the SRAM
   * - ``mem_oe_n``, ``mem_we_n``
     - out
     - clk
     - Output and write enables
   * - ``mem_ale``
     - out
     - clk
     - Address latch enable; the board latches ``mem_ad`` on its falling edge
   * - ``mem_a[19:16]``
     - out
     - clk
     - Halfword address bits 19 to 16
   * - ``mem_ad[15:0]``
     - inout
     - clk
     - Halfword address bits 15 to 0 under ALE, then data
   * - ``mem_cb[5:0]``
     - inout
     - clk
     - Check bits of the data halfword
   * - ``spi_cs_n``, ``spi_sck``, ``spi_mosi``
     - out
     - clk
     - Boot flash select, clock and data out (SPI mode 0)
   * - ``spi_miso``
     - in
     - clk
     - Boot flash data in
   * - ``uart0_tx``, ``uart1_tx``
     - out
     - clk
     - UART transmit, idle high
   * - ``uart0_rx``, ``uart1_rx``
     - in
     - async
     - UART receive, synchronized in each copy
   * - ``gpio[8:0]``
     - inout
     - async in, clk out
     - General-purpose I/O; scan ports when ``test_mode`` is 1

The memory bus, SPI, UART and GPIO pads are timed as three-cycle paths of ``clk``: every
register that drives or samples one of these pads updates only on the I/O strobe, which
is asserted in one cycle of every three (a strobe period of 22.5 ns). Inputs are sampled
at the end of a strobe cycle and must be valid 9 ns before that edge at the pad; outputs
are valid at the pad within 10 ns of the strobe period's end. Ring pads are timed against
``rclk`` (16 ns) and JTAG pads against ``tck`` (40 ns).

In scan shift (``test_mode`` = 1) ``gpio[8]`` is scan enable, ``gpio[3:0]`` are the scan
inputs of chains 0 to 3 and ``gpio[7:4]`` their outputs. Chain 0 holds copy A, chain 1
copy B, chain 2 copy C and chain 3 the shared clk-domain flops. ``gpio[8:0]`` keep their
functional meaning when ``test_mode`` is 0.

Resets
------

Each of the three clock domains has its own reset, and a reset of one domain alone
leaves the others running.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves alone
   * - ``rst_n`` low
     - The clk-domain flops of the copies and of tree S: pipeline, memory controller,
       peripherals, injection control, disagreement counters, the MBIST hold
     - Ring registers (rclk), TAP and BIST status (tck), a ring snapshot already taken,
       the memory contents until zero-fill runs
   * - Watchdog expiry
     - As ``rst_n``, but only once the access in progress has ended with all its bus
       cycles, and RESET_CAUSE records it
     - Ring, TAP, disagreement counters
   * - ``ring_rst_n`` low
     - The ring's shift register and handshake (rclk domain) only
     - Everything else, including the write fields of an update already sent
   * - ``trst_n`` low (or TAP in Test-Logic-Reset)
     - TAP registers; aborts a running BIST and holds the BIST engine and its outputs
       in reset
     - The clk domain

``rst_n`` is asserted asynchronously through a glitch filter in front of each
synchronizer: the pin and a copy of it delayed by four delay cells must both be low. The
delay is about 2.4 ns at the slow corner, 1.5 ns typical and 1.0 ns at the fast corner,
so a low pulse under 1 ns resets no tree at any corner. Release is synchronous: tree S
releases through the majority of three synchronizers, and each copy then through two
flops of its own tree.

A board ``rst_n`` returns ``mem_cs_n``, ``mem_oe_n``, ``mem_we_n`` and ``mem_ale`` to
inactive at once, and keeps driving ``mem_ad`` and ``mem_cb`` with their last values for
three more cycles, so that a write in flight does not see floating data.

After every clk-domain reset the sequence is: reset release, zero-fill of all twelve
macros (256 cycles), SPI boot, core start at address 0x0000_0000. No port accepts a
transfer while the logic behind it is in reset: while the clk domain is in reset or
zero-fill, the ring's capture returns a frame with VALID = 0 and its update is dropped,
an MBIST start request is ignored until zero-fill has ended, and every bus strobe stays
inactive. The first access after a reset ends is served normally.

Memory map
----------

.. list-table::
   :header-rows: 1

   * - Region
     - Base
     - Size
     - Access
   * - IMEM
     - 0x0000_0000
     - 8 KB
     - fetch, load, store (8 banks, bank = word address bits 2:0)
   * - DMEM
     - 0x1000_0000
     - 4 KB
     - load, store (4 banks, bank = word address bits 1:0)
   * - PROM (``mem_cs_n[0]``)
     - 0x2000_0000
     - 2 MB
     - load, store
   * - SRAM (``mem_cs_n[1]``)
     - 0x3000_0000
     - 2 MB
     - load, store
   * - Peripherals
     - 0x4000_0000
     - 2 KB
     - word load and store only

Instructions are fetched from IMEM only; a fetch elsewhere raises an instruction access
fault. Any other address raises a load or store access fault. A byte or halfword store to
the peripheral region raises a store access fault, and a byte or halfword load returns
the addressed part of the register. Reserved register addresses read zero and ignore
writes. Misaligned accesses raise the misaligned exceptions.

A store to IMEM is seen by a later fetch only after ``fence.i``, which empties the fetch
stages and the instruction buffer.

Registers
---------

All registers are 32 bits, at the peripheral base plus the offset. Bits not listed read
zero. RW fields take writes; W1C bits are cleared by writing 1.

System, base 0x4000_0000
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - SYS_ID
     - 31:0 RO
     - 0x4B45_4C31
     - Part identifier
   * - 0x04
     - RESET_CAUSE
     - 0 RO pin, 1 RO watchdog
     - see text
     - Cause of the last clk-domain reset; exactly one bit is set. A BIST hold leaves
       it unchanged
   * - 0x08
     - BOOT_STATUS
     - 0 RO done, 15:8 RO failed attempts, 27:16 RO words loaded
     - 0
     - Boot loader result
   * - 0x0C
     - PRESCALE
     - 15:0 RW
     - 132
     - The prescaler tick comes every PRESCALE + 1 cycles (1 MHz after reset); a write
       restarts the count

Timer, base 0x4000_0100
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - TIMER_COUNT
     - 31:0 RW
     - 0
     - Counts up by one on each prescaler tick while enabled, wrapping
   * - 0x04
     - TIMER_COMPARE
     - 31:0 RW
     - 0xFFFF_FFFF
     - Machine timer interrupt (MTIP) while enabled and COUNT >= COMPARE (unsigned)
   * - 0x08
     - TIMER_CTRL
     - 0 RW enable
     - 0
     -

A software write to TIMER_COUNT in the cycle of a tick wins over the increment.

Watchdog, base 0x4000_0200
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - WDOG_CTRL
     - 0 RW enable
     - 0
     - Once set, it stays set until the next clk-domain reset. While disabled, a RELOAD
       write also loads COUNT
   * - 0x04
     - WDOG_RELOAD
     - 23:0 RW
     - 0xFF_FFFF
     - Written only while disabled; later writes are ignored
   * - 0x08
     - WDOG_KICK
     - 31:0 WO, reads 0
     -
     - Writing 0x0000_A5C3 reloads the counter; other values are ignored
   * - 0x0C
     - WDOG_COUNT
     - 23:0 RO
     - RELOAD
     - Counts down by one on each prescaler tick while enabled

On a tick that takes the count from 1 to 0, or finds it at 0, the watchdog expires and
requests a clk-domain reset. The expiry is not cancelled by a later kick. No new access
starts once it has expired, and the request waits until the access in progress has ended
with all its bus cycles, then resets the domain exactly as ``rst_n`` does and sets
RESET_CAUSE.watchdog.
A kick in the same cycle as the expiry wins.

UART0 and UART1, base 0x4000_0300 and 0x4000_0400
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both UARTs send and receive 8 data bits, no parity, one stop bit, least significant bit
first. A bit lasts DIVISOR strobe periods (3 x DIVISOR cycles).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - UART_DATA
     - 7:0 RW
     - 0
     - Write: byte to send into a one-byte holding register, taken only while TX_READY.
       Read (a load of any size at offsets 0x00 to 0x03): received byte, clears RX_VALID
   * - 0x04
     - UART_STATUS
     - 0 RO TX_READY, 1 RO TX_IDLE, 2 RO RX_VALID, 3 W1C RX_OVERRUN, 4 W1C RX_FRAME
     - 0x3
     - TX_READY: holding register empty. TX_IDLE: nothing held or sending. A byte
       received while RX_VALID is set is lost and sets RX_OVERRUN; a byte whose stop bit
       reads low is kept and sets RX_FRAME
   * - 0x08
     - UART_DIVISOR
     - 15:0 RW
     - 38
     - 116,667 baud at 133 MHz after reset; values under 4 act as 4
   * - 0x0C
     - UART_IRQ_ENABLE
     - 0 RW RX_VALID, 1 RW TX_READY
     - 0
     - Enables for the external interrupt

The receiver samples ``uart*_rx`` through a two-flop synchronizer on the strobe, detects
the start bit's falling edge, and takes each bit at its middle. The receiver takes frames
whose bit time is within 1.5 % of DIVISOR strobe periods. A read of UART_DATA in
the same cycle as a new byte arrives returns the old byte and leaves RX_VALID set with the
new one.

GPIO, base 0x4000_0500
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - GPIO_OUT
     - 8:0 RW
     - 0
     - Output values
   * - 0x04
     - GPIO_OE
     - 8:0 RW
     - 0
     - 1 drives the pad
   * - 0x08
     - GPIO_IN
     - 8:0 RO
     -
     - Pad values through a two-flop synchronizer sampled on the strobe
   * - 0x0C
     - GPIO_IRQ_ENABLE
     - 8:0 RW
     - 0
     - Rising-edge interrupt enables
   * - 0x10
     - GPIO_IRQ_PENDING
     - 8:0 W1C
     - 0
     - Set by every rising edge of GPIO_IN, whatever the enables, which only mask the
       interrupt; an edge in the cycle of a clearing write stays pending. The synchronizer
       resets to ones, so a pin high at reset gives no edge

Outputs change at the next strobe after the write.

Memory control, base 0x4000_0600
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - SCRUB_CTRL
     - 4:0 RW k, 8 RW enable
     - k = 12, enable = 1
     - The scrubbers read one word every 2^k cycles from one shared interval counter
       (IMEM first when both are due, and DMEM waits while IMEM waits for its bank); a
       k outside 4 to 20 is stored as the nearer limit
   * - 0x04
     - IMEM_CORRECTED
     - 15:0 RO, write clears
     - 0
     - Single errors corrected in IMEM, by any master, saturating
   * - 0x08
     - IMEM_DOUBLE
     - 15:0 RO, write clears
     - 0
     - Uncorrectable words found in IMEM, saturating
   * - 0x0C
     - DMEM_CORRECTED
     - 15:0 RO, write clears
     - 0
     - As IMEM_CORRECTED, for DMEM
   * - 0x10
     - DMEM_DOUBLE
     - 15:0 RO, write clears
     - 0
     - As IMEM_DOUBLE, for DMEM
   * - 0x14
     - ECC_INJECT
     - 6:0 RW mask, 31 RW armed
     - 0
     - While armed, the next word or partial store that writes IMEM or DMEM has its check
       bits XORed with the mask, and armed clears; the mask keeps its value (boot and
       scrub writes are not touched)
   * - 0x18
     - ERROR_ADDR
     - 31:0 RO
     - 0
     - Byte address (bits 1:0 zero) of the last uncorrectable IMEM or DMEM word met by a
       fetch, load or partial-store
       read (a load wins over a fetch in one cycle; the scrubber does not set it)
   * - 0x1C
     - PIN_FAULTS
     - 15:0 RO, write clears
     - 0
     - Macro accesses whose registered enable differed from the request of a running copy
       (a copy frozen by injection compares nothing), or whose
       registered WEN and address differed in parity, one count for each bank, saturating

An access to these registers waits in M1 while a memory read is in M2 or M3, so it sees
the counts and ERROR_ADDR of every older load. A counter write in the same cycle as an
event clears the counter and loses the event. A
ring update that clears the counts wins over a software write in the same cycle.

External bus, base 0x4000_0700
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - XBUS_WAIT
     - 3:0 RW PROM, 7:4 RW SRAM
     - 0xFF
     - Wait states, in strobe periods, for each chip select
   * - 0x04
     - XBUS_CORRECTED
     - 15:0 RO, write clears
     - 0
     - Single errors corrected on bus reads, saturating
   * - 0x08
     - XBUS_DOUBLE
     - 15:0 RO, write clears
     - 0
     - Uncorrectable halfwords on bus reads, saturating

Memory words and check bits
---------------------------

An IMEM or DMEM word is 32 data bits and 7 check bits, stored in bits 38:0 of a macro
word (bits 47:39 are written as zero and never read). The check bits cover the data and
the word's address, so a word read from the wrong row or bank does not pass as a valid
word.

The code is a Hsiao code. Its columns are the 7-bit values of weight 3 in increasing
order (35 of them), followed by those of weight 5 in increasing order. Data bit j takes
column j (j = 0 to 31), and word address bit i (byte address bit i + 2) takes column
32 + i (i = 0 to 10 in IMEM, 0 to 9 in DMEM). Check bit k is the XOR of every data and
address bit whose column has bit k set. On a read the syndrome is the stored check bits
XOR those computed from the data read and the address requested.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Outcome
   * - zero
     - good word
   * - a data column
     - that data bit is corrected; counted as corrected
   * - weight one
     - a check bit is wrong; data is good; counted as corrected
   * - an address column, or any other value
     - uncorrectable; counted; a fetch raises an instruction access fault, a load a load
       access fault (mtval and ERROR_ADDR give the address); the trap handler can retry

The zero word of a row is data 0 with the check bits of its address, which zero-fill
writes.

The external bus uses a (22,16) Hsiao code without address: columns are the 6-bit values
of weight 3 in increasing order, of which data bit j takes column j (j = 0 to 15);
``mem_cb[k]`` is the XOR of every data bit whose column has bit k set. A single error is
corrected and counted, anything else not a single error is uncorrectable: counted, and the
load raises a load access fault.

External bus cycle
------------------

The bus moves one halfword in each cycle, in phases of one strobe period (22.5 ns).
Outputs change at the start of a phase; inputs are sampled at its end. W is the wait
state count of the chip select.

.. list-table::
   :header-rows: 1

   * - Phase
     - Read
     - Write
   * - A
     - ``mem_cs_n`` low, ``mem_ale`` high, ``mem_ad`` = halfword address bits 15:0,
       ``mem_a`` = bits 19:16
     - the same
   * - D1 to D(1+W)
     - ``mem_ale`` low, ``mem_ad`` and ``mem_cb`` released, ``mem_oe_n`` low; data and
       check bits sampled at the end of the last one
     - ``mem_ale`` low, ``mem_ad`` and ``mem_cb`` driven with data and check bits,
       ``mem_we_n`` low
   * - R
     - ``mem_oe_n`` and ``mem_cs_n`` high
     - ``mem_we_n`` and ``mem_cs_n`` high, data still driven
       
The halfword address is the byte address bits 20:1 within the chip select's 2 MB, and
``mem_a`` is held through the whole cycle. Note that ``mem_ale`` falls at the edge where
``mem_ad`` turns from address to data, so the board's address latch must have no hold
time beyond the pad skew. A read whose halfword is uncorrectable ends the access with a
load access fault; the other halfword of a word is still read. When the read of a
byte store's read-modify-write is uncorrectable, the write is skipped and the store
raises a store access fault. A word
access is two bus cycles, low halfword first. A halfword store is one write cycle. A byte
store is a read-modify-write of its halfword: a read cycle, then a write cycle with the
merged halfword and new check bits, with no other cycle between them. A word store whose
first halfword is written and whose second is not is never left behind by a watchdog
reset, since the reset waits for the bus to be idle between accesses.

SPI boot
--------

After zero-fill the boot loader reads the flash with command 0x03, address 0x000000, in
SPI mode 0 (``spi_sck`` idles low, data changes on the falling edge and is sampled on the
rising edge). ``spi_sck`` is high for one strobe period and low for one, so a bit takes
45 ns. Bytes are sent most significant bit first; words are little-endian.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - Magic 0x4B45_4C53
   * - 1
     - Length N in words, 1 to 2048
   * - 2 to N + 1
     - Image, written to IMEM from address 0
   * - N + 2
     - Checksum: the 32-bit sum of the N image words and the checksum is zero

Image words are written to IMEM as they arrive, before the checksum is known. A wrong
magic, length or checksum increments BOOT_STATUS.failed (saturating) and the loader
starts again after 65,536 cycles. Clocks after the checksum's last bit are free. ``spi_cs_n`` goes high between attempts and
after success. The core starts at 0x0000_0000 after the first good image. The boot
loader writes IMEM with priority over the scrubber, which starts after boot.

Ring
----

The ring reads the disagreement counters, memory counts, reset cause and configuration,
and writes the copy-gate injection and counter clear. A transfer is framed by
``ring_sel`` high. All its flops run on ``rclk``. After ``ring_rst_n`` rises, the ring
leaves reset at the second rising edge of ``rclk``; a frame must start after that.

1. Capture. On the first ``rclk`` rising edge that sees ``ring_sel`` high, the ring asks
   the clk domain for a snapshot through a request and acknowledge handshake. The shift
   register is loaded from the snapshot on the 8th rising edge after that first edge. A
   clk-domain reset during the capture gives either the whole snapshot taken before it,
   with VALID = 1, or a frame with VALID = 0.
2. Shift. From the 9th rising edge on, each rising edge with ``ring_sel`` high shifts
   the 384-bit register by one: ``ring_di`` enters at bit 383 and ``ring_do`` shows bit 0.
   ``ring_do`` changes only after rising edges.
3. Update. The first rising edge that sees ``ring_sel`` low hands the register's write
   fields to the clk domain through a second handshake, which applies them if KEY is
   0xA5. An update cut by a reset of either domain is applied with the fields sent or
   not at all.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Dir
   * - 7:0
     - KEY (0xA5 to apply the write fields at update)
     - write
   * - 8
     - INJECT_ARM: close one copy gate
     - write
   * - 10:9
     - INJECT_COPY: 0 A, 1 B, 2 C (3 does nothing)
     - write
   * - 18:11
     - INJECT_CYCLES: 1 to 255 cycles, counted on tree S (0 does nothing)
     - write
   * - 19
     - CLEAR: clear the disagreement counters and the memory and bus counts
     - write
   * - 31:20
     - zero
     -
   * - 32
     - VALID: 1 when the snapshot was taken; 0 when the clk domain was in reset
     - read
   * - 33
     - INJECT_BUSY
     - read
   * - 35:34
     - RESET_CAUSE (bit 34 pin, bit 35 watchdog)
     - read
   * - 36
     - BOOT_DONE
     - read
   * - 39:37
     - zero
     - read
   * - 231:40
     - Disagreement counters: group g (0 core, 1 register bank, 2 memory, 3
       peripherals) and copy c (0 A, 1 B, 2 C) at bits 40 + 16 x (3g + c), 16 bits each
     - read
   * - 343:232
     - Counts in this order, 16 bits each: IMEM_CORRECTED, IMEM_DOUBLE, DMEM_CORRECTED,
       DMEM_DOUBLE, XBUS_CORRECTED, XBUS_DOUBLE, PIN_FAULTS
     - read
   * - 359:344
     - PRESCALE
     - read
   * - 368:360
     - SCRUB_CTRL bits 8:0
     - read
   * - 376:369
     - XBUS_WAIT
     - read
   * - 383:377
     - zero
     - read

The read fields of bits 31:0 read zero; what is shifted in at 31:0 is what is written.
An update whose KEY is not 0xA5, or that arrives while the clk domain is in reset, is
dropped, and so is an update from a frame that ended before its 8th edge or that finds
the previous handshake still open. A frame with VALID = 0 reads zero in every field. A second INJECT_ARM while INJECT_BUSY is dropped. A disagreement counter
saturates at 0xFFFF. CLEAR in the same cycle as a counted event clears the counter.

While a copy gate is closed by injection that copy stops and the other two outvote it;
its disagreement counters count every cycle in which its flops differ. After the freeze a
flop that the other copies changed meanwhile heals when its unit's gate next opens, at
the latest on the refresh tick, so the count can go on rising for up to 65,536 cycles.

JTAG TAP
--------

The TAP controller and its instruction register follow IEEE 1149.1; there is no
boundary-scan register, EXTEST or SAMPLE/PRELOAD. The instruction register has 4 bits. ``trst_n`` low, or five
rising ``tck`` edges with ``tms`` high, put it in Test-Logic-Reset, where IDCODE is
selected.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - IDCODE
     - 32 bits: 0x1000_5B4B
   * - 0x8
     - MBIST_RUN
     - 1 bit (bypass); Update-IR with this code starts a BIST run
   * - 0x9
     - MBIST_STATUS
     - 16 bits: 0 done, 1 running, 13:2 fail of IMEM banks 0 to 7 and DMEM banks 0 to 3
   * - 0xF, others
     - BYPASS
     - 1 bit

A BIST run holds all three copies in reset from its start until the next ``rst_n`` or
Test-Logic-Reset (leaving Test-Logic-Reset after a run therefore restarts the copies with
zero-fill and boot),
writes and checks every macro with March C- (up 0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0) through the macros' BIST ports at the clk rate, and sets done and a
fail bit for each macro that read a wrong value. Each macro's output is compared beside
the macro, and only its fail bit returns to the engine. A run takes 2,600 clk cycles.
The chip needs ``rst_n`` and a new boot afterwards, since BIST overwrites the memories. ``trst_n``
or Test-Logic-Reset aborts a run; the BIST engine and its outputs stay in reset there, so
an upset cannot start BIST in flight. ``rst_n`` also aborts a run. Done and the fail bits
are cleared only by Test-Logic-Reset, and the fail bits read 0 until done is set. A run
starts on the rising edge of the MBIST_RUN selection, so a second run needs another
instruction in between. A selection while a run is in progress is ignored. Scrubbers, loads and fetch are stopped for the whole
run, since the copies are in reset.

Interrupts and traps
--------------------

The core is RV32EM with Zicsr, machine mode only. mtvec is direct (all traps to BASE),
reset value 0. Traps are taken in X. An interrupt is taken on the instruction in X,
which does not execute, so mepc holds its address; a MUL or DIV in progress is abandoned
and runs again after mret. Interrupts are taken in the order memory pin fault, external,
timer. The timer's and the external interrupt lines are registered in the core, so mip
bits 7 and 11 follow the peripherals one cycle late and such an interrupt is taken from
the cycle after its line rises; a write to mstatus.MIE or mie acts from the next
instruction on.

.. list-table::
   :header-rows: 1

   * - mcause
     - Cause
   * - 0x8000_0007
     - Machine timer (TIMER)
   * - 0x8000_000B
     - Machine external: UART0, UART1 or GPIO interrupt enabled and pending
   * - 0x8000_0010
     - Memory pin fault: a macro's registered pins differed from the request of a running
       copy (a copy frozen by injection compares nothing)
   * - 0, 1, 2, 3, 4, 5, 6, 7, 11
     - Misaligned fetch, fetch access fault, illegal instruction, breakpoint, misaligned
       load, load access fault, misaligned store, store access fault, ecall

The CSRs are mstatus (MIE, MPIE; MPP reads 3), misa (0x4000_1010), mie and mip (bits 7,
11, 16), mtvec, mscratch, mepc, mcause, mtval, mcycle, mcycleh, minstret, minstreth,
their read-only aliases cycle, cycleh, instret, instreth, and mvendorid (0), marchid (0),
mimpid (1) and mhartid (0). Any other CSR, a write to a read-only CSR, and any use of x16
to x31 raise an illegal instruction exception. Every other encoding raises an illegal
instruction exception; the reserved fields of fence are ignored. csrrs and csrrc with x0 or a zero
immediate only read. mtvec and mepc bits 1:0 read 0; mcause keeps bit 31 and bits 4:0;
writes to misa and to mip bits 7 and 11 are ignored, and a pin fault in the cycle of a
write that clears mip bit 16 leaves it set. mtval is 0 for ecall and ebreak, the
instruction for an illegal instruction, and the address for fetch, misaligned and access
faults. A jump or taken branch to a misaligned target traps on itself (cause 0, mtval the
target). fence is a no-op; fence.i continues at the next instruction after emptying the
fetch stages. minstret counts an instruction when it leaves X. A CSR write is seen by the
next instruction, which reaches X one cycle later than behind any other instruction.

WFI waits until an enabled interrupt is pending (mip AND mie non-zero), whatever
mstatus.MIE says. If MIE is set, the interrupt is then taken on the next instruction, so
mepc holds the WFI's address plus 4.

An access fault reported by the memory side (an uncorrectable word, a bad address, a
byte or halfword store to a peripheral) is taken one cycle after the access reaches M3,
with mepc the faulting instruction and mtval its byte address. The two younger
instructions then in M3 and M2 have made their memory accesses if they are loads or
stores, but write no register; the one in M1 never makes its access; the one in X is
dropped. The minstret counts of the three younger instructions have already taken
effect, and so have the CSR writes and mret of the two in M3 and M2, while a CSR write or
mret in M1 is dropped as its memory access is. The trap is therefore imprecise for a
store, a UART data read or a CSR write within three instructions after a faulting access.
A byte or halfword store onto an uncorrectable word writes nothing, raises a store access
fault and is counted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Fetch and load or store on one IMEM bank in one cycle
     - The load or store wins; fetch retries in the next cycle
   * - Masters of one bank
     - Zero-fill, then boot loader, then load and store (with read-modify-write), then
       fetch, then scrubber read and write-back
   * - Store (or read-modify-write, or boot write) against a pending scrub write-back to
       the same word
     - Any write to the word from the cycle after the scrub read is granted up to the
       write-back's own cycle cancels the write-back, so the newer data stays. A scrubber
       keeps one word open until its write-back or cancel. The write-back goes in the
       cycle after the read's answer is checked (three cycles after the read), if no other
       master wants the bank and no store is in M1, and never inside a read-modify-write.
       Otherwise the word is read again later, and a store that writes the word in that
       cycle ends it
   * - Read-modify-write of a partial store
     - Its read and write are three cycles apart and the bank takes no other access
       between them
   * - Boot loader against scrubber
     - The scrubber starts only after boot ends
   * - Ring update against software write of a count
     - The ring's CLEAR wins
   * - BIST against everything
     - BIST holds the copies in reset, so nothing else runs; the functional pins of every
       macro are idle while BIST drives its port
   * - Software write of a register against a hardware update of it
     - The software write wins, unless the register's table says otherwise
